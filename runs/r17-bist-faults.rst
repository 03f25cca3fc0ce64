Run 17: BIST fault cases in make signoff, and DRC's extra rules
================================================================

Run 17 was ``make signoff SIGNOFF_RECORD=1`` in a fresh clone of commit
a688ed5, with an empty build folder, at ``THREADS`` 8 (45 minutes on 15
cores). The design was unchanged. The run added the memory BIST fault cases
to the project's own steps and two planted BIST faults to the sign-off
configuration.

.. code-block:: text

   signoff: command: SIGNOFF PASS mayenne_crf: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   signoff: mbist_fault_rtl: passed in 4 s
   signoff: mbist_fault_netlist: passed in 53 s
   signoff: 13 passed, 0 failed
   setup_slack_ns=0.040842 hold_slack_ns=0.059266 power_mw=92.084

The faults check caught all six planted faults. Both BIST faults were
caught by ``make mbist-fault``, which printed ``MBIST FAULT FAIL`` and
exited with 2. On the routed netlist, a stuck bit on port A of RB0 gave
``BIST_RESULT 00010001`` (DONE and the RB0 flag) after 2,560 BIST reads of
that port, and all 13 netlist cases passed.

The lock check was not applicable in that clone, since no locked limits lie
beside it. It passed in run 16, at the same limits.

Every figure equals run 16's, so ``runs/signoff.csv`` stayed as it was.

DRC's extra rules
-----------------

Between runs 16 and 17, sign-off's DRC ran once with the kit's extra rules
on run 16's routed layout, the commands that ``make drc-extra`` now holds.
It took 67 minutes, mostly on one core, and found no violation.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4046 s
           note: density was not checked

The density checks were not run, because the block carries no metal fill of
its own.
