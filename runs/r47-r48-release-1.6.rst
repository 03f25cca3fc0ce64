Runs 47 and 48: release 1.6
===========================

Release 1.5's partial load came to 39.76% of full load, 1.36 points above
release 1.3's 37.90%, and 10 of its 22 functional SRAM clock pins were more
than 0.6 ns early against the mean register arrival, where release 1.2 had
8. Run 47 found the cause of the partial-load rise. Trials on release 1.5's
placement then reworked the SRAM clock hookup and the clock gating of the
registers that took the clock on every edge, and run 48 is release 1.6,
laid out once with every change.

Run 47: why the partial load rose
---------------------------------

Run 37's per-instance power tables were lost with the replaced machine, so
release 1.4's power was taken again on its layout as run 43 rebuilt it
(equal to its checksums), with ``signoff run --only power`` on the
workload, partial and idle runs at commit ``980debb`` (four cores each,
about six minutes). The figures equal run 37's: 66.165 mW, 25.079 mW
(37.90%) and 2.124 mW. ``scripts/power_breakdown.py`` then split these
tables and run 44's by group, unit and clock gate:

=============================  ========  ========  =======  ========  ========  =======
Group, mW                      1.4 full  1.5 full  change   1.4 part  1.5 part  change
=============================  ========  ========  =======  ========  ========  =======
CTS buffers and inverters      13.989    13.762    -0.227   5.975     6.267     +0.292
clock gates                    0.421     0.412     -0.009   0.286     0.290     +0.004
registers                      29.783    28.519    -1.264   8.933     9.071     +0.138
combinational                  8.716     8.679     -0.037   3.189     3.203     +0.014
SRAM macros                    13.227    12.845    -0.382   6.667     6.687     +0.020
leakage                        0.029     0.029     0.000    0.029     0.029     0.000
total                          66.165    64.246    -1.919   25.079    25.547    +0.468
=============================  ========  ========  =======  ========  ========  =======

Both changes come from the accumulator's mend of stalls beyond one per
merge (Design review, B-2):

- Full load. A closed label now waits only for the updates of its own
  label, so the labeler's pending map empties sooner. Its gated clock
  (``u_labeler.g_pending[0]``) ran on 43.6% of the edges in release 1.4 and
  on 17.7% in release 1.5, and the map's 1,024 registers fell from 2.154 to
  0.914 mW. Port A of the accumulator macros read on 11.2% of the edges
  against 12.9% (-0.293 mW), which fits read-outs that now follow their
  label's last update closely enough to take the record from the update in
  flight. This was not traced further.
- Partial load. The mend added 32 registers that took the clock on every
  edge (``filled`` and ``token_own``, 0.158 mW at their clock pins) and a
  clock gate below the front gate. The front gate's own branch of the tree
  grew from 170 buffers for 253 loads to 188 buffers for 281 loads, 1.846
  to 2.136 mW. Every other unit is within 0.03 mW of release 1.4.

At 25% occupancy the hits come about every fourth cycle, so every unit
gate stays open, and the tree, the ungated registers and the accumulator
macros draw nearly what they draw at full load. The accumulator macros
take 5.96 mW at partial load against 6.22 mW at full load, because an
isolated hit costs a write and a read-out that the pixels of a dense
cluster share. The registers that took the clock on every edge drew
1.47 mW at partial load, 314 of them, and almost the same at full load.

Sign-off's pricing of the SRAM accesses
---------------------------------------

The macros' Liberty prices each clock edge by the state of ``MEN``,
``WEN`` and ``REN`` (36.0 pJ for a read of a 512 x 32 macro, 0.32 pJ for an
idle edge with ``REN`` high). Sign-off's power check weighs each state by
the product of the pins' duty cycles, as if the pins were independent. A
port whose ``REN`` or ``WEN`` is tied high is priced exactly. A port whose
``MEN`` moves with its ``REN`` or ``WEN`` is not: the parent table's read
port reads on 68.5% of the edges at full load and is priced for
0.685 x 0.685 = 46.9%, its write port writes on 8.5% and is priced for
0.7%, and the row buffers and the weight macros lose in the same way.
``scripts/sram_access_power.py`` prices every port again with its accesses
as exclusive events behind ``MEN``, from the same activity and libraries,
and reproduces sign-off's independent sum to within 0.4 mW:

====================  ==============  ==============  ==========
Run                   Independent     Joint           Difference
====================  ==============  ==============  ==========
1.4 full load         12.850 mW       19.188 mW       +6.338 mW
1.4 partial load      6.549 mW        9.247 mW        +2.698 mW
1.5 full load         12.473 mW       18.724 mW       +6.250 mW
1.5 partial load      6.569 mW        9.268 mW        +2.699 mW
====================  ==============  ==============  ==========

With the accesses priced jointly, release 1.5 drew 70.50 mW at full load
and 28.25 mW at partial load, 40.07%, over the statement of work's 40%.
Release 1.3 and 1.4 drew 72.50 and 27.78 mW, 38.31%. Every earlier
release's power figure is sign-off's and stays as recorded. A first trial
of the register gates also drove the accumulator's and the queue's
``REN`` and ``WEN`` from ``MEN``, which saves about 0.4 mW of idle edges.
Sign-off then priced the accumulator macros at 1.25 mW instead of
6.22 mW at full load and gave 58.25 mW in all, a figure that the macros do
not draw, so those pins stay tied high.

Trials on release 1.5's placement
---------------------------------

The trials below ran the flow from release 1.5's netlist or from the
changed RTL at the pinned 8 or 6 threads, then sign-off's extraction
(``--only parasitics``), its power on the workload and partial runs
(``--only power``) and ``make clock-skew``. They are not runs of the table.

The tree step hung each SRAM 0.3 to 0.6 ns ahead of the mean arrival of
the sinks below its gate, as the placement estimates the wires. Those
sinks include the clock pins of the gates on the same branch, so below the
front gate the reference was 0.13 ns early, and in run 44 the accumulator,
parent-table and row-buffer macros came out 0.607 to 0.637 ns ahead of the
mean register arrival. The queue's registers came 0.16 ns after that mean
(up to 2.950 ns), because the queue gate's word gates lie far from it, and
set the register skew. Trial 1 counted the leads from the mean arrival of
every ``clk`` register and moved every gate on the ungated tree whose
registers the estimate put more than 50 ps after the mean. It moved the
queue gate and seven of the hit link's entry gates, which were not late
after routing in run 44. Trial 2 moved only the unit gates and only for a
gain of 30 ps, which left the queue gate where it was. Trial 3 moves each
late unit gate to the net that brings it nearest the mean. Trials 1 and 2
ended global routing with one and two edges a track over the derated
capacity at the north-east corner of CQ1, where run 28 had its overflow,
so trial 3 routes with 0.30 of Metal2 and every track from Metal4 up.

Trial B adds the register-group gates of the always-clocked registers to
trial 3's tree step (before the labeler's free count was taken back onto
its unit clock, see Design review, C-3). It overflowed three Metal3 edges
at the same corner by one track each, so Metal3 went from 0.15 to 0.10, and
the route was then clean. A trial with the SRAM pins of C-1 (``REN`` and
``WEN`` driven from ``MEN``) is the one that sign-off priced at 58.25 mW.

=================================== ============= ============= ============= =============
Figure (slow corner, base layout)   Run 44        Trial 1       Trial 3       Trial B
=================================== ============= ============= ============= =============
SRAM pins > 0.6 ns early, mean      10 of 22      0             0             0
SRAM pins > 0.6 ns early, own       8             4             5             2
Register skew of ``clk``            0.457 ns      0.359 ns      0.396 ns      0.391 ns
Mean insertion of ``clk``           2.613 ns      2.574 ns      2.575 ns      2.629 ns
Setup, hold                         +0.866/+0.049 +0.740/+0.032 +0.676/+0.052 +0.789/+0.028
Global route overflow, final        none          1 edge        none          none
Full load, sign-off                 64.25 mW      64.28 mW      64.24 mW      63.56 mW
Partial load, sign-off              25.55 mW      25.53 mW      25.51 mW      24.46 mW
Partial / full                      39.76%        39.71%        39.71%        38.48%
Partial / full, joint SRAM pricing  40.07%        n/r           40.02%        38.90%
=================================== ============= ============= ============= =============

Run 44's setup and hold are after its ECO, which had nothing to mend; the
trials' are ``make clock-skew``'s on the base layout. Against trial 3 the
register gates took 0.76 mW off the registers and 0.22 mW off the tree at
partial load, and 0.56 and 0.06 mW at full load.

Run 48: release 1.6
-------------------

``make signoff SIGNOFF_RECORD=1`` in a clean clone of commit ``606a6cb``
beside the locked folder, at the pinned 8 threads for the flow and 4 cores
for sign-off, 127 minutes. The flow took about 5 minutes to the routed
database, global routing ended without overflow, and the router left no
violation. No unit gate was late by the estimate, so none was moved. The
timing ECO had nothing to mend, and ``make fill-density`` passed with the
lowest windows at 27.09% (Metal3) and 27.21% (Metal4).

The whole run, 4,269 s, ended ``SIGNOFF OPEN mayenne_crf (not signed off):
29 passed; open: drc``, with no marker of the main deck and 45 density
markers on the tool rows (AFil.g2 7, M1Fil.h to M5Fil.h 7, 7, 9, 7, 7,
TM2.c 1), every one on a window that crosses the notch. Of the script's 21
steps two failed:

::

  power ratios: partial load  38.86 % against release 1.3 (at most 38.40 %) FAIL
  power ratios: partial load  38.91 % with the fill against release 1.3 (at most 38.40 %) FAIL
  handoff reports: FAIL (the power ratios did not run: usage: power_ratios.py [-h] --sram-access FULL IDLE PARTIAL --fill FULL IDLE

The first is the miss that stands in ``signoff/pending``. The second was
the hand-off script calling the power ratios without the arguments that
they take since this release. It was mended in ``1525f89`` and the
hand-off ran again on the same build and passed (``handoff: PASS``), its
index naming the sign-off run of commit ``606a6cb``. A second mend
(``bc564b5``), run the same way, makes the index quote sign-off's own
ratios rather than the joint ones.

================================ ================= =================
Figure                           Release 1.5       Release 1.6
                                 (run 44)          (run 48)
================================ ================= =================
Setup, every mode                +0.866 ns         +0.917 ns
Hold, every mode                 +0.049 ns         +0.041 ns
Setup, hold with the fill        +0.704, +0.074    +0.799, +0.060
Full-load power                  64.25 mW          63.43 mW
Idle, partial                    3.34%, 39.76%     3.32%, 38.86%
With the fill                    3.37%, 39.79%     3.34%, 38.91%
Joint SRAM pricing, full         70.50 mW          69.68 mW
Joint: idle, partial             3.05%, 40.07%     3.02%, 39.25%
IR drop VDD, VSS                 0.481%, 0.475%    0.469%, 0.467%
Cells from synthesis             91,579            91,729
Clock gates                      642               647
Utilization with spares          53.9%             53.7%
Wire capacitance of the fill     +7.21%            +7.17%
Register skew, mean insertion    0.457, 2.613 ns   0.399, 2.679 ns
SRAM pins > 0.6 ns early, mean   10 of 22          0 of 22
SRAM pins > 0.6 ns early, own    8 of 22           2 of 22
Density markers (tool rows)      47                45
Mutants                          27/30, 17/20      27/30, 17/20
Coverage, lines and branches     99.46%, 98.25%    99.47%, 98.13%
================================ ================= =================

Run 44's mutants and coverage are run 45's, on the same RTL. The bench's
figures are unchanged (504 stalls for 508 merges, 2,024 and 3,059 stalls
on the fields of small clusters, 18 x 8, 20,743 hits). The six mutant
survivors are the same faults; the first is numbered 10 in this draw. The
branch coverage lost the branch that the loser count's gate makes
unreachable.

The partial load came 0.19 mW above trial B's and the full load 0.13 mW
below, 38.86% against 38.48%. The registers differ by 0.03 mW (the free
count back on its unit clock) and the tree by 0.17 mW at partial load,
with the front gate's own branch at 178 buffers and 2.062 mW against
trial B's 202 and 1.791 mW. The mean insertion rose by 0.066 ns against
run 44, with the BIST collars' registers latest (2.944 ns); the tree was
not reworked for it.

Not run on this release: the extra DRC rules, the metal-only ECO stage and
``signoff run --release`` (it cannot pass with rows pending).
