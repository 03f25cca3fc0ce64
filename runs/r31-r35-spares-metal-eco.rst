Runs 31 to 35: spare cells and the metal-only ECO, release 1.3
==============================================================

Release 1.2 had no spare cells, and its ECO stage resizes and adds cells, so
a late logic fix would have changed the base layers. Release 1.3 places 60
clusters of spare cells after global placement (the section on spare cells
in the floorplan guide) and adds a stage, ``make metal-eco``, that makes a
logic fix in the metal layers alone. The function is unchanged. Run 31 was
the trial layout with the spare cells, run 32 is release 1.3, and runs 33
and 34 qualify the stage on two changes that are test inputs and are not
released. Run 35 judged run 32's build with the release bars.

Run 31: spare cells on release 1.2's design
-------------------------------------------

The first trial flow left the 120 spare flops with their clock pins
unconnected. The placement script tied only pins of signal type SIGNAL, and
the database types ``CLK`` as CLOCK, so placement repair reported 120
floating pins and the scan and floorplan checks found 120 flops on no
chain. The script now ties every input that is not a supply pin and stops
on one left without a net. The second flow reported no floating pin, and
sign-off's slack, electrical, structure, placement, routing, antenna,
clocks, equiv and rtl checks passed on it (``--only``, in its own output
folder): setup +0.732 ns and hold +0.041 ns. Every one of the 1,140 spare
cells reached the final netlist unchanged, in its place.

Its clock tree, measured by ``make clock-skew`` on sign-off's extraction,
gave a mean register insertion of 2.585 ns at the slow corner and a skew of
0.335 ns, against 2.674 and 0.371 ns in run 28. The spare cells do not
touch the tree. Detailed placement moves the cells around each cluster, and
the tree built on that placement came out that way.

The mean insertion of release 1.2
---------------------------------

The rise from 2.553 ns (release 1.1) to 2.674 ns (run 28) was traced on
both layouts with sign-off's extraction, register by register along each
clock path:

=========================================== ====== ========= ========= =======
Registers                                   Count  1.1 mean  1.2 mean  Change
=========================================== ====== ========= ========= =======
Below ``u_labeler.u_link_gate`` (new level) 4,608  2.524     2.653     +129 ps
``u_labeler.u_link_valid_gate``             1,024  2.562     2.678     +116 ps
``u_accum``                                 2,138  2.563     2.705     +142 ps
``u_classifier``                            2,264  2.558     2.680     +122 ps
=========================================== ====== ========= ========= =======

Every group arrives 0.10 to 0.23 ns later, the ungated registers too. The
new gate level in front of the link entries adds about 6 ps of the mean.
The trunk reaches its first split at the same time (0.523 against
0.527 ns). The rise is cell delay (+148 ps), not wire (-27 ps): release
1.2's tree has about 1.5 fewer levels over the same distances, so each stage
drives more and its cells are slower (``inv_16`` 79 to 86 ps, ``buf_16``
149 to 157 ps). The tree step's own estimate was the same in both releases,
so the difference shows only after routing and extraction. The late end of
the skew in run 28 was the read-data gates of the accumulator macros, each
at one end of its row of 32 registers with a 514 um net below it.

A trial of a fix, judged after routing and extraction in a clone of its
own, bounded the tree's stage length (``-distance_between_buffers
300``) and set each read-data gate among its registers. It made the tree
worse: mean 2.733 ns, skew 0.735 ns, and the flow's hold estimate -0.065 ns.
Neither change was adopted. The release keeps the tree settings of release
1.2, on which run 32 measures the figures in the table below. Note that
this trial is not a run of the table, and its clone was built at the
commit before run 32 with the two changes in its working tree.

The global-route overflow of release 1.2
----------------------------------------

Run 28's last overflowed gcell edge was on Metal3 at x = 1526.4 um between
y = 842.4 and 849.6 um, 0.4 um east of the north-east corner of CQ1
(``u_queue.u_cq1``), inside its halo, where no cell or pin stands. Two
reasons made it short. A VSS and VDD strap pair on Metal5 falls in that one
gcell row, so the row's horizontal capacity is 18 tracks against 29 in the
row below. And release 1.2's register step moved CQ1's read-data and BIST
collar registers to the row above the macro, so 18 of the 19 nets across
the edge turn the macro's corner towards the logic east of it (16 of 18
tracks were used there in release 1.1). The Metal3 adjustment in
``flow/route_layers.tcl`` went from 0.2 to 0.15, about one more track on
every Metal3 edge. In run 32 the first route passed through one overflowed
edge in its seventh iteration and ended with none, and the routes after
repair wrote no congestion report, so they left none either.

Run 32: release 1.3
-------------------

``make signoff SIGNOFF_RECORD=1`` in a clean clone of commit ``505a1ba``
beside the locked folder, at the pinned 8 threads:

It ended ``SIGNOFF PASS`` (30 passed, the lock compared) and all 14 of the
project's own steps passed, in 72 minutes with other runs beside it. The
timing ECO had nothing to mend. Release 1.2's figures are run 28's:

=================================== =============== =============== =============
Figure                              Release 1.2     Release 1.3     Bar held
=================================== =============== =============== =============
Setup, slow corner, every mode      +0.761 ns       +0.837 ns       >= +0.43 ns
Hold, fast corner, every mode       +0.045 ns       +0.041 ns       >= +0.03 ns
Full-load power                     66.24 mW        66.17 mW        <= 66.90 mW
Partial load                        25.11 mW,       25.08 mW,       <= 40%,
                                    37.90%          37.90%          <= 25.36 mW
Idle cells                          2.21 mW, 3.33%  2.12 mW, 3.21%  <= 15%,
                                                                    <= 2.23 mW
Static IR drop, VDD and VSS         0.496%, 0.488%  0.494%, 0.489%  <= +0.05 pt
Fill estimate, setup and hold       +0.253, +0.046  +0.460, +0.040  >= 0
Mean insertion of ``clk``, slow     2.674 ns        2.594 ns        2.553 ns aim
Register skew of ``clk``, slow      0.371 ns        0.316 ns        0.35 ns aim
SRAM clock pins over 0.6 ns early   17 and 8        17 and 0
(own registers, mean arrival)
Global route overflow               1 edge          none
Cells from synthesis                90,824          90,824
Spare cells                         none            1,140
Utilization                         53.4%           53.7% (53.4%
                                                    without spares)
Bench figures                       504/508, 18x8,  the same
                                    20,743
Coverage, mutants                   99.2/98.1%,     the same
                                    27/30, 16/20
=================================== =============== =============== =============

Scan shift (8 chains, 18,933 flops, the 120 spare flops left out by their
tied clock), the BIST fault bench on the RTL (41 cases) and the routed
netlist (22 cases), the accumulator unit bench and the abstract check
passed. The hand-off index names commit ``505a1ba`` as the commit of the
sign-off run. The mean insertion stays 0.041 ns above the aim. Run 31's
tree, built on the same placement, gave nearly the same figures (2.585 ns,
0.335 ns). The tree settings are release 1.2's, so the change from run 28
came with the placement that the spare cells altered, and the one setting
tried made it worse.

The spare cells of run 32, from ``spare_cells.rpt`` in the flow's reports
(the same as run 31's, since the netlist and global placement are the
same)::

  spare_cells: 60 clusters, 1140 cells, 16874 um2
  spare_cells: hit_in       1 clusters, region   1402 placed cells
  spare_cells: labeler     35 clusters, region  71091 placed cells
  spare_cells: accum        5 clusters, region  10182 placed cells
  spare_cells: queue        1 clusters, region   1230 placed cells
  spare_cells: roi          2 clusters, region   4753 placed cells
  spare_cells: feature      3 clusters, region   7224 placed cells
  spare_cells: classifier   8 clusters, region  16935 placed cells
  spare_cells: out          1 clusters, region    925 placed cells
  spare_cells: regs         2 clusters, region   1917 placed cells
  spare_cells: mbist        2 clusters, region   4241 placed cells
  spare_cells: sg13g2_a21oi_1 60, sg13g2_buf_1 60, sg13g2_buf_4 60,
               sg13g2_inv_1 60, sg13g2_inv_4 60, sg13g2_mux2_1 60,
               sg13g2_nand2_1 120, sg13g2_nor2_1 120, sg13g2_o21ai_1 60,
               sg13g2_sdfrbpq_1 120, sg13g2_tiehi 60, sg13g2_tielo 240,
               sg13g2_xor2_1 60
  spare_cells: 1 clusters placed more than 100 um from their centre

The cell lines are joined here; the report has one line a type.

Runs 33 and 34: qualification of the metal-only ECO
---------------------------------------------------

Each change is an RTL patch and a change file in ``tests/cases/``, run by
``make metal-eco`` on run 32's routed database in the same clone.

============================ ================================ ================================
Item                         Run 33, gates only               Run 34, spare flop
============================ ================================ ================================
Change                       a memory-test start is answered  the event counter's gate enable
                             ERROR while the filter is        is registered once more, by a new
                             enabled (``bist_allowed``)       register ``event_enable``
Spare cells used             ``spare_regs_00_mux``            ``spare_regs_01_flop_a``, clocked
                                                              from ``clknet_leaf_9_clk`` (5
                                                              sinks before), reset from the
                                                              core reset tree
Edits                        8                                10
Nets rerouted                4                                6, and the router rewired
                                                              ``u_regs.u_counters.hit_count[30]``
                                                              beside them
Routed wire added            465.86 um (new net 216.18 um)    31.31 um (new net 43.24 um)
Instances changed            none of 341,937                  none of 341,937
Router, antenna, wiring      0, 0, 0                          0, 0, 0
Flow's timing after the ECO  setup +0.822, hold +0.047 ns     setup +0.822, hold +0.047 ns
Base layers, 10 layers       0 shapes left (187 s)            0 shapes left (187 s)
ECO netlist and patched RTL  equal (105 s)                    equal (112 s)
Release netlist and RTL      equal (115 s)                    equal (69 s)
ECO and release netlist      differ at ``u_regs.u_core.``     differ at
                             ``mbist_start``, frame 1 (3 s)   ``spare_regs_01_flop_a``'s clock,
                                                              frame 1 (5 s)
Sign-off                     13 of 13 checks passed:          13 of 13 checks passed, over
                                                              several runs (below)
                             corners, parasitics, slack
                             (setup +0.837, hold +0.041
                             ns), clocks, electrical,
                             constrained, structure,
                             crossings, routing, antenna,
                             drc, lvs, frozen
============================ ================================ ================================

The stage's sign-off runs were repeated where the machine ran out of
memory with several sign-off runs and the extra DRC rules side by side, and
where the first configuration failed on its frozen exception (below).
Run 33's stage ran once through route, base layers and equivalence, and
its sign-off step was run again alone (``make metal-eco-signoff``), which
passed all 13 checks. Run 34's checks came from several sign-off runs of
the same ECO layout, because three were stopped by the machine's memory:
structure, antenna and crossings passed in each; corners, parasitics,
electrical and slack (setup +0.837, hold +0.041 ns, the design's worst,
not the changed paths') in the first; lvs in the second; frozen in a run
of its own with the committed configuration; clocks, constrained, routing
and drc in the last. Every one of the 13 checks passed. The slack of the changed paths themselves was not
extracted.


Run 35 and the other release bars
---------------------------------

``signoff run signoff/mayenne_crf.toml --release --out build/signoff/release``
on run 32's build, in the same clone at ``09337c3`` (since ``505a1ba`` the
commits add the metal-only ECO stage, its equivalence rules and test
inputs, and run 32's ``runs/signoff.csv``), ended ``SIGNOFF PASS``
with 31 checks passed, the record 27 of 27 within its bars, in 55 minutes
with other runs beside it.

``make drc-extra`` ran the kit's extra DRC rules on run 32's layout and
passed (drc 3 of 3, 84 minutes, the macros checked as black boxes and
density not checked). ``.ci/run`` passed 7 of 7 steps in a clean clone of
``cc9de71`` with an empty home folder, in 12.5 minutes; the later commits
change the documents, ``runs/`` and the metal-only ECO stage, which CI does
not run.

Checks of the stage seen to fail
--------------------------------

* The base-layer XOR on release 1.2's layout against the output of the
  timing ECO run with a setup margin of 0.8 ns, which resized one buffer
  (``rebuffer23506``, ``buf_1`` to ``buf_2``): ``Activ 11``, ``GatPoly 11``,
  ``Cont 28`` shapes left, ``BASE LAYERS FAIL``.
* The equivalence target on run 31's unchanged netlist with the patch of
  the first change: the first job ended ``NOT-EQUIVALENT`` ("the designs
  differ at hit_ready in frame 532"), and the target printed ``METAL ECO
  EQUIVALENCE FAIL``.
* The stage's router session on a change file that renames an instance:
  sign-off's ``frozen`` check read the old name as removed. Neither
  qualification change renames a cell.
* Sign-off's ``frozen`` check fails an exception that matches no change
  ("frozen.except names that match no change: spare_*"). The first
  sign-off of run 33 showed it with ``except = ["spare_*"]`` and the clock
  tree held in the ECO configuration, because that change clocks nothing.
  Run 34's first sign-off, with the same configuration, passed ``frozen``
  with 7 of 7 items, the new sink excepted, before it was stopped for
  memory. By its second and third sign-offs the committed configuration no
  longer held the clock tree, so the exception matched nothing and failed
  again. The stage now holds ports, base layers, pins, pin order and outline
  with no exception, for every change. The clock tree is left out of
  ``frozen``, because a change that clocks a spare flop adds a sink to it;
  sign-off's clock and slack checks judge the tree instead.

Not run: a change that moves a cell, to see the XOR fail on a move alone;
the strict antenna deck of the closing notes on an ECO layout; scan shift of
an ECO netlist, whose new register is on no chain.
