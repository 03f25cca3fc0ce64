Runs 23 and 24: whole run and release 1.1
===========================================

Run 23 is ``make signoff SIGNOFF_RECORD=1`` in a clean clone of commit
``1026ada``, beside the locked limits, with an empty build folder. It took
51 minutes on 15 cores. It carries the bench's clock check, the result
buffer's defined reads, the rebuilt BIST clock branch and the clock trunk,
the ECO that keeps to the endpoints under its margins, and the memory fault
cases. Run 24 is ``signoff run signoff/mayenne_crf.toml --release`` on run
23's build, at commit ``c1b21d9``, which differs from ``1026ada`` only in
``runs/`` and ``doc/``. ``make drc-extra`` ran on the same layout.

The ECO stage
-------------

The ECO stage read sign-off's extraction of the base layout and found every
endpoint within its margins, so it wrote no layout, and sign-off judged the
base layout:

.. code-block:: text

   eco: func   setup at slow worst   0.630 ns,     0 endpoints under 0.020 ns
   eco: func   hold  at fast worst   0.053 ns,     0 endpoints under 0.030 ns
   eco: shift  setup at slow worst   1.432 ns,     0 endpoints under 0.020 ns
   eco: nothing to mend, no database written

The mbist mode read the same figures as func. The ECO's behaviour on a
layout with endpoints under its margins is shown in the record of run 21,
on release 1.0's base layout.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 234 s
   PASS  slack        60 of 60 items passed, 373 s
   PASS  gatesim      24 of 24 items passed, 562 s
   PASS  power        4 of 4 items passed, 729 s
   PASS  mutants      2 of 2 items passed, 903 s
   PASS  ir           2 of 2 items passed, 948 s
   PASS  lvs          13 of 13 items passed, 1306 s
   PASS  drc          3 of 3 items passed, 1314 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 176 s
   SIGNOFF PASS mayenne_crf: 30 passed; not applicable: frozen, rebuilt, levels, record

All 13 of the project's own steps passed: extraction, ECO, the whole
command, the idle and partial power runs, the power ratios, scan shift, the
four-state run, the BIST fault cases on RTL (41) and on the routed netlist
(22), the fill estimate, clock skew, hand-off and the floorplan check.

Run 24 applied the release bars to the same build in 28 minutes. It found
nothing open, and the figures matched those recorded by run 23:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1511 s
   PASS  lvs          13 of 13 items passed, 1512 s
   PASS  faults       7 of 7 items passed, 165 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS mayenne_crf: 31 passed; not applicable: frozen, rebuilt, levels

``make drc-extra`` ran sign-off's DRC with the kit's extra rules on the
same layout in 67 minutes, with the macros as black boxes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3988 s
   note: density was not checked

A clean clone of ``c1b21d9`` passed ``.ci/run`` with an empty home folder
in 14 minutes (7 passed, 0 failed).

Release 1.0 and release 1.1
---------------------------

Run 19 is release 1.0's whole run, and run 21 rebuilt it with the same
figures.

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.1
                                       (run 19)            (run 23)
=====================================  ==================  ==================
Setup slack, every mode and corner     +0.648 ns           +0.632 ns
Hold slack, every mode and corner      +0.077 ns           +0.053 ns
Setup / hold before the ECO            +0.653 / +0.026 ns  +0.632 / +0.053 ns
Cells added by the ECO                 382                 0 (nothing to mend)
Standard cells from synthesis          90,965              91,001
Without buffers and ties               85,145              85,190
Cells placed, fill excluded            116,656             115,620
Utilization, L-shaped core             53.4%               53.4%
Full-load power                        92.845 mW           92.258 mW
Clock tree power                       18.49 mW            18.17 mW
Idle cell power                        2.81 mW (3.02%)     2.48 mW (2.69%)
Partial-load power                     33.17 mW (35.73%)   32.52 mW (35.25%)
Static IR drop, VDD / VSS              0.732% / 0.718%     0.723% / 0.711%
Register skew of ``clk``, slow         0.749 ns            0.371 ns
Mean insertion of ``clk``, slow/fast   2.593 / 1.118 ns    2.553 / 1.136 ns
SRAM pins over 0.6 ns early, own       20 of 22 (run 21)   17 of 22
registers
SRAM pins over 0.6 ns early, mean      14 of 22            16 of 22
arrival
Fill estimate, setup / hold            +0.598 / +0.087 ns  +0.528 / +0.029 ns
Coverage, lines / branches             99.24% / 98.07%     99.24% / 98.07%
Mutants caught                         27 of 30, 16 of 20  27 of 30, 16 of 20
BIST fault cases, RTL / routed         23 / 13             41 / 22
=====================================  ==================  ==================

What moved and why. The bench change moved no sign-off figure, because
sign-off's simulator already ran the bench at 8.51 ns. Sign-off's power and
IR checks on release 1.0's own layout, run again with the new bench, gave
92.845 mW and 0.7317% on VDD, the figures of run 19 exactly, and the power
window stayed at 10,083 to 192,483 ns. Release 1.1's lower power comes from
the clock tree: the rebuilt BIST branch has 249 cells where the builder had
306, and the clock power fell by 0.32 mW. The IR drop follows the power.
The setup slack of run 22's trial 2, without the trunk change, was
+0.946 ns, and with it run 23 reads +0.632 ns, on a read of the accumulator
macro ``u_ac2`` into its read register. That drop was not traced further. Hold at the fast
corner improved at the SRAM inputs, and its worst endpoint is now a scan
input of a BIST collar (``u_mbist.g_collar[10].u_collar.a_dout[46]``).
The fill estimate's hold, +0.029 ns, is on a scan input of the same collar.

What was not checked. The register skew misses this release's aim of
0.35 ns by 0.021 ns, and the SRAM lead count against the mean arrival is 16
against release 1.0's 14 (the record of run 22). DRC density was not run,
because the block carries no metal fill.
