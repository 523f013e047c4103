k13: the capped core with the timing-driven pass after the routability iterations
=================================================================================

Run k13 is ``make signoff BBF_THREADS=12`` in a clean clone of commit 839d0d8 with an empty
build folder: the mended RTL (commit 3a4c76f), the core capped at the die-area limit (commit
34879c7) and the nets weighted for timing at 20% overflow in global placement (commit 839d0d8).

Global placement and placement
------------------------------

The timing-driven pass came after the routability iterations, as intended::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-0101]    Iter: 1341, overflow: 0.195, keep resizer changes at: 1, HPWL: 3531965898
    [INFO GPL-0107] Timing-driven: repair_design delta area: 50542.590 um^2 (+5.39%)
    [INFO GPL-1005] Routability final weighted congestion: 1.1019

===============================  ===========  ===========
Stage figure                     k11          k13
===============================  ===========  ===========
core                             769 rows     768 rows
global placement, worst slack    +0.526 ns    +0.498 ns
placement, slew violations       424          221
placement, long wires            906          807
placement, cells                 108,228      107,803
placement, worst slack           -1.760 ns    -1.709 ns
clock stage, worst slack         -0.085 ns    +0.007 ns
===============================  ===========  ===========

Route stage
-----------

The first global route ended with no overflow in its summary and one cell in its congestion
report (vertical, capacity 0, at (2332.2, 931.5) to (2339.1, 938.4) um, the top edge of bank 6,
on ``scan_enable_chain1_9``). The repair on global-route parasitics then ended its incremental
route congested, and the stage stopped::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
    Error: route.tcl, 68 EST-0005

In k11 no incremental route ended congested. The error comes from the last legalization
(``legalize`` on global-route parasitics): its incremental route ends congested and the
estimate that follows finds no routes. Four trials, each the route stage alone on k13's clock
stage, did not get past it:

- commit 8fedfab routed again in full when the estimate after the stage's last legalization
  failed; the stage stopped before that point, inside the legalization (reverted in 976c342);
- a copy that caught a failed estimate right after ``global_route -end_incremental`` and then
  routed in full stopped at the same call without reaching the catch;
- a copy that switched the estimate to placement parasitics before ``global_route
  -end_incremental`` stopped the same way, and so did one that caught an error of ``global_route
  -end_incremental`` itself.

None of the catches printed its message, so where in the legalization the failing estimate is
made was not found. The next step is to keep the incremental route from ending congested, at
the cell named above, rather than to catch the error.

k13 therefore has no routed database, and no full build of main's flow has reached sign-off.
The congested cell lies on the top edge of bank 6, where the capped core is one row shorter
than k11's; whether the cap, the later timing-driven pass or neither brought that net
there was not traced.
