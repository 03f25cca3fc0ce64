Runs 19 and 20: whole run and release 1.0
=========================================

Run 19 is ``make signoff SIGNOFF_RECORD=1`` in a clean clone of commit
``c7e95ac``, beside the locked limits, with an empty build folder. It took
72 minutes on 15 cores, with the continuous integration run and later the
extra DRC rules beside it. It carries the correlated corners, the one-hot
free-label search and timing-driven placement of run 18. Run 20 is
``signoff run signoff/mayenne_crf.toml --release`` on run 19's build, at
commit ``212ef40``, which differs from ``c7e95ac`` only in ``runs/`` and
``doc/``. ``make drc-extra`` ran on the same layout.

Before and after the ECO
------------------------

The ECO stage read sign-off's extraction of the base layout:

.. code-block:: text

   eco: func   setup at slow worst   0.653 ns,     0 endpoints under 0.020 ns
   eco: func   hold  at fast worst   0.026 ns,     5 endpoints under 0.030 ns
   eco: 382 cells added, 231 resized, moved or reconnected, 0 removed, 1890 nets to route again
   eco: router violations 0, antenna violations 0, wiring faults 0
   eco: func   setup at slow worst   0.653 ns,     0 endpoints under 0.020 ns
   eco: func   hold  at fast worst   0.083 ns,     0 endpoints under 0.030 ns

The shift and mbist modes read the same figures. The base layout meets
setup and hold in every mode before the ECO, and the ECO mended only the
hold margin. Sign-off's whole run on the mended layout read +0.648 ns of
setup and +0.077 ns of hold, after the rerouted nets' new extraction.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        60 of 60 items passed, 532 s
   PASS  gatesim      24 of 24 items passed, 697 s
   PASS  power        4 of 4 items passed, 1145 s
   PASS  mutants      2 of 2 items passed, 1347 s
   PASS  ir           2 of 2 items passed, 1496 s
   PASS  lvs          13 of 13 items passed, 1921 s
   PASS  drc          3 of 3 items passed, 2032 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 187 s
   SIGNOFF PASS mayenne_crf: 30 passed; not applicable: frozen, rebuilt, levels, record

All 13 of the project's own steps passed: extraction, ECO, the whole
command, the idle and partial power runs, the power ratios, scan shift, the
four-state run, the BIST fault cases on RTL and on the routed netlist, the
fill estimate, clock skew, hand-off and the floorplan check. The hand-off
read its abstract back with 265 pins in place, five TopMetal1 ports per
rail, and no shape in the notch or on TopMetal2.

Run 20 applied the release bars to the same build in 39 minutes. It found
nothing open, and the figures matched those recorded by run 19:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 251 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS mayenne_crf: 31 passed; not applicable: frozen, rebuilt, levels

The release's own DRC note says that the kit's extra rules are not part of a
release of over 10,000 cells. ``make drc-extra`` ran them on their own
and found no violation, in 90 minutes beside the other runs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5389 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, ... (the kit's)
           note: density was not checked

Figures of run 19 against run 17, the last whole run before these changes:

========================== ================= =================
Figure                     Run 17            Run 19
========================== ================= =================
Setup, every mode          +0.041 ns         +0.648 ns
Hold, every mode           +0.059 ns         +0.077 ns
Setup before the ECO       -0.102 ns         +0.653 ns
Fill estimate, every path  -0.426 ns         +0.598 ns
Synthesized cells          90,601            90,965
Utilization                53.1%             53.4%
Full-load power            92.08 mW          92.84 mW
Idle and partial load      2.69%, 35.30%     3.02%, 35.73%
IR drop VDD, VSS           0.725%, 0.710%    0.732%, 0.718%
Register skew, clk, slow   0.519 ns          0.749 ns
========================== ================= =================

Not checked here: DRC density, because the block has no metal fill, and a
chip-level placement of the abstract.
