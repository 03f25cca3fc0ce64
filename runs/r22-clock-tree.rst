Run 22: the BIST collars' clock branch and the clock trunk
=============================================================

Run 19 measured the register skew of ``clk`` at the slow corner as
0.749 ns, from the branch behind the BIST clock gate ``u_mbist_gate``. This
run finds why that branch was late, rebuilds it in the tree hook, and then
shortens the tree's common trunk. Every figure below comes from ``make
clock-skew`` on a routed layout with sign-off's extraction, midway between
the early and late arrival. The trials on the release 1.0 netlist were
built from run 21's placement at 4 threads, and trials 2 and 3 on the
release 1.1 netlist with ``make final`` at the pinned 8 threads.

Why the branch was late
-----------------------

The tree builder moved the gate from (1912, 211) um to (1343, 873) um, near
the centroid of its sinks, and hung it 8 cells below the clock port, where
its clock arrived at 1.262 ns against 0.540 ns for the front gate. Below it
the builder drove 948 registers and the 22 SRAM BIST clock pins, which span
2,832 by 2,516 um, through exactly 10 buffer levels, 243 nets and 39,173 um
of wire (half-perimeter), one trunk for all twelve collars. Its own report
put the whole tree within 120 ps, so it underestimated this branch. The
east collars (10 and 11) ended at 3.44 ns by the placement estimate, behind
a ``buf_2`` on an 871 um net and an ``inv_8`` on a 1,439 um net. Routed, the
branch spanned 2.516 to 3.194 ns against a mean register arrival of
2.591 ns, and every other unit stayed within 0.321 ns.

The fix
-------

The hook leaves the builder's tree for the other 17,834 registers as it is.
After the tree it removes the builder's cells below the BIST gate, gives
each branch register to its nearest collar, builds a small tree for each
collar (``buf_8``, at most 8 registers per leaf and 6 loads above), runs a
trunk of ``buf_16`` repeaters every 400 um from the gate to each collar,
pads each trunk to the latest one, and takes the gate's clock from the
ungated net that lands its registers in the middle of the others' range.
The SRAM clock step now also skips nets behind an odd number of inverters,
after one trial hung two BIST clock pins (PT1 and RB1) on inverted nets at
a lead of -4.2 ns.

These trials were judged at the tree and at global route and rejected:

- A copy of the gate per collar before the tree. Each branch became
  compact (estimated skew 0.835 to 0.432 ns), but the builder made all of
  ``clk`` 83 ps later, and ``hclk`` 96 ps later with nothing changed on it.
- Leaving the BIST SRAM pins on the tree. The builder added 0.3 ns of
  latency everywhere.
- One copy of the gate per region (four regions). Latency returned to the
  base, but the accumulators' spread grew to 0.56 ns.

The trunk
---------

On the release 1.1 netlist the same hook gave 0.344 ns of skew, but every
unit arrived later than in run 19, the ungated registers too (2.635 against
2.555 ns), so the mean insertion rose to 2.679 ns. A path from the clock
port to an ungated register showed why. The builder had put the three
drivers below the root, which every register shares, on ``inv_8`` cells
with slews of 0.12 to 0.13 ns, and the first split was reached at 0.602 ns
against 0.398 ns in run 21. The hook now gives each driver between the
clock port and the first net with more than one tree load the strongest
cell of its kind.

Results
-------

============================================  ==========  ==========  ==========  ==========
Slow corner unless noted                      Run 21      Trial 1     Trial 2     Trial 3
                                              (1.0)       (1.0 RTL)   (1.1 RTL)   (1.1 RTL,
                                                                                  trunk)
============================================  ==========  ==========  ==========  ==========
Register skew of ``clk``                      0.749       0.344       0.344       0.371
Range                                         2.449 to    2.430 to    2.545 to    2.406 to
                                              3.198       2.774       2.889       2.777
BIST branch range                             2.515 to    2.472 to    2.625 to    2.477 to
                                              3.198       2.774       2.889       2.777
Mean insertion of ``clk``                     2.593       2.588       2.679       2.553
Mean insertion of ``clk``, fast               1.118       1.117       1.148       1.136
SRAM clock pins over 0.6 ns early, own        20 of 22    16          17          17
registers
SRAM clock pins over 0.6 ns early, mean       14 of 22    12          16          16
register arrival
Setup / hold before the ECO (sign-off's       +0.653 /    +0.863 /    +0.946 /    +0.630 /
extraction, ECO's own timing)                 +0.026      +0.022      +0.052      +0.053
============================================  ==========  ==========  ==========  ==========

Trial 1's "own registers" count of 16 and the run 21 column come from the
same script. Trial 3 is the state of release 1.1,
and run 23 measures it again as a whole run.

Against the targets of this work, trial 3 meets the mean insertion delay
(2.553 against 2.593 ns) and the count against the SRAMs' own registers
(17 against 20). It misses the register skew, 0.371 against 0.35 ns, and
the count against the mean arrival, 16 against 14. Without the BIST branch
the builder's own tree spans 0.354 ns in trial 3, from the register block's
ungated registers and reset synchronizers at 2.406 ns to the accumulators'
read-data registers at 2.760 ns, so the skew target can't be met by the
branch alone. Inside the branch the collars' routed means differ by up to
0.24 ns (collar 2 at 2.490, collar 7 at 2.733 ns), where the placement
estimate had put them within 20 ps, so the long collar trunks are slower
routed than estimated. The 16 SRAM pins counted against the mean are the
front gate's accumulator, parent-table and row-buffer macros, at 0.639 to
0.710 ns; run 21 had the same macros at 0.601 to 0.693 ns. Neither miss was
taken further in this run.
