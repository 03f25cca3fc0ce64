Run 04: timing repair after placement
=====================================

The accumulator's newest-copy select got a stage of its own, and the flow
now repairs the functional paths right after detailed placement
(``flow/place_repair.tcl``: estimated wires, ``scan_en`` and ``test_mode``
held at 0 for the repair only, ``repair_design``, ``repair_timing -setup``,
then legalization and the placement checks). Synthesis gave 112,258 cells,
102,772 without buffers and ties.

The repair removed 10,451 buffers that synthesis had put in, inserted 5,627,
resized 18,303 cells and cut the cell area by 2.3%. From ``make
mode-timing``, slow corner, estimated wires, ideal clocks:

====== ========= ========= ==========
Mode   WNS (ns)  TNS (ns)  WHS (ns)
====== ========= ========= ==========
func   +0.504    0.0       -0.522
shift  +2.022    0.0       -0.522
mbist  +0.504    0.0       -0.522
====== ========= ========= ==========

Utilization over the L-shaped core is 49.0% (2.163 mm2 of cells and 1.335
mm2 of SRAMs over 7.134 mm2). Global placement ended at an overflow of
0.0993. Hold is left to the repair after the clock tree; the worst hold
endpoints are SRAM data inputs, which need about 1 ns at the slow corner.
