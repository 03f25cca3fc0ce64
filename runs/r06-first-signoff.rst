Run 06: first whole sign-off run
================================

``signoff run signoff/mayenne_crf.toml`` ran every check on the routed
database of run 05 in 24 minutes (180 CPU minutes). Every check that the
layout can answer passed except these:

.. code-block:: text

   OPEN  size         fail cells: 1.0277e+05 cells (at most 96000), buffers and ties aside
   OPEN  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew20119/X 318 fF (at most 300)
                      fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[2], scan_in[4], scan_out[0], scan_out[1], scan_out[7]
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught
   OPEN  ir           fail drop/VDD: 2.1743 % (at most 1.6), 26.1 mV at _148089_ (1141.07, 1308.21)
                      fail drop/VSS: 2.1511 % (at most 1.6), 25.8 mV at _148491_ (1110.29, 1197.93)

Slack, clocks, corners, parasitics, gatesim (synthesized and final
netlists, three random starts and all ones), equiv, rtl (122 of 60,012
compare points rest on 20,000 random cycles), structure, crossings,
placement, macros, grid, routing, antenna, power, DRC (main deck; the extra
rules and density were not run) and LVS passed.

============================ ==============
Figure                       Value
============================ ==============
Setup slack, every mode      +0.457 ns
Hold slack, every mode       +0.045 ns
Power, full-load workload    132.97 mW
Die area                     9.677 mm2
Cell area                    2.229 mm2
Signal wire length           9.12 m
============================ ==============

Electrical: repair removes buffers that it finds useless, port buffers too,
and the scan ports were joined to their chains after the ports had been
buffered. The placement repair now puts a buffer at every port that meets
logic (nine added), and repair keeps 10% below each capacitance limit. The
electrical check then passed on the rebuilt layout, 28 of 28 items.

IR drop: the TopMetal1 mesh runs north to south, and the taps sit on three of
its stripes in the south and two in the north-west, so current reaches the
other stripes only through the Metal1 rails. A trial with horizontal Metal5
straps in the cell grid left whole Metal1 rails without a via to TopMetal1
wherever a strap of the other net ran over them (PDN-0178), so it was not
kept. Straps aligned over rails of their own net, or a ring, are the next
trial. The drop stays open at 2.17%.

After these changes the whole run was repeated with ``--record`` (run 07),
which wrote ``runs/signoff.csv``. It ended ``SIGNOFF OPEN``: 26 checks
passed, and mutants, size and IR drop stayed open on the pending list.
Setup slack was +0.579 ns, hold slack +0.070 ns and full-load power 132.21
mW; the drop was 2.1756% on VDD and 2.1512% on VSS.
