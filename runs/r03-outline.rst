Run 03: outline sized to the synthesized cells
==============================================

With the lookup split, the worst path moved to the accumulator's merge,
-5.07 ns, through the 128-bit forward multiplexer and the saturating sums,
with the labeler's group read at -2.57 ns. The block was still placed at 86%
utilization, so every long path carried long, weakly driven wires.

The outline was then derived again from the synthesized cell area (2.13 mm2
before the tree and repair, about 2.45 mm2 after) and the 1.335 mm2 of
SRAMs at 53%: 7.13 mm2 of L-shaped core, a 3200 x 3024 um bounding box with a
1600 x 1512 um notch. Placement on it:

====================== ========= =========
Figure                 2560x2144 3200x3024
====================== ========= =========
Utilization, our check 86.2%     48.6%
Overflow after GPL     0.0999    0.0992
WNS func, ns           -5.07     -3.23
WNS shift, ns          -0.75     -2.79
WHS, ns                -0.59     -0.52
====================== ========= =========

Worst path of each unit on the larger outline, slow corner, before repair:

============== ===============================================  ======
Unit           Endpoint                                         Slack
============== ===============================================  ======
crf_labeler    ``pending[128]``, from ``table_loser``           -3.23
crf_accum      ``write_record[0]``                              -2.28
crf_feature    ``u_column.rest[3]``                             -0.71
crf_out        ``m_axis_tdata[1]``                              -0.48
crf_hit_in     ``last_column[7]``                               -0.43
crf_classifier ``g_lane[0].u_lane.product[16]``                 -0.33
crf_regs       ``u_core.drained_q``                             -0.21
crf_queue      ``in_flight[1]``                                 -0.06
============== ===============================================  ======

The shift-mode figure is the reset wire from ``u_core_reset`` to the BIST
collars, timed against the 8.51 ns bound on reset wires, which has no
buffer tree before the clock-tree stage.

Fix: the accumulator's newest-copy select got a stage of its own, and the
flow now repairs the functional paths after placement (next run).
