Run 05: first route
===================

The flow now runs past placement to a routed database and a merged GDS
(``make final``, then ``make final-picture``). The placed database is the
one of run 04, unchanged. The new hooks are ``flow/cts_prepare.tcl``,
``flow/cts_repair.tcl``, ``flow/route_layers.tcl`` and
``flow/route_antennas.tcl``, with their settings in ``flow/config.mk``.
A change to one of these hooks reruns the flow from its own stage.

Clock tree
----------

The tree is built with clusters of 8 and a skew bound of 0.2 ns, for the
registers alone. The 44 SRAM clock pins are taken off their clock nets
before the tree and put back after it, each SRAM through a buffer beside
its pins, on the tree net that clocks it nearest 0.45 ns ahead of the
registers below the same unit gate. The flow's constraints are then read
again with propagated clocks, and setup and hold are repaired with a hold
margin of 0.1 ns.

=========== ======= ========== ========= ================= =============
Clock       Sinks   Buffers    Levels    Insertion (ns)    Skew (ps)
=========== ======= ========== ========= ================= =============
``clk``     18,777  2,861      12 to 15  2.478 to 2.558    79.9
``hclk``    137     22         3         0.490 to 0.494    3.3
=========== ======= ========== ========= ================= =============

The timer puts the ``clk`` registers 332 ps apart once the derates are
counted (CTS-0928). The unit gates sit high in the tree, with their clock
pins 0.7 to 2.0 ns ahead of the registers that they feed::

    Clock gate: u_front_gate.u_gate.u_gate  CLK at 0.974 ns, 12687 registers at 2.680 ns mean
    Clock gate: u_mbist_gate.u_gate.u_gate  CLK at 0.771 ns,   948 registers at 2.810 ns mean
    Clock gate: u_out_gate.u_gate.u_gate    CLK at 1.963 ns,   150 registers at 2.657 ns mean

Of the 44 SRAM clock pins, 34 lead their registers by 0.31 to 0.50 ns.
The functional clocks of PT0, RB0, CQ0 and CQ1 lead by only 0.14 to 0.19
ns and those of AC1 by 0.29 ns, because none of the twelve tree nets tried
near each of them switches early enough.

The first repair after the tree stopped at -1.53 ns, on the path from
``test_mode`` through the reset bypass to 18,000 reset pins, after 6,257
buffers. The test controls are free in the flow's constraints so that the
shift paths get hold repair, but every mode holds them constant, so their
own setup is never signed off. The repair hook therefore times them for
hold alone. The queue SRAMs had also been hung on the unit gate's own
output, whose weak driver then delayed the 412 queue registers by 0.75 ns,
so the gate output is now left out of the choice. The repair then removed
1,713 buffers, inserted 1,403 and 599 hold buffers.

Global route
------------

With the floorplan's layer derates (0.65 on Metal2, 0.5 on Metal3, 0.15
above), global routing ended over capacity by 4,195 tracks (3,366 on
Metal2, 690 on Metal4), mostly in the labeler logic near the notch corner.
The routing stages now use 0.4, 0.3 and 0.05 (``flow/route_layers.tcl``).

================================ ============ ==========
Figure                           Before       After
================================ ============ ==========
Overflow, tracks (gcell edges)   4195 (2739)  29 (26)
Overflow after repairs           3947 (2771)  7 (7)
Tightest gcell                   105%         105%
Antenna violations found         149          98
================================ ============ ==========

The tracks left over lie between CQ0 and CQ1 (x 705 to 806 um, y 763 to
814 um), where the accumulator's merge nets run up between the pin edges of
the queue SRAMs, with two single gcells in the labeler and one at the west
edge. The router reports free tracks on every one of them, and neither
more rounds of global routing nor a region adjustment over the gap removed
them. The repair at global route added 831 buffers for 4 slew violations
and 198 hold buffers.

Detailed route and finish
-------------------------

Detailed routing took 74 s and ended with no violations (1,402 after the
first iteration). It found 367 antenna violations of its own, cured them
with 377 jumpers and 7 diodes, and ``check_antennas`` then found none.
270,479 fill cells were placed. Decap cells are left out because they
break rule M1.b.

Slack in ns, func mode with the test controls held, from one session per
corner:

============================= ======== ======== ========
Stage                         WNS      TNS      WHS
============================= ======== ======== ========
After the tree, slow          +0.900   0.0      +0.154
Global route, slow            +0.622   0.0      +0.197
Routed, slow                  +0.906   0.0      +0.112
Routed, fast                  +2.572   0.0      +0.032
============================= ======== ======== ========

The routed figures use the flow's own extraction. The worst setup ends
after routing are the read registers of a BIST collar
(``u_mbist.g_collar[5]``, ``a_dout``). The worst hold ends are the
accumulator SRAM inputs (``B_DIN``) at the slow corner and the cluster
output ports at the fast one.

=================== ========
Stage               Wall (s)
=================== ========
Floorplan           5
Placement           24
Clock tree, repair  64
Global route        10
Detailed route      74
Report, extraction  10
GDS merge           20
=================== ========

Not checked
-----------

Sign-off was not run on this database, so the slack above is the flow's
and not the sign-off extraction's. KLayout DRC, LVS and metal density fill
were not run. The global route still ends 7 tracks over capacity, and ten
SRAM clock pins are clocked less than 0.3 ns early. The ``scan_en`` tree
has 24 levels for 18,921 loads, which is legal at a fanout of 8 but far
deeper than it needs to be. The repairs still report nets ahead of reset
pins that switching neighbours could flip (RSZ-9971).

Next: widen the gap between CQ0 and CQ1 or lead the merge nets round the
queue row, give the labeler and queue SRAMs an earlier tap, and run
sign-off's slack and electrical checks on the routed DEF.
