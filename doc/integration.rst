Integration of mayenne-crf
==========================

mayenne-crf is delivered as a hardened block for the data-reduction chip,
which carries four of them. This guide tells you what the hand-off views
contain and what the chip must provide around each instance. The ports,
word formats, registers and resets are given in the interface description
(Interface of mayenne-crf), and the outline, pins and taps in the floorplan
description (Floorplan of mayenne-crf). Figures come from run 13 in the
table of runs.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the routed
database and sign-off's extraction of it, so it runs after a whole sign-off
run (``make signoff`` runs it as one of its steps):

============================== ================================================
File                           Contents
============================== ================================================
``mayenne_crf.gds``            the layout, merged with the SRAM layouts
``mayenne_crf.lef``            the abstract: outline, pins, supply taps and
                               obstructions
``mayenne_crf.v``              the routed netlist, with the scan chains
``mayenne_crf.sdc``            the functional constraints as the routed
                               design resolves them
``mayenne_crf_CORNER.spef``    the extraction at the slow, typical and fast
                               corners
``mayenne_crf_CORNER.lib``     a timing model at each corner
============================== ================================================

The timing models are written one corner to a session, from constraints
without a driving cell, so the fast model carries fast clock-to-output
times.

Outline and abstract
--------------------

The block's bounding box is 3048 x 2880.36 um, and it holds nothing in the
north-east quarter (1524 x 1440.18 um), which the chip's link serializer
takes. The DEF and GDS outlines are L-shaped. The LEF abstract gives the
bounding box as its size and covers the notch with obstructions on the base
layers, Metal2 and TopMetal2, as the abstract writer produces them, so a
placer that reads only the LEF keeps the serializer out of the notch. You
must either take the outline from the DEF or GDS, or remove those
obstructions before the serializer is placed.

Power
-----

The block has one supply, VDD and VSS. Its only supply pins are five
TopMetal1 taps per rail, three on the south edge and two on the north edge
of the north-west quarter, at the centres that the floorplan description
lists. The chip grid on TopMetal2 must land a via stack on each tap. The
block uses no TopMetal2, but its abstract obstructs TopMetal2 over the
notch.

=============================== ======================= ======================
Figure                          Block (run 13)          Share of the limit
=============================== ======================= ======================
Full-load power                 92.08 mW                \-
Idle standard-cell power        2.48 mW (2.69%)         at most 15%
Partial-load power              32.51 mW (35.30%)       at most 40%
Static drop at full load, VDD   0.725% (8.7 mV)         1.6% at full load
Static drop at full load, VSS   0.710% (8.5 mV)         1.6% at full load
=============================== ======================= ======================

The drop was computed with the taps as ideal sources. The drop of the chip
grid up to the taps adds to it, so at 1.25 times full-load power, where the
block's own drop scales to about 0.91%, the chip grid may spend about 1.09%
of the 2% limit on the way to each tap.

Clocks, resets and timing
-------------------------

``clk`` (117.5 MHz) and ``hclk`` (62.5 MHz) are asynchronous to each other.
The block's crossings are bounded inside it by one core period
(``constraints/crossings.tcl``), and the timing models carry no such
exception, so you declare the two clocks asynchronous at the chip level.
Every port is registered next to its pin, and the ports' external delays
below are the budgets the block was closed against:

================ ========= ================================================
Ports            Clock     Input and output delay
================ ========= ================================================
``hit_*``        ``clk``   3.4 ns
``roi_*``        ``clk``   4.3 ns
``m_axis_*``     ``clk``   3.8 ns
``ahb_*``        ``hclk``  8.0 ns
test ports       both      3.4 ns
================ ========= ================================================

The port budgets count from the mean clock arrival at the block's
registers, not from the clock pin. At the slow corner that arrival is
2.506 ns after the ``clk`` pin (2.327 to 2.846 ns over 18,782 registers)
and 0.409 ns after the ``hclk`` pin (``make clock-skew``). The timing models
carry these insertion delays, so a chip-level tree balanced to the models
meets the budgets.

Both resets assert asynchronously and release through a synchronizer of
their own clock inside the block. Hold each reset low for its minimum
length, 8 ``clk`` periods for ``rst_n`` and 4 ``hclk`` periods for
``hresetn``.

Test
----

The block has eight scan chains from ``scan_in[i]`` to ``scan_out[i]``:
chains 0 to 6 in the core domain (2,678 to 2,684 flops) and chain 7 in the
fabric domain (137 flops). With ``test_mode`` high every register takes its
reset from the pins, and ``scan_en`` selects shift. Shift runs at 20 MHz on
both clocks, with both resets held still while shifting. The memory BIST is
started from AHB-Lite (BIST_CONTROL) and needs no test pin.

Fill and density
----------------

The chip's metal fill will add capacitance to the block's wires. With the
capacitance raised by 10% and the resistance by 30% on the two long buses
(the weight fan-out and the path to the east output), both keep positive
slack (+1.256 ns and +1.995 ns, an estimate from ``make fill-sensitivity``).
With the same factors on every wire, the labeler's free-map path would miss
by 0.43 ns. The chip's fill over the north-west quarter, where the labeler
sits, must therefore add less than that, or the block must be timed again
with the chip's fill.

Sign-off runs the kit's main DRC deck on every whole run. The extra rules
ran once, on the routed layout of run 16 (``make drc-extra``, 67 minutes),
and found no violation. The density checks were not run, because the block
carries no metal fill of its own.
