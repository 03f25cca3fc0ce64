Runs 43 to 46: release 1.5
=============================

Release 1.5 mends five faults of release 1.4's RTL that bench cases
written from the interface description showed (Design review, B-1 to
B-5), gives the metal-only ECO stage the density check of the release
(B-6, F-23), and lays the block out once more with every change. Run 43
qualified the ECO stage's density step on a rebuild of release 1.4, and
run 44 is release 1.5.

Run 43: density step of the metal-only ECO on release 1.4
---------------------------------------------------------

The machine had been replaced, so release 1.4's layout was rebuilt from
its commit with the 8-thread flow, sign-off's extraction, the timing ECO
(nothing to mend, setup +0.836 ns, hold +0.041 ns) and ``make fill``. Its
database, DEF, GDS, netlist and constraints equal ``signoff/release.sha256``
(``RELEASE SUMS PASS``), so this machine rebuilds release 1.4 byte for
byte. ``make metal-eco`` with ``metal_eco_event_pulse`` then ran on it at
commit ``d995f3a``, with the fill's layout named as source:

=============================== =============================================
Step                            Result
=============================== =============================================
source                          ``RELEASE SUMS PASS``
route                           19 s; 511 fill shapes off, 530 new, 31.31 um
                                of wire, as in run 41
base layers                     ``BASE LAYERS PASS``
density (new)                   ``FILL DENSITY PASS``, every figure as released
equivalence                     pass
sign-off, 13 checks             12 pass; drc open on the seven density rules
                                of the ECO's own tool rows (53 markers), 3,739 s
hand-off, source unchanged      pass
verdict                         ``METAL ECO PASS``, 4,950 s
=============================== =============================================

The density step failed on a copy of the released GDS without its Metal2
fill (Metal2 14.39%, ``FILL DENSITY FAIL``), and the verdict step failed on
copies of the sign-off report with a density marker on a row that is not a
tool row, or on no row. A first try without the source folder named stopped
at the checksum step, because the stage took the unfilled layout; the
stage now takes the filled layout by default.

Run 44: release 1.5
-------------------

``make signoff SIGNOFF_RECORD=1`` in a clean clone beside the locked
folder. The flow stages ran at commit ``5060529``, which holds every RTL
mend, and took 12 minutes at 8 threads; sign-off ran at ``33744fb``, whose
flow inputs are the same. The global route ended without overflow (3
tracks at its last iteration but one, none in the final report), and the
router left no violation. The timing ECO had nothing to mend: setup
+0.865 ns and hold +0.049 ns on sign-off's extraction.

A first sign-off at ``89a134d`` was stopped after its density step failed:

::

  fill_density: Metal2 density 34.85% is outside global 35% to 60%
  fill_density: Metal4 windows 24.99% to 49.18% are outside 25% to 75%
  FILL DENSITY FAIL

The new layout's wiring left Metal2 0.15 points short, where release 1.4
kept 0.04 points (F-23). The fill stage dropped every shape that touched
a keep-out, up to 10 um2 for a 5 x 2 um shape whose corner reached a
clock wire's 1.0 um band. It now cuts such a shape back to its parts
outside the keep-outs (commit ``33744fb``), each a subset of the placed
shape and at least 1 x 1 um, so no spacing and no keep-out changed. The
fill then held 974,967 shapes, 56,638 of them cut back, and ``make
fill-density`` passed:

========== ===================== =====================
Layer      Dropped at keep-outs  Cut back at keep-outs
========== ===================== =====================
Metal2     34.85%, window 27.07  37.09%, window 29.58
Metal3     35.39%, window 25.21  36.39%, window 25.59
Metal4     37.41%, window 24.99  39.04%, window 25.51
========== ===================== =====================

The whole run, 4,252 s on 4 cores, ended ``SIGNOFF OPEN mayenne_crf (not
signed off): 29 passed; open: drc``. The drc check found no marker of the
main deck, and 47 density markers on the tool rows (AFil.g2 7, M1Fil.h to
M5Fil.h 7, 7, 9, 9, 7, TM2.c 1), every one on a window that crosses the
notch. All 19 steps of the sign-off script passed, the new weight reset
check on the routed netlist among them, in 118 minutes.

================================ ================= =================
Figure                           Release 1.4       Release 1.5
                                 (run 37)          (run 44)
================================ ================= =================
Setup, every mode                +0.837 ns         +0.866 ns
Hold, every mode                 +0.041 ns         +0.049 ns
Setup, hold with the fill        +0.799, +0.043    +0.704, +0.074
Full-load power                  66.17 mW          64.25 mW
Idle, partial                    3.21%, 37.90%     3.34%, 39.76%
IR drop VDD, VSS                 0.494%, 0.489%    0.481%, 0.475%
Cells from synthesis             90,824            91,579
Utilization with spares          53.7%             53.9%
Scan flops                       18,933            19,011
Wire capacitance of the fill     +6.58%            +7.21%
Register skew, mean insertion    0.316, 2.594 ns   0.457, 2.613 ns
Density markers (tool rows)      53                47
Mutants                          27/30, 16/20      26/30, 16/20
Coverage, lines and branches     99.2%, 98.1%      99.5%, 98.2%
================================ ================= =================

The workload figures are those of release 1.4 (504 stalls for 508 merges,
18 x 8, 20,743 hits). The bench's new cases failed on release 1.4's RTL
(for example ``BENCH FAIL merges: field of 3-pixel clusters, 3204 stalls
for 2048 merges`` and ``BENCH FAIL event 161 trailer 0000000000000420,
expected 0001000100010021`` in the BIST start sweep) and pass here. The
register skew rose with the queue's registers (latest at 2.950 ns); the
tree was not reworked in this run. The partial-load ratio rose by 1.86
points with the full-load power falling by 1.92 mW and the partial-load
power rising by 0.47 mW, which was not traced unit by unit.

The idle and partial power with the fill were measured after the run with
the activity of its power runs, each in a session of its own
(``FILL_ACTIVITY``, ``FILL_TIMING_DIR``). The fill adds 0.747 mW at full
load, 0.039 mW idle and 0.317 mW at partial load, so the ratios become
3.37% and 39.80% of the filled full load of 64.99 mW.

Run 45: the bench's last cases on release 1.5
---------------------------------------------

Run 44's mutant check left two survivors in code that release 1.5
changed: mutant 1, the label compare of one update FIFO entry stuck at 0,
and mutant 105, one link-table entry written on every merge. Two cases in
the merges run now catch them: a track closed while its last pixel waits
in each of the 16 FIFO entries in turn (the mutant gives count 2 for a
three-pixel track), and U-shape losers read back through the link table
with about 380 labels in use (the mutant gives an 18-pixel cluster that the
model does not have). Each failed on the command's mutant netlist. ``signoff
run --only lock,design,bench,coverage,mutants,gatesim`` on run 44's layout
at commit ``af48379``, whose flow inputs equal run 44's, passed all six:

::

  PASS  bench        16 of 16 items passed, 480 s
  PASS  coverage     3 of 3 items passed, 486 s
  PASS  gatesim      24 of 24 items passed, 659 s
  PASS  mutants      2 of 2 items passed, 1282 s

Mutants 27 of 30 and 17 of 20 (three more proved equivalent), with the
six survivors of release 1.4 under new numbers (9, 22, 25, 93, 107, 112).
Coverage stays at 99.46% of lines and 98.25% of branches, and the workload
figures are unchanged. The merges run takes 55,505 cycles, against 44,863
before.

Run 46: extra DRC rules on release 1.5
--------------------------------------

``make drc-extra`` on run 44's build, at commit ``af48379``: ``PASS  drc``,
3 of 3 items (the GDS holds every wire and cell of the database, and the
kit's main and extra rules found no marker), about 74 minutes on the
filled GDS beside run 45. The target leaves the density rules out, which
the whole run judged, so sign-off notes that nothing fails under the
density rows of ``signoff/pending`` in this run; that is expected of it.
