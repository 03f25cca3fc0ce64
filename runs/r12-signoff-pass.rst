Run 12: make signoff with the ECO stage, SIGNOFF PASS
=====================================================

``make signoff SIGNOFF_RECORD=1`` ran at commit 9ef5b43 from an empty build
folder, in 45 minutes on ten cores. The layout is run 11's: global routing
with no overflow, detailed routing with no violations, 53.1% utilization.
Before the whole run, sign-off's extraction of that layout went to the ECO
stage, which found the two setup endpoints of run 11 and mended them on the
routed database:

.. code-block:: text

   eco: func   setup at slow worst  -0.103 ns,     2 endpoints under 0.020 ns
   eco: mbist  setup at slow worst  -0.103 ns,     2 endpoints under 0.020 ns
   eco: 0 cells added, 1 resized, moved or reconnected, 0 removed, 3 nets to route again
   eco: router violations 0, antenna violations 0, wiring faults 0
   eco: func   setup at slow worst   0.040 ns,     0 endpoints under 0.020 ns

The whole sign-off run judged the ECO's layout and recorded its figures in
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   SIGNOFF PASS mayenne_crf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC ran the kit's main deck; its extra rules and the density checks were
not run (``decks.extra_rules = false``, as the sign-off configuration says).
Every one of the project's own eleven steps passed:

========================= ====================================================
Step                      Result
========================= ====================================================
extraction, ECO           two endpoints mended, one cell upsized
power ratios              idle cells 2.69%, partial load 35.30% of full load
scan shift                8 chains, 18,919 flops, every output in order
four-state netlist run    ``+test=regs`` passes on the ECO netlist
fill sensitivity          buses +1.256 ns and +1.995 ns with the scaled wires
clock tree                skew 0.519 ns (slow), 0.250 ns (fast) over 18,782
                          core register pins
hand-off views            GDS, LEF, netlist, SDC, three SPEFs, three models
floorplan                 53.1%, taps and sources agree, chains by domain
========================= ====================================================

========================== ================= =================
Figure                     Run 11            Run 12
========================== ================= =================
Setup slack                -0.102 ns         +0.041 ns
Hold slack                 +0.059 ns         +0.059 ns
Full-load power            92.08 mW          92.08 mW
Static drop, VDD and VSS   0.725%, 0.710%    0.725%, 0.710%
Mutants, all and control   26 and 15         27 and 16
Line and branch coverage   99.2%, 98.1%      99.2%, 98.1%
========================== ================= =================

Run 12's bench carries the directed link-table cases that catch the
single-entry mutants of the flatten compare, hence one more mutant caught
in each group.

Still short of the plan, though every limit holds: the cell count is 2.7
times the planned 32,000; at the slow corner 16 of the 22 SRAM clock pins
come more than 0.6 ns ahead of the registers, and at the fast corner 13 come
less than 0.3 ns ahead; and with the fill factors on every wire, not only on
the buses, the labeler's free-map path would miss by 0.426 ns.
