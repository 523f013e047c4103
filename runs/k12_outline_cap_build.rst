k12: the core capped at the die-area limit, placement spread over the die
=========================================================================

Run k12 was one ``make signoff BBF_THREADS=12`` at commit 34879c7 from a clean clone and an
empty build folder, to rebuild k11's RTL with the core capped at the specification's die area
(768 rows, 3342.36 x 2088.96 um, a die of 7,097,507 um2). It was stopped in its route stage,
since its placement was unusable.

Floorplan
---------

The floorplan drew the capped core, and ``scripts/check_floorplan.tcl`` on its global placement
met every target::

    ok   utilization at floorplan 45.1%
    ok   core 3342.4 x 2089.0 um, aspect 1.600

The grid stage's count was 45.14% with taps and scan twins (k11: 45.03%, k8: 45.06%).

What went wrong
---------------

Global placement spread the logic over the whole die. Its one timing-driven pass (nets weighted
at 30% overflow) came at iteration 1046, between the routability iterations 10 and 11::

    [INFO GPL-0101]    Iter: 1046, overflow: 0.294, keep resizer changes at: 1, HPWL: 3775707452
    [INFO GPL-0107] Timing-driven: repair_design delta area: 52311.363 um^2 (+5.76%)
    [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.
         1050 |   0.4546 |  3.565667e+07 | +835.41% |  1.20e-09 |
    [INFO GPL-0041] Total routing overflow: 25265.0422
    ...
    [INFO GPL-1005] Routability final weighted congestion: 2.7867
    [INFO GPL-1014] Final placement area: 2651343.87 (+254.30%)

Iteration 11 reverted the cells to a snapshot taken before the pass, whose repair had kept
52,311 um2 of buffers, and the wire length rose ninefold. The placement stage's repair then
found 16,741 slew violations and 5,181 long wires and inserted 20,732 buffers, and its worst
slack read -26.7 ns (k11: 424 slew violations, 906 long wires, -1.76 ns). In k11 the same pass
came at iteration 1106, after the routability iterations had ended, so it was never reverted.

===============================  ===========  ===========
Stage figure                     k11          k12
===============================  ===========  ===========
global placement, worst slack    +0.526 ns    +0.357 ns
placement, cells                 108,228      127,513
placement, cell area             776,312 um2  1,189,055 um2
placement, worst slack           -1.760 ns    -26.675 ns
clock stage, worst slack         -0.085 ns    -15.279 ns
===============================  ===========  ===========

Fix
---

Each routability iteration ends when the overflow falls to 30% and reverts the cells to its
snapshot, so the overflow stays above 20% until the last one is over. Commit 839d0d8 weights
the nets at 20% overflow, so the timing-driven pass follows them. Run k13 builds from it: its
pass came at iteration 1341, overflow 0.195, after the routability iterations had ended, with a
final weighted congestion of 1.10 (k11: 1.12) and global placement slack +0.498 ns.
