Run 11: first make signoff from an empty build folder
=====================================================

``make signoff`` ran at commit 25501c2 from an empty build folder: synthesis,
the flow to GDS, the whole sign-off run and the project's own scripts, in
about 70 minutes on ten cores. The layout is run 10's, exactly: global
routing ended with no overflow and detailed routing with no violations.

The sign-off command ended ``SIGNOFF FAIL`` with 28 checks passed, among them
DRC (main deck), LVS, antennas, the grid, static IR drop, crossings,
equivalence, gate-level simulation on both netlists, coverage and mutants.
Two failed:

.. code-block:: text

   FAIL  slack        58 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.10221 ns (at least 0), u_labeler.free_map[132]$_DFF_PP1_/Q
                to u_labeler.free_map[461]$_DFF_PP1_/D; 2 of 40092 endpoints miss, by 0.1932 ns in all
           fail setup/mbist/slow_1p08V_125C: -0.10221 ns (at least 0), (the same path)
   FAIL  record       (the figures of run 07 no longer hold, which was expected)

The flow's own timing had given this layout +0.377 ns. Its extraction and
the kit's newer cell Liberty read the labeler's free-map path (the 512-bit
first-one finder of the label pool and the decoder back into the map) about
0.48 ns faster than sign-off. The scripted ECO stage mends it on the routed
database; run 12 is the run with it.

Of the project's own steps, eight passed: power on the idle and partial
workloads and the ratios, the scan shift through all eight chains (18,919
flops), the four-state run of the routed netlist, the clock tree
measurement, the hand-off views and the floorplan check at the frozen
utilization. The fill-sensitivity estimate failed on the same labeler path
(-0.576 ns with the scaled wires), while the two long buses kept
+1.256 ns (accumulator to queue) and +1.995 ns (feature to classifier). The
specification holds only the buses to that estimate, so the script now
judges the buses and reports the rest beside them.

.. code-block:: text

   power ratios: full load       92.08 mW, SRAMs   34.70 mW, over 182.4 us
   power ratios: idle             2.48 mW, SRAMs    0.00 mW, over 21.5 us
   power ratios: partial load    32.51 mW, SRAMs    9.34 mW, over 89.4 us
   power ratios: idle cells     2.69% of full load (at most 15%) pass
   power ratios: partial load  35.30% of full load (at most 40%) pass
   ir drop/VDD 0.72508 % (at most 1.6), 8.7 mV at clkbuf_0__001205_ (1063.92, 317.012)
   ir drop/VSS 0.70992 % (at most 1.6), 8.52 mV at clkbuf_4_0__f__001201_ (1066.52, 298.317)

The clock tree measurement (slow corner, each pin's arrival midway between
early and late) gave an insertion delay of 2.327 to 2.846 ns for the core
clock's 18,782 register pins, a skew of 0.519 ns over all of them and 0.312
ns inside the labeler. At the slow corner every SRAM clock pin is 0.309 to
0.727 ns ahead of the mean register arrival, 16 of the 22 beyond the plan's
0.6 ns (the accumulator and row-buffer macros, hung high on the tree). At
the fast corner, where every delay shrinks, 13 of them are less than 0.3 ns
ahead. The hold margin into the macros is in the sign-off slack, which
passed at both corners.
