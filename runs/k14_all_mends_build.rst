k14: one layout of all the mends, from an empty build folder
=============================================================

Run k14 is ``make BBF_THREADS=10 build/bbf/final.gds`` in a clean clone of commit f39b27e with
an empty build folder, followed by ``make signoff`` on the same build. It holds the four port
mends (RTL at 3a4c76f) and the fill order of commit f39b27e (class 0, then class 1, each queue
resuming its own cut PDU first), on main's flow: the core capped at the die-area limit (commit
34879c7) and the timing-driven pass of global placement after the routability iterations
(commit 839d0d8).

Two flow commits joined the run before the stages that read them:

- commit 9c289d3 (route stage: the repair on global routes repeats until the routes of its
  last pass meet setup), copied into the clone while the clock stage ran, before the route
  stage started;
- commit 61644be (ECO read-back finds a port's net by its bus bit), after the first ECO round
  had stopped on it in its first session (below). ``make`` then ran the scan ECO and the first
  round again from the extraction.

No stage before the route stage reads either file, so k14's database is the one that ``make``
builds from an empty folder at 61644be. The run used 10 threads, beside a CI dry run (3
threads) and bench runs (4 threads).

Global placement, placement and clock stage
-------------------------------------------

===============================  ===========  ===========  ===========
Stage figure                     k11          k13          k14
===============================  ===========  ===========  ===========
core                             769 rows     768 rows     768 rows
synthesis cells, 9 SRAMs incl.  41,976       41,976       42,000
global placement, iterations     1,180        1,385        1,531
global placement, congestion     1.1209       1.1019       1.1018
global placement, worst slack    +0.526 ns    +0.498 ns    +0.442 ns
placement, worst slack           -1.760 ns    -1.709 ns    -1.435 ns
clock stage, worst slack         -0.085 ns    +0.007 ns    +0.005 ns
route stage, global routes       -0.291 ns    -3.397 ns    +0.004 ns
route stage, cell area (um2)     874,859      876,371      889,693
===============================  ===========  ===========  ===========

Route stage
-----------

The cause of k13's loss at this stage, traced on its databases: its last repair on global-route
parasitics ended at +0.002 ns, and the incremental global route that closes the same
legalization then rerouted every net that the repair, its 306 hold buffers and the detailed
placement had touched. That route ended congested (GRT-0115), with nets of the worst path
(``phase[1]_reg`` to ``rd_b_rdata[13]_reg``) laid round the east end of bank 7 at 3 to 6 times
their pin span, and nothing in the stage timed those routes again; its last estimate read
-3.40 ns. Run again on k13's ``groute.odb``, the same legalization took the estimate to -0.82 ns
in 48 s. Commit 9c289d3 therefore repeats it, up to three passes, until the routes of the last
pass meet setup. In k14::

    route stage: repair pass 1 ends at -0.450 ns on its own routes
    route stage: repair pass 2 ends at 0.004 ns on its own routes

No incremental route of k14's route stage ended congested. The antenna rounds of the stage
found 1,743, 305, 95, 25 and 9 nets. The stage took 787 s (k13: 426 s). The stage's last
estimate read +0.004 ns on global routes, hold +0.03 ns.

Detailed route
--------------

1,428 s, of which 21 min 52 s of routing; 0 router markers after the stubborn-tile
iterations, 553,045 vias.

First ECO round
---------------

Its first session stopped in the read-back of the extraction::

    [WARNING STA-0361] net 'scan_in\[9\]' not found.
    Error: eco.tcl, 176 TypeError in method 'estimate_parasitic_net', argument 1 of type 'Net const *'

The scan ECO before it had put a hold buffer on ``scan_in[9]``, so the port's net was among the
nets estimated again, and ``get_nets`` finds a port's net only as ``scan_in[9]``, not with its
brackets escaped as the read-back wrote it. Commit 61644be tries both forms and stops with the
net's name if neither finds it. With it the round read the extraction back with 183 nets on
estimates, at +0.15 ns worst setup and +0.03 ns hold (k13: -2.58 ns).

Its repair passes then read::

    repair pass 1: worst setup slack +0.0554 ns on the extraction read back
    repair pass 2: worst setup slack +0.3088 ns on the extraction read back

with 59 slew violators at ss before the round. Its detailed route ended at 0 markers; the
antenna rounds found 186, 25 and 7 nets, and 5 antenna buffers took the rest (one beside each
of two ``SCD`` pins of ``u_banks.capture_q`` registers and three beside ``SCE`` pins of carrier B
gate copies). The round took 1,643 s.

Second ECO round
----------------

The extraction of round one read +0.24 ns (so round one's read-back of +0.309 ns was 0.07 ns
optimistic) with 0 slew violators; one net was mended (a load split at
``u_banks.g_bank[1].u_bank.u_sram/dout1[27]``). Its repair passes read +0.2697 and +0.3015 ns,
and its last read-back +0.295 ns; one antenna round of 3 nets, 0 markers and 0 antenna nets at
the end, 619 s. Fill, netlists and GDS followed (GDS streaming checked 558,746 signal vias
between the DEF and the GDS).

Sign-off
--------

``make signoff BBF_THREADS=12`` on the same build at commit 61644be (nothing rebuilt):
``signoff run signoff/bbf.toml -j 14 --record -D build=build/bbf`` gave::

    SIGNOFF PASS bbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

drc took 1,866 s of the command's run. Figures: setup +0.311 ns at ss (func,
``u_carrier_a.u_core.u_scheduler.state[2]_reg`` to ``crc_flat[338]_reg``), hold +0.029 ns at ff
(scan), clock-pin edge 112 ps at tt, IR drop 0.87% on VDD and 0.88% on VSS (estimate), power
191.8 mW at tt on the workload (estimate), 38,781 logic cells, die 7,097,507 um2 (k11:
7,115,403), 0 DRC markers, LVS clean with the SRAMs as black boxes. The own checks: scan_shift
16 of 16 chains, xcheck 77 passed, clock_targets (on the sign-off extraction at ss)::

    mode clock     sinks insertion_ns  target_ns  skew_ns  target_ns earliest_ns  result
    func core_clk  10982        4.989      3.500    0.577      0.600       4.412  MISS
    func dec_clk     934        1.958      3.000    0.052      0.500       1.906  PASS
    func moda_clk    171        2.007      3.000    0.154      0.500       1.854  PASS
    func modb_clk    171        1.977      3.000    0.059      0.500       1.919  PASS
    scan scan_clk  12258        5.055      3.000    0.868      0.500       4.186  MISS
    utilization 48.15% (cells 894950 um2 and macros 2467020 um2 over the core 6982056 um2, plan start 45%)

The core_clk skew meets its target for the first time (k11: 1.036 ns); its insertion and both
scan_clk figures miss, as listed in ``signoff/pending``.

``signoff run signoff/bbf.toml --release -j 12 -D build=build/bbf --out
build/bbf/signoff_release`` on the same build, with the recorded ``runs/signoff.csv`` in place,
gave::

    SIGNOFF PASS bbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

(``record``: 37 of 37 items). It ran beside a CI dry run, and its drc took 2,464 s.

Hand-off
--------

On the same build: ``make views`` (about a minute) and ``make views-check``, which read the
views back (flat func at slow: setup +0.311 ns, hold +0.117 ns; at fast: setup +4.385 ns, hold
+0.031 ns; scan at fast hold +0.029 ns); ``make pin-order PIN_ORDER_RUN=k14``, which gave the
same pin positions as k7; ``make clock-map`` and ``make integration-figures`` on the slow
sign-off extraction (bank read half-cycle worst setup slack 1.400 ns). The layout picture is
``k14_route.png``.

Stage times
-----------

In seconds, at 10 threads beside the other runs named above: global placement 521, placement
42, clock 293, shift hold 28, route stage 787, detailed route 1,428, first ECO round 1,643
(its second start), second ECO round 619, fill and GDS about 60; the sign-off command 1,867 at 14 threads (08:17:55 to 08:49:02) and
the own checks about 250.

Number of beams
---------------

Outside make, a copy of the RTL of f39b27e with ``NUM_BEAMS`` 24 (the bench of commit 50561a8
unchanged) was built with the sign-off command's own build and compile lines and passed all
twelve bench runs at seed 1 (``frame_opening``: ready within 56 edges, 591 frames checked).
That run is not scripted in the project.
