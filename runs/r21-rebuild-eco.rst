Run 21: release 1.0 rebuilt, the ECO read, the netlist repeated
==================================================================

Run 21 is ``make signoff`` at commit ``5b2d33b`` on a replaced build
machine, from an empty build folder, with the locked limits beside the
checkout. It took 62 minutes and ended ``SIGNOFF PASS`` with 31 checks
passed, and all 13 of the project's own steps passed. Every figure equals
run 19's: setup +0.648 ns, hold +0.077 ns, 90,965 cells, 92.845 mW, IR drop
0.732% on VDD, register skew 0.749 ns. The ECO stage again added 382 cells
and resized, moved or reconnected 231. This record reads that ECO, shows why
it was so large, and covers the netlist that two syntheses gave.

What the ECO changed
--------------------

The base layout met hold everywhere, and five endpoints were under the
ECO's 0.03 ns margin at the fast corner, the same five in every mode:

.. code-block:: text

   eco: func   hold  at fast worst   0.026 ns,     5 endpoints under 0.030 ns
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0132] Resized 8 instances.
   [INFO RSZ-0032] Inserted 382 hold buffers.

Each added cell was traced forward to the register or macro pins that it
feeds, and each of the five endpoints back through its fan-in. The five got
three cells each:

================================================  ======  ===========================================
Endpoint                                          Slack   Cells added in its fan-in
================================================  ======  ===========================================
``u_queue.u_cq1`` macro ``A_BIST_ADDR[7]``        0.026   ``hold58567``, ``hold58659``,
                                                          ``hold58874`` (``buf_1``)
``u_queue.u_cq0`` macro ``B_DIN[19]``             0.027   ``hold58525`` (``dlygate4sd1_1``),
                                                          ``hold58645``, ``hold58838`` (``buf_1``)
``u_queue.u_cq0`` macro ``B_DIN[17]``             0.027   ``hold58526`` (``dlygate4sd1_1``),
                                                          ``hold58648``, ``hold58837`` (``buf_1``)
``u_queue.u_cq1`` macro ``B_DIN[31]``             0.028   ``hold58527`` (``dlygate4sd1_1``),
                                                          ``hold58583``, ``hold58709`` (``buf_1``)
``u_queue.u_cq0`` macro ``B_DIN[29]``             0.028   ``hold58528`` (``dlygate4sd1_1``),
                                                          ``hold58646``, ``hold58834`` (``buf_1``)
================================================  ======  ===========================================

The other 367 cells and the 8 resized buffers sit in front of 243 endpoints
that already met the margin: scan inputs of the queue's upper word (39), the
queue macros' other data inputs (32), the weight macro ``WT1``'s data inputs
(15), and scan inputs across the labeler, accumulator, front end and BIST
collars. The router's hold repair pads endpoints that meet the margin
narrowly unless it is told to keep to the endpoints under it, and the worst
hold slack after the ECO, 0.083 ns, shows that padding.

The ECO now passes the repair the tool option that keeps it to the
endpoints under the margin (``tools/README.rst``, ECO), reroutes only the
nets that an edit changed, and writes ``eco_endpoints.rpt``, which lists
each endpoint under a margin with its misses and the cells edited in its
fan-in. It fails when an edited cell lies outside the fan-in of every such
endpoint. On run 21's base layout and extraction it gave:

.. code-block:: text

   eco: 6 cells added, 3 resized, moved or reconnected, 0 removed, wires taken off 0 more nets
   eco: u_queue.u_cq1.g_256x32.u_macro/A_BIST_ADDR[7]                3 cells edited in its fan-in
   eco: u_queue.u_cq0.g_256x32.u_macro/B_DIN[19]                     2 cells edited in its fan-in
   eco: u_queue.u_cq0.g_256x32.u_macro/B_DIN[17]                     2 cells edited in its fan-in
   eco: u_queue.u_cq1.g_256x32.u_macro/B_DIN[31]                     3 cells edited in its fan-in
   eco: u_queue.u_cq0.g_256x32.u_macro/B_DIN[29]                     2 cells edited in its fan-in
   eco: 9 cells edited, 0 of them outside the fan-in of every endpoint under the margins
   eco: func   hold  at fast worst   0.032 ns,     0 endpoints under 0.030 ns
   eco: PASS

Each endpoint got one ``buf_1`` (``B_DIN[31]`` two), and the three
reconnected cells are the two queue macros and one existing buffer whose
load moved behind a new one. The same script without the option failed as
it should:

.. code-block:: text

   eco: FAIL (593 edited cells lie outside the fan-in of every endpoint under the margins, such as _074194_)

The mended layout of this trial was not judged by sign-off, because the
release 1.1 netlist replaced it.

The netlist from two syntheses
------------------------------

The two cell counts of release 1.0, 90,977 and 90,965, came from one
synthesis log: the first is the synthesis tool's own estimate line, which
counts the 12 macros with the standard cells, and the second is the
project's count of standard cells alone. Three syntheses of ``5b2d33b``
from empty build folders gave the same netlist text (MD5
``3aaa9b7626716936b690a2aa57b2bd76``), so the old netlist did repeat on this
machine at the pinned thread count.

The synthesis warning on the result buffer's reads past entry 5 was still a
real hazard, so the arrays were sized to eight slots with the two unused
slots tied to zero, and assertions were added on the indices. Against the
unchanged testbench of ``5b2d33b`` the new RTL gave:

========================  ====================  ====================
Figure                    Release 1.0 RTL       New RTL
========================  ====================  ====================
Bench runs                16 of 16              16 of 16, all twelve
                                                logs identical
Coverage                  99.241% / 98.065%     99.241% / 98.065%
Mutants                   27 of 30, 16 of 20    27 of 30, 16 of 20,
                                                same seven survivors
Equivalence               proven                proven
Synthesis warnings        5 reads past the end  none
Standard cells            90,965                91,001
========================  ====================  ====================

Four syntheses of the new RTL from empty build folders, two before and two
after the assertions were added, gave one netlist text (MD5
``57c2e6f7731e07a9aa9d9866de2fc1ae``). A copy of the RTL in which the read
index wraps after 7 made the assertion fail in sign-off's bench run and in
the simulator's four-state run:

.. code-block:: text

   %Error: crf_classifier_order.sv:114: Assertion failed in tb_mayenne_crf.dut.u_classifier.u_order: crf_classifier_order: read index 6 past the last entry
   BENCH FAIL order buffer read_index 6 (test directed, cycle 1352)

The bench clock
---------------

The testbench had no time precision of its own. Sign-off's simulator
builds with a 1 ps precision, so sign-off's bench, netlist simulation and
power runs of release 1.0 already ran ``clk`` at 8.51 ns (sign-off's clock
line read ``clk 8.510000``, and the workload window of 10,083 to
192,483 ns is the same before and after). Only the project's own
four-state runs (``make sim``, ``make mbist-fault``) ran at 8.0 ns. The
bench now sets its precision to 1 ps and measures both clocks on every run:

.. code-block:: text

   BENCH FAIL clk period 8.0000 ns at 12.001 ns, constraint 8.5100 ns (test idle, cycle 1)

That line came from a run with ``+period_ns=8.0``, and a copy with the old
precision failed the same way in the four-state simulator. Release 1.0's
note that its power was taken at 8.0 ns was therefore wrong for sign-off's
figures, and release 1.1's whole run measures them again.
