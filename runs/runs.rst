Runs
====

Each row is one run of the flow from a clean build folder. Slack figures are
slow-corner setup (WNS, TNS) and hold (WHS) in ns, from placed databases with
estimated wires and ideal clocks; overflow is the global placement overflow.
No run has reached routing yet, so DRC counts are not available.

===  =========================  =========  =======  =======  ======  ========  =====  =================
Run  Change                     Stage      WNS      TNS      WHS     Overflow  DRC    Cells / area
===  =========================  =========  =======  =======  ======  ========  =====  =================
01   first synthesis, 16 lanes  placement  -5.11    -3486    -0.50   0.0999    n/a    113,382 / 86.1%
02   lookup stage, 8 lanes      placement  -3.58    n/r      -0.54   0.0999    n/a    110,750 / 86.2%
03   split lookup, new outline  placement  -3.23    n/r      -0.52   0.0992    n/a    111,737 / 48.6%
04   accumulator stage, repair  placement  +0.504   0.0      -0.52   0.0993    n/a    112,258 / 49.0%
===  =========================  =========  =======  =======  ======  ========  =====  =================

``n/r``: not recorded. Area is utilization over the L-shaped core by
``scripts/check_floorplan.py``. Records: r01-first-synthesis.rst,
r02-lookup-stage.rst, r03-outline.rst, r04-placement-repair.rst.
