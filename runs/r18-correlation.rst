Run 18: flow and sign-off correlation, free-map search, timing-driven placement
================================================================================

The base layout of run 11 missed sign-off's setup by 0.102 ns on the
labeler's free-map loop, where the flow's own timing of the same routed
database read +0.377 ns. Runs 12 to 17 closed only through the ECO stage.
This run correlates the flow with sign-off, changes the free-map search at
its cause, and places timing-driven. The two trial layouts below were built
with ``make final`` into folders of their own (8 threads together), from the
RTL with the new free-map search, and judged by ``signoff run --only slack``
on their base layouts, before any ECO.

Correlation
-----------

The flow and sign-off already read the same cell Liberty, the platform's
copy. The kit's own copy, which synthesis reads, differs from it in 362
delay tables by under 0.01%. The difference was in the wires. Sign-off
extracts with the flow's rules, scales the capacitance by 1.12 at the slow
corner and 0.88 at the fast one, and takes each cut's resistance from the
technology LEF, 20 ohm on Via1 to Via4. The platform's wire values give the
vias 2 ohm and one nominal set for both corners. Compared net by net on run
16's routed base layout, sign-off's typical extraction has 0.96 times the
capacitance of the flow's own and 4.4 times its resistance (median over
19,744 nets).

``flow/layer_rc.tcl`` now sets each corner's layer and wire values with
sign-off's factors and the LEF's cut resistance, for every estimate, the
repairs after placement, the tree and global routing included.
``flow/final_timing.tcl`` times the flow's own extraction at both corners with
the same factors. ``scripts/endpoint_slack.tcl`` and
``scripts/correlation.py`` wrote the tables below: the flow's global-route
estimate and its routed extraction against sign-off, on sign-off's 20 worst
setup endpoints (func, slow) and 10 worst hold endpoints (func, fast), in ns.

Before, on run 16's base layout with the old settings, the flow was 0.41 to
0.57 ns optimistic on setup after routing, and 0.59 to 1.49 ns at global
route.

After, on the timing-driven trial layout, the routed extraction agrees with
sign-off within 0.05 ns on 17 of the 20 setup endpoints and within 0.018 ns
on every hold endpoint. The other three, of ``u_feature.u_row``, read 0.071
to 0.076 ns pessimistic. The flow extracts inside the place-and-route tool
and sign-off in the open timer's session, which are not the same code, and
this remainder was not traced further. The global-route estimate stays up
to 0.6 ns off on some paths, in both directions, against detailed routes
whose layers and lengths it can only foresee. That cause was not traced net
by net either. The routed figures are the ones that correlate.


Before, setup:

===================================== ========= ============= =========== ========= ===========
Endpoint                              Sign-off  Global route  Difference  Routed    Difference 
===================================== ========= ============= =========== ========= ===========
``u_labeler.free_map[461]/D``         -0.102    1.206         +1.308      0.377     +0.479     
``u_labeler.free_map[205]/D``         -0.091    1.237         +1.328      0.401     +0.492     
``u_labeler.free_map[204]/D``         0.041     1.294         +1.254      0.516     +0.476     
``u_labeler.free_map[504]/D``         0.334     1.466         +1.133      0.782     +0.448     
``u_labeler.free_map[141]/D``         0.343     1.828         +1.485      0.814     +0.472     
``u_labeler.free_map[394]/D``         0.363     0.986         +0.622      0.789     +0.426     
``u_labeler.free_map[180]/D``         0.367     1.269         +0.902      0.829     +0.462     
``u_labeler.free_map[146]/D``         0.387     1.565         +1.179      0.797     +0.410     
``u_labeler.free_map[248]/D``         0.399     1.529         +1.130      0.850     +0.451     
``u_labeler.free_map[243]/D``         0.410     1.132         +0.722      0.861     +0.451     
``u_labeler.free_map[499]/D``         0.415     1.131         +0.716      0.866     +0.452     
``u_labeler.free_map[402]/D``         0.426     1.587         +1.160      0.833     +0.406     
``u_labeler.free_map[508]/D``         0.433     1.368         +0.935      0.840     +0.406     
``u_labeler.free_map[138]/D``         0.435     1.023         +0.588      0.855     +0.420     
``u_labeler.g_pending[0].map[61]/D``  0.436     1.488         +1.052      1.000     +0.563     
``u_labeler.free_map[252]/D``         0.474     1.408         +0.934      0.889     +0.414     
``u_labeler.g_pending[0].map[446]/D`` 0.475     1.363         +0.888      1.022     +0.547     
``u_labeler.free_map[397]/D``         0.484     1.931         +1.447      0.925     +0.441     
``u_labeler.g_pending[1].map[446]/D`` 0.492     1.386         +0.894      1.066     +0.574     
``u_labeler.free_map[437]/D``         0.501     1.429         +0.928      0.936     +0.435     
===================================== ========= ============= =========== ========= ===========

Before, hold:

============================================= ========= ============= =========== ========= ===========
Endpoint                                      Sign-off  Global route  Difference  Routed    Difference 
============================================= ========= ============= =========== ========= ===========
``u_labeler.link_current[392]/SCD``           0.059     0.138         +0.079      0.089     +0.029     
``u_classifier.u_wt1.u_macro/A_DIN[38]``      0.064     0.087         +0.023      0.072     +0.008     
``u_classifier.u_wt1.u_macro/A_DIN[32]``      0.068     0.102         +0.033      0.080     +0.012     
``u_labeler.link_current[410]/SCD``           0.070     0.148         +0.078      0.098     +0.029     
``u_accum.recent_newer[103]/SCD``             0.070     0.130         +0.060      0.061     -0.009     
``u_queue.u_cq0.g_256x32.u_macro/B_BIST_WEN`` 0.071     0.149         +0.079      0.083     +0.012     
``u_accum.recent_newer[5]/SCD``               0.071     0.156         +0.085      0.044     -0.027     
``u_accum.recent_newer[9]/SCD``               0.072     0.156         +0.084      0.043     -0.029     
``u_accum.recent_newer[110]/SCD``             0.072     0.113         +0.041      0.054     -0.019     
``u_accum.recent_newer[86]/SCD``              0.073     0.145         +0.072      0.059     -0.014     
============================================= ========= ============= =========== ========= ===========

After, setup:

====================================================== ========= ============= =========== ========= ===========
Endpoint                                               Sign-off  Global route  Difference  Routed    Difference 
====================================================== ========= ============= =========== ========= ===========
``u_accum.u_ac2.a_rdata[19]/D``                        0.655     0.453         -0.202      0.633     -0.021     
``u_accum.u_ac2.a_rdata[16]/D``                        0.672     0.465         -0.208      0.656     -0.016     
``u_mbist.g_collar[6].u_collar.a_dout[19]/D``          0.739     0.520         -0.218      0.707     -0.032     
``u_feature.u_row.rest[29]/D``                         0.755     0.146         -0.609      0.681     -0.074     
``u_feature.u_row.rest[28]/D``                         0.769     0.181         -0.588      0.694     -0.076     
``u_accum.u_ac2.a_rdata[18]/D``                        0.813     0.424         -0.389      0.766     -0.047     
``u_mbist.g_collar[6].u_collar.g_port_b.b_dout[25]/D`` 0.856     0.765         -0.091      0.841     -0.015     
``u_accum.u_ac2.a_rdata[21]/D``                        0.869     0.814         -0.055      0.867     -0.002     
``u_accum.u_ac3.a_rdata[10]/D``                        0.875     1.032         +0.158      0.872     -0.003     
``u_mbist.g_collar[6].u_collar.g_port_b.b_dout[28]/D`` 0.889     0.813         -0.076      0.878     -0.012     
``u_accum.u_ac3.a_rdata[7]/D``                         0.910     0.923         +0.013      0.902     -0.008     
``u_accum.u_ac3.a_rdata[11]/D``                        0.919     1.196         +0.277      0.912     -0.007     
``u_mbist.g_collar[6].u_collar.g_port_b.b_dout[26]/D`` 0.919     0.815         -0.104      0.887     -0.033     
``u_accum.u_ac3.a_rdata[12]/D``                        0.932     1.209         +0.277      0.931     -0.001     
``u_feature.u_row.rest[27]/D``                         0.938     0.329         -0.609      0.867     -0.071     
``u_accum.u_ac3.a_rdata[9]/D``                         0.941     0.972         +0.031      0.932     -0.009     
``u_mbist.g_collar[7].u_collar.a_dout[10]/D``          0.955     1.033         +0.078      0.939     -0.016     
``u_mbist.g_collar[7].u_collar.a_dout[5]/D``           0.956     0.995         +0.039      0.937     -0.019     
``u_mbist.g_collar[6].u_collar.g_port_b.b_dout[27]/D`` 0.960     0.773         -0.186      0.930     -0.029     
``u_mbist.g_collar[7].u_collar.a_dout[0]/D``           0.964     0.902         -0.061      0.945     -0.018     
====================================================== ========= ============= =========== ========= ===========

After, hold:

================================================= ========= ============= =========== ========= ===========
Endpoint                                          Sign-off  Global route  Difference  Routed    Difference 
================================================= ========= ============= =========== ========= ===========
``u_queue.u_cq1.g_256x32.u_macro/A_BIST_ADDR[7]`` 0.026     0.136         +0.110      0.023     -0.003     
``u_queue.u_cq0.g_256x32.u_macro/B_DIN[19]``      0.026     above list    \-          0.042     +0.015     
``u_queue.u_cq0.g_256x32.u_macro/B_DIN[17]``      0.027     above list    \-          0.043     +0.016     
``u_queue.u_cq1.g_256x32.u_macro/B_DIN[31]``      0.027     above list    \-          0.045     +0.018     
``u_queue.u_cq0.g_256x32.u_macro/B_DIN[29]``      0.028     0.161         +0.133      0.040     +0.012     
``u_queue.u_cq0.g_256x32.u_macro/B_DIN[2]``       0.032     above list    \-          0.049     +0.017     
``u_queue.u_cq1.g_256x32.u_macro/A_BIST_ADDR[6]`` 0.032     0.147         +0.115      0.030     -0.002     
``u_queue.u_cq1.g_256x32.u_macro/B_BIST_ADDR[6]`` 0.033     0.139         +0.106      0.031     -0.002     
``u_queue.upper_word[59]/SCD``                    0.035     0.151         +0.117      0.043     +0.009     
``u_queue.u_cq1.g_256x32.u_macro/B_DIN[29]``      0.035     above list    \-          0.051     +0.016     
================================================= ========= ============= =========== ========= ===========

"Above list" marks an endpoint that was not among the flow's 5,000 worst
hold endpoints at global route.

Free-map search
---------------

The loop from ``free_map`` through the first-one search, a 9-bit index and a
512-way decoder back into ``free_map`` was the worst path of every run since
run 10. The RTL now finds the lowest free label as a one-hot mask, by a
prefix OR inside 32-bit groups and over the 16 group summaries
(``crf_labeler_lowest``), and clears it with that mask. The index is encoded
from the mask away from the loop. The behaviour is the same in every cycle.
All 12 bench tests give logs identical to the unchanged RTL's, the workload
figures are unchanged (504 stalls against 508 merges), coverage stays at
99.241% of lines and 98.065% of branches, mutants at 27 of 30 and 16 of 20
with the same survivors, and the netlist is equivalent to the RTL. A one-off
sequential equivalence proof of the old and the new labeler (Yosys,
``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``) proved
36,396 of 36,396 points, and failed with 512 unproven points on a planted
one-bit rotation of the mask. Synthesis holds the loop to 3.5 ns (see
tools/). The loop's synthesized depth fell from 21 to 14 gates, 4.42 to 2.06 ns
with ideal wires. Cells went from 90,601 to 90,977.

Placement
---------

Both trials have the correlated corners and the new RTL; only
``GPL_TIMING_DRIVEN`` differs.

========================== ============ ==============
Sign-off, base layout      not timing   timing-driven
                           driven
========================== ============ ==============
Setup WNS, every mode      +0.171 ns    +0.655 ns
Hold WHS, every mode       +0.044 ns    +0.026 ns
Flow's own setup, routed   +0.172 ns    +0.634 ns
Flow's own hold, routed    +0.048 ns    +0.023 ns
Global-route overflow      0            0
Antenna violations         0            0
========================== ============ ==============

Timing-driven placement is kept. Its worst setup paths are now the
accumulator's SRAM reads (``u_accum.u_ac2.a_rdata``, +0.655 ns), whose
6.93 ns access at the slow corner dominates, and ``u_feature.u_row``
(+0.755 ns). The free-map loop is no longer among the 20 worst.

Fill estimate and skew
----------------------

``make fill-sensitivity`` on the timing-driven trial, with sign-off's
extraction and every wire at capacitance x 1.10 and resistance x 1.30, gave
setup +0.606 ns over every path (from +0.655) and hold +0.017 ns (from
+0.026). The long buses keep +1.495 ns (accumulator to queue) and +1.977 ns
(feature unit to classifier). This is an estimate.

``make clock-skew`` on the same trial measured the register skew of ``clk``
at the slow corner as 0.746 ns (0.519 ns in run 17). The spread comes from
the BIST collars' branch behind ``u_mbist_gate`` (up to 3.194 ns against a
mean of 2.591 ns). Without it every unit stays within 0.321 ns. No worst
path is limited by skew: the SRAM reads gain from their macros' early clock
(0.31 ns ahead of the capturing register), and the worst register path in
``u_feature`` loses 0.267 ns to skew with 0.755 ns of slack left. The tree
hook was therefore left as it is.
