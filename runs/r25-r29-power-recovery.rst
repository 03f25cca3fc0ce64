Runs 25 to 29: power recovery for release 1.2
=============================================

Release 1.1 drew 92.26 mW at full load. Its breakdown (the record of run
23's power in this folder) put the four accumulator macros at 27.97 mW,
mostly on accesses whose data no unit used, and the front gate's clock
branch at 4.99 mW at full load and 4.90 mW at partial load, mostly on the
clock pins of the 512 link-table gates. Runs 25 to 28 are whole runs of
``make signoff SIGNOFF_RECORD=1``, each in a clean clone beside the locked
folder at the pinned 8 threads. Run 28 is release 1.2 (commit ``e253126``).
Run 29 was a clock tree trial that was not adopted.

The plan of fixes
-----------------

Each fix came from the breakdown, and each expected saving from the access
counts of the workload's and the partial run's RTL simulation with the
macros' per-access energy (36.0 pJ a read, 42.3 pJ a write at the power
corner).

====  ===================================================  ==================  ==================
Fix   Change                                               Expected, full      Expected, partial
====  ===================================================  ==================  ==================
F1    accumulator write left out when the update behind    -15.5 mW            -1.1 mW
      it is to the same label and not its first pixel
      (16,693 of 21,511 writes)
F2    accumulator read left out when an update in flight   -6.4 mW             -1.7 mW
      will write its label (8,088 of 11,629 reads)
F3    the 512 link-entry gates below one gate opened by    -3 to -3.5 mW       -3 to -3.5 mW
      a merge
F4    SRAM read-data registers clocked after a read only   -0.5 to -1 mW       -0.5 to -1 mW
F5    hit and ROI pin registers clocked on a transfer      small               small, idle -0.37
      only (added after run 25)
====  ===================================================  ==================  ==================

F1 and F2 alone would have lowered full load far more than partial load, to
about 70.4 and 29.8 mW, a ratio of 42%. F3 and F4 cut power that does not
follow the hit rate, which the 40% partial budget needs. Gating the
labeler's maps in 16-bit groups was left out for the same reason: it would
cut full load by about 4 mW and partial load by about 1 mW, and raise the
ratio. The plan and its RTL were reviewed for functional hazards, and the
review's rows are in the design review (P-1 and R-1 to R-4).

Run 25
------

The first whole run with F1 to F4 (commit ``658caff``) met every power
target, but not the timing margin kept for this release:

.. code-block:: text

   power ratios: full load       66.25 mW, SRAMs   13.23 mW, over 182.4 us
   power ratios: idle             2.51 mW, SRAMs    0.00 mW, over 21.5 us
   power ratios: partial load    25.32 mW, SRAMs    6.67 mW, over 89.4 us
   eco: func   setup at slow worst   0.241 ns,     0 endpoints under 0.020 ns
   FAIL  electrical   25 of 28 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer24458/X 318.3 fF (at most 300)

The worst setup paths ran from the outputs of ``u_ac2`` to its BIST
collar's compare registers, +0.243 ns. Global placement had put the
accumulators' read-data registers and the collars' registers beside the
merge logic, up to 1,400 um from the macro outputs (in run 23 they stood
along the macros' pin edges), and a ``buf_1`` repair buffer drove the long
wire with a slew of 0.73 ns. Each read-data register now sits on a gated
clock net of its own, which pulls it towards its gate, and placement no
longer saw the front gate's large net there. Idle power rose by 0.02 mW
over release 1.1, from a new shape of the ``hclk`` tree, while 74 pin
registers of the hit and ROI links were still clocked in every idle cycle
(0.37 mW). A ``buf_1`` added by repair drove 318 fF against 300.

Fixes for run 26: every register on an SRAM data output, with the buffers
before it, is moved to the row beside the output pin after global placement
(``flow/sram_registers.tcl``, 873 cells moved and 389 already there in run
26); F5; and the read-data gates open after reads only (review finding P-1).

Run 26
------

Setup came to +0.853 ns and hold to +0.041 ns, and power to 66.28 mW, but
two SRAM clock pins failed their slew limit:

.. code-block:: text

   FAIL  electrical   22 of 28 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_queue.u_cq1.g_256x32.u_macro/A_CLK 0.7223 ns (at most 0.5952)

The tree step had inserted the buffer that hangs ``u_cq1`` on its clock
tree at the macro's clock pin, and the one legalization of the tree, the
hold buffers and these buffers put it at (1168, 363) um, 466 um away
behind ``u_ac3``. Legalized again on its own, with every other cell in
place, it lands at (1189, 869) um, 41 um from the pin. The tree step now
sets back every SRAM clock buffer that ends more than 100 um from its
first pin and legalizes again (``flow/cts_repair.tcl``).

Runs 25 and 26 thus each ended with one electrical violation that a single
stronger cell clears. The ECO stage now also lists every driver of a pin
over its slew or capacitance limit at the slow corner, gives a buffer or
inverter the next size, reroutes its nets and fails if a violation stays.
On run 25's layout it took ``rebuffer24458`` to ``buf_2``, and on run 26's
``sram_clock53320`` to ``buf_8``, each in under a minute with no timing
change. Neither ECO layout went through sign-off.

Run 27 and run 28
-----------------

Run 27 (commit ``733ff4e``) had the set-back step, and its ECO stage read
+0.761 ns of setup and +0.045 ns of hold with nothing to mend. It was
stopped in sign-off, because run 28 (commit ``e253126``) added only the
ECO's electrical step, which acts on nothing in this layout, and repeated
its layout exactly. Run 28 ended ``SIGNOFF PASS`` with 30 checks passed and
all 14 of the project's own steps passed, in 63 minutes:

.. code-block:: text

   signoff: command: SIGNOFF PASS mayenne_crf: 30 passed; not applicable: frozen, rebuilt, levels, record
   eco: 0 drivers over a slew or capacitance limit
   eco: nothing to mend, no database written, endpoint report says so
   power ratios: full load       66.24 mW, SRAMs   13.23 mW, over 182.4 us
   power ratios: idle             2.21 mW, SRAMs    0.00 mW, over 21.5 us
   power ratios: partial load    25.11 mW, SRAMs    6.67 mW, over 89.4 us
   power ratios: partial load  37.90% of full load (at most 40%) pass
   signoff: accum_forwarding: accum-forwarding: PASS
   signoff: 14 passed, 0 failed

Run 30 applied the release bars to run 28's build with ``signoff run
signoff/mayenne_crf.toml --release``, at commit ``0eea33e``, which differs
from ``e253126`` only in ``runs/signoff.csv``. It ended ``SIGNOFF PASS``
with 31 checks passed, the lock of the limits, testbench and model passed,
and the recorded figures within their bars, in 33 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS mayenne_crf: 31 passed; not applicable: frozen, rebuilt, levels

``make drc-extra`` ran the kit's extra DRC rules on run 28's layout and
passed, 3 of 3 items, in 70 minutes. The macros were checked as black boxes,
and density was not checked, because the block carries no metal fill.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4198 s
           note: density was not checked

``.ci/run`` passed with an empty home folder in a clean clone of
``8badda6`` (documents only after ``e253126``), 7 of 7 steps in 19 minutes,
while run 30 and the extra DRC rules ran beside it. Its lock check was not
applicable, because that clone has no locked folder beside it. Runs 28 and
30 compared the lock. A clean clone of ``724d087``, with the side-by-side
bench and the proof jobs added, passed ``.ci/run`` again, 7 of 7 steps in
9 minutes.

Release 1.1 and release 1.2
---------------------------

Figures from run 23 (release 1.1) and run 28 (release 1.2). Power is
sign-off's, by group from ``scripts/power_breakdown.py`` on its
per-instance tables, over each bench run's hit window.

=========================================  ===============  ===============
Figure                                     Release 1.1      Release 1.2
=========================================  ===============  ===============
Full load                                  92.258 mW        66.244 mW
  clock tree (CTS cells and gates)         18.169           14.559
  registers                                30.855           29.803
  combinational                            8.524            8.627
  SRAM macros                              34.682           13.226
  leakage                                  0.029            0.029
Partial load                               32.518 mW        25.108 mW
  clock tree                               10.049           6.329
  registers                                9.968            8.948
  combinational                            3.144            3.137
  SRAM macros                              9.329            6.667
Partial against full (at most 40%)         35.25%           37.90%
Idle cells                                 2.483 mW         2.206 mW
  clock tree                               1.375            1.473
  registers                                1.079            0.705
Idle against full (at most 15%)            2.69%            3.33%
Setup, slow, every mode                    +0.632 ns        +0.761 ns
Hold, fast, every mode                     +0.053 ns        +0.045 ns
ECO edits                                  none             none
Static IR drop, VDD                        0.723%           0.496%
Standard cells after synthesis             91,001           90,824
Without buffers and ties                   85,190           84,836
Clock gates                                624              641
Placed cells                               115,620          114,892
Register skew of ``clk``, slow             0.371 ns         0.371 ns
Mean insertion of ``clk``, slow            2.553 ns         2.674 ns
Functional SRAM clock pins over 0.6 ns     17 of 22         17 of 22
early against their own registers
Coverage, lines and branches               99.241, 98.065   99.247, 98.068
Mutants caught                             27/30, 16/20     27/30, 16/20
=========================================  ===============  ===============

Full load fell by 28.2%, against the 10% asked for, so no second or third
attempt was needed. The accumulator macros went from 27.97 to 6.52 mW. The
clock tree lost 3.6 mW at both loads, mostly the front gate's clock pins
of the link-table gates. The partial ratio rose from 35.25% to 37.90%,
because the largest cut follows the hit rate.

The mean insertion delay of ``clk`` rose by 0.121 ns. Every group of
registers arrives later, the ungated ones too (2.613 against 2.500 ns), and
the tree's own estimate at the tree step was the same as in release 1.1
(2.757 to 2.877 ns against 2.745 to 2.882 ns), so the routed clock wires
came out slower than estimated by more than before. The 17 new gates hang
at the leaves of their parent trees (their clock pins at 2.3 to 2.7 ns at
the estimate), and their registers come at 2.955 to 3.164 ns against a mean
of 2.978 ns at the estimate. Routed, the latest register of the block is in
the accumulator, 0.228 ns after the mean. This was not
traced further, and it stays open.

Run 29: late gates hung earlier
-------------------------------

A trial of the tree step moved every clock gate whose registers came more
than 0.1 ns after the mean register arrival to an earlier net of its parent
tree. At the estimate only three gates were that late (the read-data gates
of ``u_ac0`` and ``u_ac2`` and the accumulator's select gate), and one of
them landed on an SRAM clock buffer's net. The lateness grows only after
routing, so the estimate can't find it, and the trial was stopped at the
tree and not adopted.

The read of ``u_ac2`` in release 1.1
------------------------------------

Run 22's trial 2 had +0.946 ns of setup and trial 3, with the clock trunk
on the strongest inverters, +0.632 ns on a read of ``u_ac2``. Both trials
were traced from their saved layouts and extractions with the sign-off
corners. The trunk is not the cause. On every traced path the three trunk
inverters are the only clock cells that differ, the SRAM step hung
``u_ac2`` on the same net with the same estimated lead, and the trunk made
the front gate's output earlier by 0.134 ns on the late side and 0.122 ns
on the early side, which the SRAM clock and the read register share. Net of
the reconvergence credit, the clock changed the slack by -0.003 ns.

The loss was in the data path. The read register stood 1.5 mm from the
SRAM output, and the repair after global routing, which sizes cells down
on paths that meet at its estimate, took four of the six repeaters of that
read from ``inv_8`` to ``inv_2`` and ``inv_1``. The trunk only changed
where that repair started.

=======================  ========  ======  =======  =====  ======  ======
Path, slow corner, ns    Build     A_CLK   To out   Data   CLK     Slack
=======================  ========  ======  =======  =====  ======  ======
``u_ac2.a_rdata[5]``     Trial 2   2.068   6.953    0.383  2.478   +1.125
\                        Run 23    1.935   6.934    0.903  2.353   +0.632
``u_ac2.a_rdata[1]``     Trial 2   2.068   6.976    0.352  2.505   +1.137
\                        Run 23    1.935   6.952    0.743  2.381   +0.776
=======================  ========  ======  =======  =====  ======  ======

.. code-block:: text

   Run 23
     6.9341    8.8685 ^ u_accum.u_ac2.g_512x32.u_macro/A_DOUT[5]
     0.0632    8.9318 v rebuffer52730/Y (sg13g2_inv_1)
     0.1165    9.0482 ^ rebuffer52731/Y (sg13g2_inv_2)
     0.1822    9.2304 v rebuffer52732/Y (sg13g2_inv_2)
     0.2297    9.4601 ^ rebuffer52733/Y (sg13g2_inv_2)
     0.1702    9.6303 v rebuffer52734/Y (sg13g2_inv_4)
     0.1228    9.7530 ^ rebuffer52735/Y (sg13g2_inv_8)
     0.0185    9.7715 ^ u_accum.u_ac2.a_rdata[5]$_DFF_P_/D

The register step of run 26 removes those long reads, since every register
on an SRAM output now stands beside its pin, and the reads of the
accumulator no longer limit setup. Keeping the repeaters of long reads out
of that repair was tried on trial 3's placement (+0.632 to +0.770 ns) but
is not needed once no read is long. The trunk step was kept. The mean
insertion rose for the reasons above, not from this fix.

Sequential proofs
-----------------

Run 18's sequential proof of the free-map search (commit ``139e608`` on
``7273942``) was made with open tools, and the project's equivalence tool
was not tried for it then. It was tried now, from reset (``rst_n`` low for
four ticks, every input free afterwards, ``scan_en`` at 0), with the four
parent-table and row-buffer macros as black boxes. The tool takes only a
netlist as the candidate, so each proof sets the RTL of one version against
a synthesized netlist of the other:

============================= ============================= ================================= =======
Reference                     Candidate                     Result                            Time
============================= ============================= ================================= =======
``7273942`` RTL               ``139e608`` netlist           equivalent                        325 s
``139e608`` RTL               ``7273942`` netlist           equivalent                        368 s
``139e608`` RTL               ``139e608`` netlist           equivalent                        365 s
``7273942`` RTL               ``139e608`` netlist, mask     not equivalent, ``update[37]``    229 s
                              rotated by one bit            after 24 cycles
============================= ============================= ================================= =======

The same method was tried on the release 1.2 change (``0f67357`` against
``49e9c9d``) and proved neither unit. With the macros as black boxes the
labeler differs in 16 cycles, because a black box may change its output on
any edge, while the new read-data register samples it only after a read.
With both sides' macros modelled with their output held between accesses
the proof ended undecided after 1,763 s, and a planted fault (the link gate
opening one cycle late) was undecided as well, so that set-up can't find a
real fault either.

The accumulator was reduced alike on both sides to 8 labels, with each
macro an 8-word memory. At its own ports it differs after a core reset in
mid-traffic. The macros keep their contents through a reset, so a write
left out for the update behind it is lost when the reset clears that
update, and a later read of the label without a first pixel returns
another record. The labeler never sends such a read, because after a reset
every label starts with a first pixel. Under the labeler's rules (a first
pixel after reset, no self-merge, a waiting token held) the proof was
undecided after 1,598 s, and three planted faults each failed within 8 s.

In place of the proof, a side-by-side simulation
(``tests/cases/accum_power_equiv``) runs release 1.1's accumulator and
release 1.2's at full size on the same inputs, with the kit's macro models
loaded with the same random contents, and compares every output but the
BIST read data twice a cycle. Labels come from pools of 1 to 8, with
merges, read-outs, output stalls and a core reset every 20,000 to 60,000
cycles. Seeds 1 to 3 of 1,000,000 cycles passed on ``0f67357`` and on
``e253126``, and seed 4 on ``e253126``, each with about 200,000 writes and
500,000 reads left out. Three planted faults (a write left out whatever the
label, a read left out on a loser read, read data clocked on the read's
edge) each failed, and a fourth (the write-stage term of the read skip
dropped) failed through the SRAM wrapper's assertion. Without the
first-pixel rule in the stimulus the two differ 9 cycles after a reset, and
without resets they agree over 2,000,000 cycles, which confirms the cause.

The ECO's endpoint report
-------------------------

The ECO stage writes ``eco_endpoints.rpt`` in every case. When nothing is
under the margins, the report says so with the margins and modes, so a
missing report always means a stage that did not finish. Runs 25 to 28
each wrote it with nothing to mend.

Not checked
-----------

The release 1.2 labeler and accumulator are not proven equal to release
1.1's, and no proof covers memory BIST, scan or the other SRAM wrappers.
The two ECO layouts with an electrical edit were not judged by sign-off.
The access counts of the plan come from the RTL runs over whole runs, not
from the power windows. The rise of the mean insertion delay was not
traced to its nets. The register skew equals release 1.1's by chance of
the extremes, with different registers at each end.
