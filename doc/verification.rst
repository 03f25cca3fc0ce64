Verification of mayenne-crf
===========================

The design is checked against a reference model of the interface
description. The self-checking testbench (``tb/tb_mayenne_crf.sv``) drives
the ports only, predicts every output beat, trailer and register read with
the model (``model/crf_model_pkg.sv``), and stops at the first difference.
It was written from the interface description, not from the RTL. Every
figure below comes from run 13 in the table of runs, unless another run is
named.

Testbench runs
--------------

The sign-off command runs the bench once for each entry below, on the RTL in
Verilator, and again on the synthesized and the routed netlist from three
random start states and from all ones. You run one of them in the four-state
simulator with ``make sim TEST=name``, on the RTL or with
``SIM_NETLIST=file`` on a netlist.

============== ============================================================
Run            What it checks
============== ============================================================
workload       20,743 hits at full rate with dense clusters and every
               out-of-ROI cluster scored; stalls against merges and the
               classifier interval, and the activity for power
partial        the same traffic at 25% hit occupancy, for the power ratio
idle           clocks running with no hits and every SRAM deselected
random         100 events of random hits, ROIs (17 to 20 in some events) and
               output back-pressure, with two weight sets
directed       the design review's cases: row ends under the tail buffer,
               interleaved tracks, empty events, combs, teeth and U shapes,
               tiled blocks, columns 0 and 511, saturated clusters, ROI edge
               rows and the link-table cases
merges         more than 2,000 label merges in one event
small          small clusters outside every ROI, which back-pressure the hit
               link as specified
core_reset     the core reset alone in mid-traffic, during a waiting access,
               at its minimum length, and an access in the first cycle after
fabric_reset   the fabric reset alone, the configuration replay and an
               access in the first cycle after
both_resets    both resets together, at twelve offsets against one access
               crossing to the core
regs           every register, read-only and write-only bits, ERROR responses
               and the counters against the model
mbist          memory BIST of all 12 macros, a start during traffic (ERROR),
               links held during the test, a core reset in mid-test, and
               traffic after each reset and weight reload
============== ============================================================

A run fails when a control output is unknown after reset, so the four-state
runs also show that every control output is driven. ``+test=regs`` runs in
four states on the routed netlist in every ``make signoff``.

Coverage
--------

All runs together cover 99.2% of the RTL's lines (1,432 of 1,443) and 98.1%
of its branches (655 of 668), against a bar of 90% for each. Nothing is
excluded. What is not reached:

================================ =============================================
Place                            Why no run reaches it
================================ =============================================
``crf_mbist_collar`` fail flag   Every macro model is fault-free in these
                                 runs, so no BIST read differs from its
                                 expected value. The fault-injection bench
                                 below sets it, but sign-off's coverage counts
                                 only the main bench.
``crf_regs_ahb`` waiting access  A core reset that falls exactly while an
ended by the core reset          access waits for its slot.
``crf_regs_core`` request not    A request that the core sees only after it
seen                             has been dropped.
Labeler, ROI store and feature   The idle arm of a stage whose valid bit is
divider else arms                never low in the cycle that the branch
                                 tests.
================================ =============================================

Mutants
-------

The sign-off command draws 30 mutants over the whole RTL and 20 more in the
control logic, and counts one as caught when a bench run fails or hangs.
The bench catches 27 of the 30 and 16 of the 20, against bars of 26 and 14.
The survivors below stand as listed misses, numbered as in run 19's draw. The reasons come from reading the
RTL, not from a proof.

=== ===================================================== =====================================================
#   Mutant                                                Why it survives
=== ===================================================== =====================================================
9   ``crf_out``: ``!is_marker`` stuck at 1 in ``forward`` A marker enters the classifier's order buffer with
                                                          its low-momentum bit cleared, and the ROI store
                                                          clears ``in_roi`` for markers, so ``forward`` keeps
                                                          its value. The proof needs the classifier's state
                                                          and does not finish. FORWARD_COUNT is compared
                                                          with the model after the directed, merges, small
                                                          and random runs.
22  ``crf_sram_2p``: PT0 ``A_BIST_WEN`` stuck at 1        The extra writes carry the value that the read
                                                          expects, so a fault-free memory hides them.
24  ``crf_unit_gate``: the BIST gate's enable flop never  The flop loads ``wake`` on every edge of the
    reset                                                 running clock, and ``wake`` is low in reset, so
                                                          the first edge of the minimum reset clears it.
93  ``crf_mbist_collar``: RB0 port A never selected       Port B still tests every word, and a fault-free
                                                          memory passes either way.
106 ``crf_mbist_collar``: WT0 read enable taken on        The reads are lost, so the test checks nothing, and
    writes                                                a fault-free memory passes.
111 ``crf_accum``: ``busy`` stuck at 0                    The accumulator's writes in flight end within a
                                                          few cycles of the last hit. A BIST start or a
                                                          STATUS read crosses from the fabric in more cycles
                                                          than that. No run starts the BIST or reads STATUS
                                                          within those cycles; the refused start of the
                                                          mbist run comes 200 cycles into an open event.
112 ``crf_mbist``: address bit 1 inverted in RUN          The March test then walks the words in another
                                                          order, which a fault-free memory passes.
=== ===================================================== =====================================================

Five of the seven survivors, and the uncovered fail flag, need a memory
fault to show. The main bench can't inject one, because it drives only the
ports, so these mutants stay survivors in sign-off's count. The
fault-injection bench below catches a planted fault of the same effect as
mutants 93 and 106. Mutants 22 and 112 would need a fault that a write
masks or that depends on the address order, which it does not inject.

Memory BIST against faulty memories
-----------------------------------

A second bench (``tb/mbist_fault/tb_mbist_fault.sv``) shows that the BIST
finds faulty memories. It forces one read-data bit of one macro port to a
stuck value, on every read or only on the reads of one word, starts the
test over AHB-Lite with the links idle, and expects DONE with the fail flag
of that macro alone in BIST_RESULT. It also counts the BIST reads of the
faulted port or word against March C-'s five reads per word, so a port that
is never read can't pass on unknown data. It reaches inside the design,
which the sign-off bench may not do, so ``make mbist-fault`` runs it in the
four-state simulator, and every ``make signoff`` runs it on the RTL and on
the routed netlist.

======================= ===================================================
Design                  Cases
======================= ===================================================
RTL                     every port of every macro once (22), half of them
                        on one word only, and a fault-free case
routed netlist          every macro once (12) and a fault-free case, with
                        ``NETLIST=file``
======================= ===================================================

On the routed netlist of run 16 all 13 cases passed in 57 s, and on the RTL
all 23 in 5 s. A stuck bit on port A of RB0, for example, gave
``BIST_RESULT 00010001`` (DONE and the RB0 flag) after 2,560 BIST reads of
that port. The bench injects stuck-at faults on the read data only, not
coupling, transition or address decoder faults in the array.

Planted faults
--------------

Every whole sign-off run plants the faults below in a copy of the project
and its build, and fails unless each is caught. The patches and the script
that damages the layout files are in ``tests/cases``.

======================= ============================================ ==============================
Fault                   Planted                                      Caught by
======================= ============================================ ==============================
column wrap             a hit at column 511 takes column 0 of the    ``+test=directed``
                        row above as its right-hand neighbour
reset during an access  an access waiting for the core is not ended  ``+test=core_reset``
                        with ERROR when the core reset asserts
turned macro            AC0 turned from MX to R0 in the routed DEF   ``check_floorplan.py``
cut scan link           one scan flop's scan input tied low in the   ``make scan-shift``
                        routed netlist
BIST port A untested    the BIST sends RB0 the port-B commands in    ``make mbist-fault``
                        both passes
BIST reads of WT0 lost  WT0's BIST read enable passes only with its  ``make mbist-fault``
                        write enable
======================= ============================================ ==============================

The directed run holds a second column-511 case, in which six later hits
push column 0 out of the tail buffer, so that the hit at column 511 below it
reads column 0 from the row buffer macro. The original case, with every hit
in the tail, does not reach the macro's neighbour read. The label's valid
bits already stop a wrapped read there, so the macro's enable at column 511
only saves power, and a fault that drops that enable alone changes no
output.

Other checks
------------

=============================== ==============================================
Check                           Result, and what it leaves out
=============================== ==============================================
Equivalence, RTL to synthesis   proved in CI on the placed netlist; sign-off
and to the routed netlist       proves every output, register and macro input
                                of the routed netlist equal to the synthesized
                                one, with ``scan_en`` and ``test_mode`` at 0
RTL to synthesized netlist in   every output and 18,782 of 18,923 registers
sign-off                        proved; 141 compare points of the
                                accumulator's moment merge rest on 64 random
                                runs of 20,000 cycles, not on a proof
Scan shift                      ``make scan-shift``: a pattern through each of
                                the eight chains of the routed netlist, every
                                bit out in order (18,919 flops)
Clock-domain crossings          every crossing listed with its scheme; the
                                structure is checked, the data's stability is
                                left to the bench
=============================== ==============================================
