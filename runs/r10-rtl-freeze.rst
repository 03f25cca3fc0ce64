Run 10: RTL freeze and the derived outline
==========================================

With the clock gates of run 09 in the RTL, synthesis gives 84,873 cells
without buffers and ties and 624 clock gates, and the RTL was frozen. The
outline was then derived from the freeze netlist's own layout: on the trial
outline it had 2.089 mm2 of cells after the tree and repair, and with the
SRAMs' 1.335 mm2 a utilization of 53% needs 6.460 mm2 of L-shaped core. The
floorplan description gives the derivation; the result is a 3048 x 2880.36
um bounding box with a 1524 x 1440.18 um notch (6.466 mm2 of core).

The smaller die crowded the channels. Global routing ended over capacity in
the 40 um gaps between the accumulator and queue macros and along the west
edge beside them, where the accumulators' nets run north, and later west of
the notch's inner corner, where the labeler's logic packed against it:

.. code-block:: text

   violation type: Vertical congestion
        comment: capacity:23 usage:25 congestion:2
        bbox = (727.2000, 799.2000) - (734.4000, 806.4000) on Layer -
   violation type: Horizontal congestion
        bbox = (1375.2000, 1317.6000) - (1382.4000, 1324.8000) on Layer -

The south-west column now stands 30 um off the west edge, with 60 um gaps and
an 80 um queue gap, placement runs at a density of 0.56, and global routing
derates Metal2 and Metal3 by 0.35 and 0.2. The detailed router was clean on
every one of these layouts.

==================================== ========= ======= ======= ====== =====
Layout (flow's own timing)           Overflow  Setup   Hold    DRC    Util.
==================================== ========= ======= ======= ====== =====
3072 um trial outline, 40 um gaps    41        +0.302  +0.022  0      53.0%
west channel, 60 and 80 um gaps      0         +0.491  +0.053  0      53.1%
freeze netlist, 3048 um outline      5         +0.420  +0.011  0      53.1%
derates 0.35 and 0.25                4         -0.011  +0.018  0      53.1%
density 0.56, derates 0.35 and 0.25  2         +0.709  +0.043  0      53.2%
density 0.56, derates 0.35 and 0.2   0         +0.377  +0.043  0      53.2%
==================================== ========= ======= ======= ====== =====

Overflow is the global router's final count of tracks over capacity. The
first two rows are of the netlist with the link-table entry gates only. The
flow's slack comes from its own extraction with the kit's newer cell
Liberty, so it differs from sign-off's.

Power on the freeze netlist's layout at the 3048 um outline (density 0.62),
over each run's hit window:

.. code-block:: text

   power ratios: full load       91.44 mW, SRAMs   34.70 mW, over 182.4 us
   power ratios: idle             2.38 mW, SRAMs    0.00 mW, over 21.5 us
   power ratios: partial load    32.31 mW, SRAMs    9.34 mW, over 89.4 us
   power ratios: idle cells     2.60% of full load (at most 15%) pass
   power ratios: partial load  35.33% of full load (at most 40%) pass
   POWER RATIOS PASS

The whole sign-off of the final layout is run 11.
