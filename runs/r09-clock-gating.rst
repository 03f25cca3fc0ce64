Run 09: size and partial-load power by clock gating
===================================================

Two misses of run 07 had one cause. The size check counted 102,772 cells
without buffers and ties against 96,000, and the power analysis on the idle
and partial-load workloads, run for the first time on the layout of run 08,
gave:

.. code-block:: text

   power ratios: full load      128.45 mW, SRAMs   19.56 mW, over 314.3 us
   power ratios: idle             8.11 mW, SRAMs    0.01 mW, over 23.0 us
   power ratios: partial load    97.23 mW, SRAMs    7.48 mW, over 100.4 us
   power ratios: idle cells     6.31% of full load (at most 15%) pass
   power ratios: partial load  75.69% of full load (at most 40%) FAIL

By instance, the labeler took 45.4 mW at full load and 44.6 mW at partial
load, and the clock tree 26.4 and 22.5 mW. Nearly all of it was clock power
of flops that did not change: each flop costs about 4.5 uW whenever its clock
runs, and at 25% occupancy the unit gates are open in most cycles. The
labeler's link table (5,120 flops) changes only on a label merge, about 2.5%
of cycles, and its hold multiplexers were 9,216 of its 22,000 cells.

The first change gave each link-table entry a gate of its own, opened by the
table's flatten compare, and dropped the multiplexers. Synthesis fell to
88,986 cells and full-load power to 108.8 mW, but partial load stayed at
72.4% (78.8 mW). The second change gave every group of 16 flops or more that
loads only on some cycles a gate below its unit gate, 624 gates in all. A
review of the planned groups found two cases that they would have broken
(CG-1 and CG-2 in the design review); the RTL carries the fixes, and the
bench passes all twelve runs with the same stall and merge counts.

The full-load figure had also been averaged over the whole workload run,
including weight loading and the checks after the drain, where the hit rate
is zero: the workload run averaged 0.56 hits a cycle and the partial run
0.22, so even power in exact proportion to activity would have given 39.5%.
The workload, partial and idle runs now print the window in which they send
hits at their rate (or idle), and sign-off's power takes that window.

================================== ========== ========== ==========
Figure                             Run 07     Entry gates Group gates
================================== ========== ========== ==========
Cells without buffers and ties     102,772    88,986     84,873
Clock gates                        7          519        624
Full-load power                    128.4 mW   108.8 mW   see run 10
Partial load against full load     75.7%      72.4%      see run 10
Idle cells against full load       6.3%       6.6%       see run 10
================================== ========== ========== ==========

The first two columns are sign-off power over the whole runs; the last comes
with the frozen outline in run 10, over the hit windows.
