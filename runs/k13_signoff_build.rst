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

In k11 no incremental route ended congested. Four trials, each the route stage alone on k13's
clock stage, stopped the same way:

- commit 8fedfab routed again in full when the estimate after the stage's last legalization
  failed (reverted in 976c342);
- a copy that caught a failed estimate right after ``global_route -end_incremental`` and then
  routed in full;
- a copy that switched the estimate to placement parasitics before ``global_route
  -end_incremental``;
- a copy that caught an error of ``global_route -end_incremental`` itself.

None of their catches fired. A fifth trial caught the error around the whole legalization and
printed its stack::

    "utl::error EST 5 "Run global_route before estimating parasitics for global routing.""
        (procedure "estimate_parasitics" line 18)
    "estimate_parasitics $parasitics"
        (procedure "legalize" line 4)

So the failing estimate is the one at the start of the last legalization, after ``global_route
-start_incremental``: the antenna legalization before it had ended its incremental route
congested, and starting the next one left no routes to estimate from. Commit bd03f37 makes the
estimate before the incremental route starts. With it the route stage ran to its end in 426 s:
the repair on global-route parasitics took 87 failing endpoints from -2.444 ns to +0.002 ns and
added 306 hold buffers, and the stage's last estimate read -3.40 ns (TNS -3.53 ns) on global
routes against +0.17 ns on placement estimates (k11: -0.291 ns). The last incremental route
also ended congested, so some nets may be estimated from incomplete routes. Outside the flow, a
full global route of k13's ``groute.odb`` with the stage's layer settings read -1.83 ns, on
``phase[1]_reg`` to ``rd_b_rdata[14]_reg``: the last stage, ``wire15689`` (buf_16), drives
0.756 pF, and its wire takes 1.41 ns to the D pin at 2.69 ns of slew. The gap between that and
the stage's -3.40 ns was not traced.

k13 then went on with ``make -o build/bbf/groute.odb signoff`` at commit bd03f37, from that
route stage (the same file as the fifth trial's), into its detailed route. Its detailed route ended at 0 router markers and 168 antenna nets (k11: 166). The first ECO
round began from the slow extraction at -2.58 ns (k11: +0.07 ns) with 118 slew violators, and
its repair passes read::

    repair pass 1: worst setup slack -0.7021 ns on the extraction read back
    repair pass 2: worst setup slack -0.4226 ns on the extraction read back
    repair pass 3: worst setup slack -0.1584 ns on the extraction read back

where k11's round one read +0.212 and +0.312 ns. The run was stopped in that round's antenna
repair, when the session's work was landed, so k13 has no GDS and no sign-off. The bank read
path of the route stage (above) is the likely worst path at the extraction too; that was not
checked.

The congested cell lies on the top edge of bank 6, where the capped core is one row shorter
than k11's; whether the cap, the later timing-driven pass or neither brought that net there was
not traced.
