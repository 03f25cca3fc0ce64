Run 08: power grid for the static drop
======================================

Run 07 left the static drop at 2.18% on VDD and 2.15% on VSS against 1.6%.
The TopMetal1 mesh ran north to south only, and each of the five taps per
rail sits on the end of one stripe, so current reached the other stripes
through the 0.44 um Metal1 rails alone.

Horizontal Metal5 straps were the obvious cure, but the grid generator
stopped on them twice. With straps over the rails it left the rails of the
other net without a via stack to TopMetal1, and with straps and rails in one
grid it reported every gap between two straps as an unconnected channel:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 1009.0400) - (3189.6000, 1035.9400) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The straps now lie in the middle of the rows, between the rails, and are
built as a grid of their own before the rails, sharing the mesh. Trial grids
were solved first with the grid analyzer on the placed and routed databases
of the same netlist, and then built by the flow and judged by sign-off
(``--only grid,power,ir,routing``). Sign-off put most of the remaining drop
at the taps themselves, where each tap's current spreads from one 3 um
stripe end, so the stripes were widened to 6 um. The wide stripes first
brought via stacks as wide as the stripes, which took a fifth of the Metal2
and Metal4 tracks and left 5,783 tracks of overflow at global route; stacks
of four cut columns gave the tracks back.

=================================== ======== ======== ============ ========
Grid                                VDD      VSS      GRT overflow Power
=================================== ======== ======== ============ ========
Run 07: 3 um stripes, no straps     2.1756%  2.1512%  7            132.2 mW
3 um stripes, Metal5 straps         1.58%    1.5888%  16           128.5 mW
6 um stripes, full-width stacks     n/r      n/r      5,783        n/r
6 um stripes, four-column stacks    0.954%   0.96417% 17           131.9 mW
=================================== ======== ======== ============ ========

.. code-block:: text

   drop/VDD: 0.954 % (at most 1.6), 11.4 mV at _147593_ (1179.84, 1239.35)
   drop/VSS: 0.96417 % (at most 1.6), 11.6 mV at _145445_ (1078.12, 1371.98)
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed

The detailed router finished with no violations on every layout above. The
remaining global-route overflow lies in the 40 um channel between the queue
macros and along the west edge beside them, where the accumulator's nets
run north; it is taken up with the outline at RTL freeze. DRC and LVS were
not run on these layouts; they run in the next whole sign-off.
