Run 13: make signoff on a new build machine, SRAM clock leads
=============================================================

``make signoff`` ran at commit 8871518 from an empty build folder on a
newly installed build machine with the same tool versions, in 46 minutes
on seven cores (``THREADS`` 8, as in run 12). The flow from synthesis to GDS
took three minutes, sign-off's whole run 28. Before the run reached its
clock measurement step, ``scripts/clock_skew.tcl`` gained the measurement of each SRAM clock pin
against its own launch and capture registers (committed as 10bea30). Every
other input was run 12's.

The run repeated run 12 exactly. The ECO found the same two endpoints and
upsized the same cell, and the whole sign-off run ended with the same
figures, which its ``record`` check compared with ``runs/signoff.csv``:

.. code-block:: text

   eco: func   setup at slow worst  -0.103 ns,     2 endpoints under 0.020 ns
   PASS  slack        60 of 60 items passed, 544 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS mayenne_crf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: 11 passed, 0 failed

==================================== ============== ==============
Figure                               Run 12         Run 13
==================================== ============== ==============
Setup slack, every mode              +0.041 ns      +0.041 ns
Hold slack, every mode               +0.059 ns      +0.059 ns
Full-load power                      92.08 mW       92.08 mW
Idle cells, partial load             2.69%, 35.30%  2.69%, 35.30%
Mutants, all and control             27 and 16      27 and 16
==================================== ============== ==============

SRAM clock leads
----------------

Run 11 measured the SRAM clock pins against the mean arrival of every core
register and found 16 of the 22 functional pins more than 0.6 ns early at
the slow corner. The plan's window counts from the registers that exchange
data with each port, so the measurement now takes those: the launch
registers of the port's inputs and the capture registers of its outputs.
Against them, the lead is still beyond the window for most pins, while the
tree step, which estimates wires from the placement, had put every pin
inside it:

.. code-block:: text

   SRAM clock lead: u_accum.u_ac0.g_512x32.u_macro   A_CLK  0.424 ns ahead of its registers
     (tree step, registers below the same gate, placement estimate)
   u_accum.u_ac0.g_512x32.u_macro/A_CLK  slow  1.780  384 reg  0.660   64 reg  0.914   1.240   0.856
   u_accum.u_ac0.g_512x32.u_macro/A_CLK  fast  0.788  384 reg  0.303   64 reg  0.391   5.766   0.326
     (routed and extracted: arrival, launch lead, capture lead, read setup, input hold)
   17 functional SRAM clock pins more than 0.6 ns early at the slow corner

Once routed and extracted, the register branches come out up to 0.5 ns
later against the SRAM pins than the placement estimate made them, because
the SRAM's single buffer gains little wire delay. The leads were kept as built. The worst hold into a macro
input is 0.064 ns at the fast corner (WT1), where the leads are 0.08 to 0.44
ns, and the worst SRAM read path keeps 1.09 ns of setup slack at the slow
corner, so a smaller lead would only cost hold margin.

The added measurement was seen to fail on a copy of the routed DEF with
RB0's port A inputs disconnected (``clock_skew: FAIL``).
