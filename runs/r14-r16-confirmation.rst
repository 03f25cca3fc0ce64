Runs 14 to 16: make signoff after the measurement, build and test changes
=========================================================================

Each run was ``make signoff SIGNOFF_RECORD=1`` from an empty build folder,
at ``THREADS`` 8. None changed the design, and each ended ``SIGNOFF PASS``
with every one of the project's own steps passed and the figures of run 13,
so ``runs/signoff.csv`` stayed as it was.

======= ========= =========================================== ===========
Run     Commit    Change under test                           Time
======= ========= =========================================== ===========
14      7aedb4a   the committed SRAM lead measurement, with   39 min on
                  each port's read setup and input hold        15 cores
15      35491eb   stages redone on changed content: stamps    48 min on
                  for synthesis, settings and constraints,     7 cores
                  checksums for the stage hooks, and a copy
                  of the flow scripts for the stock rules
16      742febc   the column-511 case through the row buffer  43 min on
                  in the directed run, and four faults         15 cores
                  planted in every whole sign-off run
======= ========= =========================================== ===========

Runs 14 and 15 ended as follows. The sign-off command did not yet have
faults to plant.

.. code-block:: text

   signoff: command: SIGNOFF PASS mayenne_crf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: 11 passed, 0 failed
   setup_slack_ns=0.040842 hold_slack_ns=0.059266 power_mw=92.084

Run 16 added the faults check, which caught each of the four planted faults.

.. code-block:: text

   signoff: command: SIGNOFF PASS mayenne_crf: 30 passed; not applicable: frozen, rebuilt, levels, record
   signoff: 11 passed, 0 failed
   macro_turned: the command exited with 1 and printed 'faces its pins south'
   scan_link_cut: the command exited with 2 and printed 'SCAN CHAINS FAIL'
   fault_column_wrap: caught by bench:run/test=directed: BENCH FAIL event 19 trailer 00110002000e0023, expected 0011000000100023
   fault_reset_wait: caught by bench:run/test=core_reset: BENCH FAIL write pending in core reset ended OKAY

Run 14's clock measurement gave the leads, read setup and input hold that
the specification states for the SRAM clock pins: 17 of the 22 functional
pins more than 0.6 ns early at the slow corner against their own registers,
the worst read path 1.091 ns of setup slack at the slow corner, and the worst
macro input 0.064 ns of hold at the fast corner.

Before run 15, the content rules were tried on a separate checkout: after a
first build, touching every RTL, constraint and flow file redid nothing, an
added blank line in ``flow/cts_repair.tcl`` reran the flow from the clock
tree, and a changed RTL line reran synthesis. A clean clone then passed CI
at 35491eb in 12 minutes.

Not run in any of the three: the DRC deck's extra rules and the density
check, as in every run since run 06 (``[decks]`` in the sign-off
configuration).
