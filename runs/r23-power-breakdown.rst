Power breakdown of release 1.1
==============================

Release 1.1 (run 23) draws 92.26 mW at full load, 32.52 mW at partial load
(35.25%) and 2.48 mW idle, from sign-off's power check on the routed design:

.. code-block:: text

   power ratios: full load       92.26 mW, SRAMs   34.68 mW, over 182.4 us
   power ratios: idle             2.48 mW, SRAMs    0.00 mW, over 21.5 us
   power ratios: partial load    32.52 mW, SRAMs    9.33 mW, over 89.4 us

This record splits those figures by group, unit and structure, finds where
the clock tree spends its power, and gives the cause of the three largest
consumers. Every figure is at sign-off's power corner (typical Liberty,
1.20 V, 25 C, typical extraction), with the activity that sign-off counted
in the bench's gate-level runs over their power windows (10,083 to
192,483 ns of the workload, 10,089 to 99,529 ns of the partial run, 518 to
22,038 ns of the idle run).

How the figures were made
-------------------------

``scripts/power_breakdown.py`` reads one of sign-off's per-instance power
tables and the routed netlist. It sorts every cell into a group, a unit and,
inside the labeler, a structure, and hangs every CTS buffer, inverter and
clock gate below the nearest clock gate or clock port above it by following
the netlist back from the cell's clock input. Synthesis and the layout flow name
most logic cells without a unit (``_123_``, ``rebuffer45``), so the unit
table keeps them in rows of their own. A further table shares them out by
the register inputs, clock-gate enables and macro pins that they feed, each
cell split equally among the units it reaches. That table is an
attribution, not a measurement.

``scripts/power_clock_pins.tcl`` runs in the ``openroad`` binary. It reads
the same libraries, routed database, typical SPEF and activity file as
sign-off, sums the internal power of the 18,919 registers as annotated,
then zeroes the transitions of every register data, scan, reset and output
pin, keeping each pin's duty and the clock pins as annotated, and sums
again. Each run took 1.5 minutes on two threads, full and partial load side
by side. The idle run was added for completeness.

You can repeat the full-load figures from a checkout whose ``build/``
folder holds run 23's build:

.. code-block:: text

   POWER_RUN=build/signoff/mayenne_crf REPORT_DIR=power/full \
       openroad -no_splash -no_init -threads 2 -exit scripts/power_clock_pins.tcl
   python3 scripts/power_breakdown.py build/signoff/mayenne_crf/power/instances.tsv \
       build/signoff/mayenne_crf/layout/final.v --clock-pins power/full/power_clock_pins.tsv

The partial and idle runs use ``build/signoff/power_partial`` and
``build/signoff/power_idle`` in the same way. Both scripts were seen to
fail on bad input. The Python script stopped on a missing power table, on a
table line cut to three fields (``line 1001: expected 6 tab-separated
fields, found 3``), on a comment and on a ``defparam`` statement added to
the netlist (``cannot parse the statement starting 'defparam'``), and on a
table of 999 instances against the full netlist. The Tcl script stopped on
a run folder without macro libraries and on one without a database. Its
first version read each pin's activity after setting the previous one,
which made the timer propagate activities over the whole design for every
pin, and it was stopped after five minutes. It now reads every activity
before it sets any.

By group
--------

The clock tree is the CTS buffers and inverters (``clkbuf*``,
``bist_clk*``, ``sram_clock*``) and the 624 clock gates. Each group holds
internal and switching power, and leakage has a row of its own. The groups
agree with the clock, sequential, combinational and macro figures in
sign-off's own report (``report.json``) within the leakage.

==========================  ===============  ===============  ===============
Group, mW                   Full load        Partial load     Idle
==========================  ===============  ===============  ===============
CTS buffers and inverters   16.939           8.934            1.335
Clock gates                 1.230            1.115            0.040
Clock tree                  18.169 (19.7%)   10.049 (30.9%)   1.375 (55.4%)
Registers                   30.855 (33.4%)   9.968 (30.7%)    1.079 (43.4%)
Combinational               8.524 (9.2%)     3.144 (9.7%)     0.000
SRAM macros                 34.682 (37.6%)   9.329 (28.7%)    0.000
Leakage, every cell         0.029            0.029            0.028 (1.1%)
Total                       92.258           32.518           2.483
==========================  ===============  ===============  ===============

Partial load keeps 55% of the full-load clock tree but only 32% of the
register power and 27% of the SRAM power, so the clock tree sets the
partial ratio. At idle the clock trunk and the ungated registers remain.

By unit
-------

=======================  ==========  ============  ======
Unit, mW                 Full load   Partial load  Idle
=======================  ==========  ============  ======
``u_accum``              35.110      11.235        0.003
``u_labeler``            22.523      6.085         0.008
Clock tree cells         16.941      8.936         1.337
``u_classifier``         5.311       1.179         0.002
Synthesis cells          4.479       1.401         0.008
Repair cells             4.034       1.748         0.003
``u_hit_in``             1.003       0.445         0.274
``u_regs``               0.706       0.586         0.532
``u_queue``              0.621       0.090         0.001
``u_feature``            0.541       0.148         0.000
``u_roi``                0.511       0.467         0.236
``u_mbist``              0.246       0.078         0.001
Others (14 rows)         0.231       0.120         0.079
=======================  ==========  ============  ======

Clock tree, synthesis and repair cells carry no unit in their names and stay
in their own rows. Shared out by what they feed, the 8.5 mW of unnamed
logic at full load goes 3.14 mW to ``u_labeler``, 2.82 mW to
``u_classifier`` and 1.69 mW to ``u_accum``.

The labeler by structure
------------------------

Registers, clock gates and macros are counted by their names. The logic
columns add the unnamed logic that feeds each structure, shared out as
above.

=================================================  ======  ======  ======  =======  =======
Structure of ``u_labeler``, mW                     Cells   Full    Logic   Partial  Logic
=================================================  ======  ======  ======  =======  =======
Label maps (touched, open, free, pending)          2,565   5.776   0.863   1.168    0.419
Pipeline (``g_stage``, ``group_root`` and others)  1,460   5.757   0.581   1.796    0.268
Row-buffer and parent-table macros and wrappers    407     5.351   0.179   0.911    0.089
Link table (``link_*``, ``g_link`` gates)          6,937   2.844   1.001   1.461    0.248
Row-buffer valid bits (``g_entry_valid``)          1,026   2.795   0.518   0.748    0.251
Whole labeler                                      12,395  22.523  3.142   6.085    1.275
=================================================  ======  ======  ======  =======  =======

The largest members at full load are the row-buffer valid bits (2.79 mW),
``touched_map`` (2.50 mW), the two pending maps (2.15 mW), the stage words
(1.51 mW), the two row-buffer macros (1.52 and 1.50 mW) and ``group_root``
(1.28 mW). The 512 link-entry gates take 0.905 mW at full load and
0.885 mW at partial load, more than the 4,607 ``link_root`` registers
below them (0.862 and 0.235 mW).

The clock tree by gate
----------------------

Each row holds the CTS cells whose nearest gate is the one named, and the
clock gates right below it. Sinks are the clock pins of registers, gates and
macros on that level. The subtree column adds every level below.

====================================  =====  =========  =======  =====  =========  ============
Gate or port (full load, top ten)     CTS    CTS cells  Gates    Sinks  Subtree    CTS cells,
                                      cells  mW         below           mW         partial mW
====================================  =====  =========  =======  =====  =========  ============
``u_front_gate``                      319    4.990      557      926    14.588     4.900
Port ``clk``                          95     1.172      23       163    18.008     1.172
``u_labeler.u_touched_gate``          104    0.948      0        512    0.948      0.244
``u_labeler.g_stage_gate[4]``         96     0.935      0        411    0.935      0.240
``u_classifier_gate``                 60     0.750      17       273    1.460      0.232
``u_accum.u_merge_gate``              60     0.623      0        246    0.623      0.167
``u_labeler.g_entry_valid[1]``        99     0.497      0        512    0.497      0.132
``u_labeler.g_entry_valid[0]``        99     0.494      0        512    0.494      0.133
``u_labeler.g_pending[0]``            108    0.467      0        512    0.467      0.047
``u_accum.u_recent_gate``             33     0.418      0        137    0.418      0.108
====================================  =====  =========  =======  =====  =========  ============

.. code-block:: text

   u_front_gate.u_gate.u_gate   port clk   319   4.990   557   1.071   926   0.008   14.588
   port clk                     -           95   1.172    23   0.075   163   0.000   18.008
   subtree: every CTS cell and gate below it, at all levels. All rows together: 18.171 mW.

Of the 18.17 mW clock tree at full load, 14.59 mW sits below the front gate
(7.93 of 10.05 mW at partial load). At idle the port's own level is
1.17 mW, with 0.16 mW on ``hclk``, and every gate below it is closed.

Register clock pins
-------------------

.. code-block:: text

   power_clock_pins: register internal power, as annotated           29.668 mW
   power_clock_pins: clock pins alone (data, scan, output held)      24.077 mW
   power_clock_pins: data, scan and output pins                      5.590 mW
   power_clock_pins: clock pins, table without condition only        13.361 mW

======================================  =========  ============  ======
Register internal power, mW             Full load  Partial load  Idle
======================================  =========  ============  ======
As annotated                            29.668     9.632         1.079
Clock pins                              24.077     7.932         1.079
Data, scan and output pins              5.590      1.699         0.000
Clock-pin share                         81.2%      82.3%         100%
Clock pins of unchanged registers       11.629     3.903         1.043
Clock pins, default table (estimate)    13.361     4.360         0.543
======================================  =========  ============  ======

An unchanged register is one whose output made no transition in the window
(8,352 registers at full load, 9,345 at partial load).

The last row is an estimate, and it is the main surprise of this analysis.
The scan flop's clock pin has seven tables that depend on the state and one
without a condition, which in Liberty serves the states that no condition
covers. In this library its rise values are those of the ``!D !Q`` state
and its fall values those of the ``D Q`` state. The timer (OpenSTA, in the
``openroad`` binary) sums every table of an input pin, each weighted by the
probability of its condition and the one without a condition by 1, so each
clock transition costs 19.5 fJ against the table's own 10.8 fJ. Holding
every condition false leaves the table without a condition alone, which
gives 13.36 mW at full load instead of 24.08 mW. If that reading is right,
sign-off overstates the registers by 10.7 mW at full load, 3.6 mW at
partial load and 0.54 mW idle, and the ratios would be about 35.5% and
2.4% for partial load and idle. Only the library's scan flops carry both
kinds of table on an input pin, so no other cell of the design is
affected. The sign-off figures above are unchanged by this estimate.

The three largest consumers
---------------------------

**Accumulator macros, 27.97 mW full, 8.60 mW partial.** The four 512x32
macros of ``u_accum`` read on port A and write on port B. Their Liberty
(``macro1.lib`` beside the power tables) charges the clock edge
42.3165 pJ for a write and 36.0099 pJ for a read, and only while MEN is
high:

.. code-block:: text

   when : "B_MEN  & B_WEN  & !B_REN";   values (42.3165);
   when : "B_MEN  & !B_WEN & B_REN";    values (36.0099);

The activity file gives MEN high in 96.78% of cycles on port B and 50.67%
on port A at full load, and 24.90% and 20.49% at partial load. The write
and read energy alone then comes to 19.11 and 8.51 mW at full load, 4.83
and 3.38 mW at partial load, all four macros together. In the workload's
RTL run, 16,693 of 21,511 writes (77.6%) are superseded, because the
update right behind in the merge stage is to the same label and writes one
cycle later. 8,088 of 11,629 reads (69.6%) are of a label that an update
in the fetch, select, merge or write stage will write, so forwarding serves
the read and the macro's data is never used. Applied to the window's
power, these accesses cost about 14.8 + 5.9 = 20.7 mW at full load. At
partial load 568 of 2,617 writes and 1,045 of 2,153 reads are of that kind,
about 1.0 + 1.6 = 2.7 mW. These two figures are estimates, because the
counts come from the RTL run and the full-load counts cover the whole run,
while the power window holds 20,743 write cycles and 10,861 read cycles.

**Clock tree below the front gate, 14.59 mW full, 7.93 mW partial.**
``u_front_gate`` is open in 99.3% of cycles at full load and 97.5% at
partial load, so its own level of 319 CTS cells costs 4.99 mW at full load
and still 4.90 mW at partial load. 512 of its 926 sinks are the link-entry gates, whose clock pins
take another 0.90 and 0.88 mW while the link table changes only on a merge.
The gates below it that clock the label maps, valid bits and stage words
open on almost every hit at full load (``u_touched_gate`` in 96.8% of
cycles), and the five of them in the table above carry 3.34 mW of CTS
cells.

**Register clock pins of unchanged registers, 11.63 mW full, 3.90 mW
partial.** The largest are the labeler's maps and link state. Their gates
open in a large share of cycles, while only a few bits of each change in
the whole window:

===================================  =======  ============  ===========  ===========
Register (full load)                 Clocked  Unchanged     Their clock  All clock
                                              bits          pins, mW     pins, mW
===================================  =======  ============  ===========  ===========
``u_labeler.touched_map``            96.8%    497 of 512    2.426        2.493
``u_labeler.g_pending[*].map``       43.3%    996 of 1,024  2.097        2.152
``u_labeler.group_root``             96.8%    160 of 288    0.782        1.281
``u_labeler.free_map``               21.7%    497 of 512    0.545        0.558
``u_labeler.open_map``               21.1%    497 of 512    0.530        0.545
``u_labeler.link_current``           18.8%    498 of 512    0.473        0.473
``u_labeler.link_valid``             18.8%    498 of 511    0.473        0.473
``u_labeler.g_entry_valid``                   112 of 1,024  0.305        2.773
===================================  =======  ============  ===========  ===========

Clocked is the share of cycles with a clock edge on the register, from its
clock pin's activity.

At idle the unchanged registers are the ungated ones on the port side
(``u_roi.pin_word``, ``u_hit_in.link_data``, the AHB request registers).
These clock-pin figures carry the overstatement described above, so the
default-table figures are about half of them.

Glitches and repair cells
-------------------------

Glitches are not in any figure, because sign-off counts transitions in a
simulation without cell delays (its own note on the power check). The
combinational logic that feeds the classifier lanes draws 2.36 mW at full
load and 0.60 mW at partial load from functional transitions, with the
lane registers at 2.07 mW. Even if glitches doubled the lanes' logic power,
it would add 2.4 mW (2.6% of full load), against 20.7 mW of unused SRAM
accesses.

The cells that the layout flow's repair steps added draw 4.03 mW at full
load (4.4%) and 1.75 mW at partial load:

================  ======  =========  ============
Name, mW          Cells   Full load  Partial load
================  ======  =========  ============
``rebuffer*``     17,715  3.211      1.394
``fanout*``       3,875   0.597      0.237
``hold*``         1,657   0.091      0.027
``remap*``        1,281   0.074      0.040
``max_cap*``      87      0.038      0.019
``load_slew*``    220     0.023      0.031
================  ======  =========  ============

The 1,984 synthesis cells whose drive strength differs from the
synthesized netlist draw 0.45 mW at full load (a separate comparison of
the two netlists by instance name). Neither the glitches nor the repair
cells are a large share.

Where the figures come from
---------------------------

All files are in run 23's build folder.

============================================  ===============================================  ==========
Figure                                        File                                             Kind
============================================  ===============================================  ==========
Totals and ratios                             ``signoff/power_ratios.log``                     Measured
Groups, units, labeler, clock tree, full      ``signoff/mayenne_crf/power/instances.tsv``,     Measured
                                              ``signoff/mayenne_crf/layout/final.v``
Same, partial and idle                        ``signoff/power_partial/power/instances.tsv``,   Measured
                                              ``signoff/power_idle/power/instances.tsv``
Unnamed logic shared out by what it feeds     the same tables and netlist                      Attribution
Register clock pins                           ``power_clock_pins.tcl`` on each run's           Measured
                                              ``layout/final.odb``, ``parasitics``,
                                              ``activity/activity.tcl``, ``power/macro*.lib``
Clock pins with the default table only        the same                                         Estimate
MEN duty, gate openings                       ``activity/activity.tcl`` of each run            Measured
Access energy                                 ``signoff/mayenne_crf/power/macro1.lib``         Library
Unused accesses in mW                         RTL run counts with the two above                Estimate
Resized synthesis cells                       ``synth/mayenne_crf.v`` against ``final.v``      Measured
Glitch comparison (lanes' logic doubled)      none                                             Supposition
============================================  ===============================================  ==========

Not checked
-----------

The access counts of the RTL run were not counted again on the gate-level
run, and the full-load counts were not cut to the power window. No
simulation with cell delays was run, so the glitch comparison rests on a
supposition, not a measurement. The reading that the timer counts the flop's clock table
twice rests on the timer's source code and on the library, and was not
checked with another power tool. Which repair cells sit on paths with slack to spare was
not timed. The data-pin part of the register power (5.59 mW) was not split
further, although the D pin carries the same two kinds of table.
