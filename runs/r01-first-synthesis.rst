Run 01: first synthesis and placement
=====================================

The full RTL was synthesized for the first time at the slow corner with
``set_register_policy keep`` and then placed on the plan's first outline
(2560 x 2144 um bounding box, 4.02 mm2 of L-shaped core).

============================= ============== ==============
Figure                        LANES = 16     LANES = 8
============================= ============== ==============
Standard cells                113,382        109,101
Registers                     18,165         17,991
Cell area with macros (mm2)   3.117          3.062
============================= ============== ==============

The labeler alone held 10,193 registers and about 70,000 cells: 4,608 flops
of link-table roots, its valid and age bits, and seven 512-bit maps (free,
open, touched, two pending maps and two row-buffer valid maps). The plan's
estimate of 32,000 cells for the block is therefore far from what its own
structures need.

LANES was set to 8, because 109,101 cells is nearer the planned 32,000 than
113,382. With 8 lanes a classification takes 18 cycles, and the workload's
clusters outside every ROI average 25 pixels, so the hit rate is kept.

Placement at 86.1% utilization gave a global placement overflow of 0.0999
and a worst slow-corner setup slack of -5.11 ns, TNS -3,486 ns, hold -0.50
ns. The worst paths ran from the parent-table read data through
compare-and-select, about 26 levels, to ``write_loser``, ``write_merge`` and
``write_label``:

.. code-block:: text

   u_labeler.u_pt0.a_rdata -> ... -> u_labeler.write_loser[6]   slack -5.11

Fix: the link-table lookup and the five-result position match moved to the
parent-data stage (commit fa61b0c), and LANES became 8 (commit 4f9796b).
