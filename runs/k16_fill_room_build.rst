k15 and k16: the kept room for a cut class-1 PDU, laid out from an empty build folder
=====================================================================================

Both runs hold the RTL of commit 408c2a2: while class 1 has a PDU in fragmentation, class 0
sends a PDU whole only if the last fragment still fits after it (interface, Fill rules). The
room is taken off in the whole-packet fit that the reader registers with each descriptor, so
the reader's head load gained a second subtraction beside the remainder. Each run is ``make
build/bbf/final.gds`` in a clean clone with an empty build folder, followed by ``make
signoff`` on the same build.

k15: congestion beside the link SRAM
------------------------------------

k15 ran at 10 threads from commit d8016ae. Its placement put carrier B's reader beside and below
the link SRAM, where the SRAM's side pins and the north banks' read data meet. The cell area
between x 1400 and 2000 um and y 1400 and 1800 um, about 132,000 um2 free of macros, was 58,273
um2 after the clock stage, against 38,534 um2 in k14. The worst placement path was that reader's
head load (``fill_pointer[0]_reg`` through the prefetch FIFO read and the remainder subtraction,
-2.02 ns, on wires of 0.05 to 0.07 pF). The route stage's first global route kept overflows
after its 50 extra iterations::

    met1            898157        244749           27.25%             3 /  1 / 245
    met2            882393        250970           28.44%             1 /  2 / 224
    met3            840273        193375           23.01%             4 /  0 / 224
    met4            568862         61712           10.85%             1 /  1 / 81
    Total          3189685        750806           23.54%             9 /  4 / 774

575 of the 635 congested tiles lay at the west and east ends of the link SRAM, from its lower
half down to the north banks. The first legalization's incremental route ended congested, and
the incremental route after the first antenna round then ran single-threaded for over 20
minutes. The run was stopped there, in its route stage.

Commit acaf1e8 gives the link SRAM's sides, 100 um out, from the north banks to the SRAM's
top, the channel density (30%) during global placement, like the channel blockages. k14's
cells there stood at about 29% of the free area.

k16: the layout
---------------

k16 ran at 12 threads in a clean clone of commit acaf1e8, beside a CI dry run at 3 threads.

===============================  ===========  ===========  ===========
Stage figure                     k14          k15          k16
===============================  ===========  ===========  ===========
synthesis cells, 9 SRAMs incl.   42,000       41,803       41,803
global placement, iterations     1,531        1,129        990
global placement, congestion     1.1018       1.1155       1.1416
global placement, worst slack    +0.442 ns    +0.751 ns    +0.357 ns
placement, worst slack           -1.435 ns    -2.019 ns    -1.700 ns
cells in the area named above    38,534 um2   58,273 um2   14,904 um2
clock stage, worst slack         +0.005 ns                 +0.008 ns
route stage, first global route  0 overflow   774          0 overflow
route stage, global routes       +0.004 ns                 -0.234 ns
route stage, cell area (um2)     889,693                   863,285
===============================  ===========  ===========  ===========

The route stage's antenna rounds inserted 4,541, 1,462, 404, 103 and 33 diodes, and no
incremental route ended congested. Its repair passes on their own routes did not reach
setup::

    route stage: repair pass 1 ends at -0.054 ns on its own routes
    route stage: repair pass 2 ends at -0.088 ns on its own routes
    route stage: repair pass 3 ends at -0.234 ns on its own routes

The stage ended at -0.234 ns with a TNS of -0.23 ns on global routes, and the detailed route
started from it. It took 1,708 s and ended at 0 router markers, with 167 nets over the antenna
ratio left for the first ECO round. The extraction of the routed design read +0.33 ns worst
setup and +0.03 ns hold.

ECO rounds
----------

The first round read the extraction back with 48 nets on estimates at +0.33 ns worst setup and
+0.03 ns hold, with 15 slew violators at ss before the round. It mended 49 nets (26 load
splits, 1 chain of repeaters, 22 drivers sized up), and its repair pass read +0.330 ns on the
extraction read back. Its antenna rounds found 168, 16 and 4 nets, diodes took them all, and
no antenna buffer was needed; 0 router markers at the end, 1,675 s.

The extraction of round one read +0.32 ns with 0 slew violators, so round one's read-back was
0.01 ns optimistic (k14: 0.07 ns). The second round mended no net, resized one cell, and its
repair pass read +0.3201 ns on the read-back; 0 markers and 0 antenna nets, 427 s. Fill,
netlists and GDS followed (GDS streaming checked 542,397 signal vias between the DEF and the
GDS).

Sign-off
--------

``make signoff BBF_THREADS=12`` on the same build at commit acaf1e8 (nothing rebuilt):
``signoff run signoff/bbf.toml -j 14 --record -D build=build/bbf`` gave::

    SIGNOFF PASS bbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

drc took 2,121 s of the command's run. Figures: setup +0.320 ns at ss (func,
``u_carrier_b.u_core.reader_class_reg`` to ``u_carrier_b.u_core.u_gse_encap.packet_crc[16]_reg``),
hold +0.030 ns at ff (``u_carrier_a.u_core.u_reader.data_store[14][13]_reg`` to the scan input
of ``u_link.pool_q[23][2]_reg``), clock-pin edge 96.7 ps at tt, IR drop 0.75% on VDD and 0.76%
on VSS (estimate), power 184.3 mW at tt on the workload (estimate), 38,559 logic cells, die
7,097,507 um2, 0 DRC markers, LVS clean with the SRAMs as black boxes. The own checks:
scan_shift 16 of 16 chains, xcheck 77 passed, clock_targets (on the sign-off extraction at
ss)::

    mode clock     sinks insertion_ns  target_ns  skew_ns  target_ns earliest_ns  result
    func core_clk  11008        4.398      3.500    0.641      0.600       3.757  MISS
    func dec_clk     934        2.026      3.000    0.114      0.500       1.912  PASS
    func moda_clk    171        1.487      3.000    0.021      0.500       1.466  PASS
    func modb_clk    171        1.783      3.000    0.034      0.500       1.749  PASS
    scan scan_clk  12284        4.660      3.000    0.986      0.500       3.674  MISS
    utilization 47.74% (cells 865961 um2 and macros 2467020 um2 over the core 6982056 um2, plan start 45%)

The core_clk insertion is 0.59 ns below k14's, and its skew misses by 0.04 ns where k14's met;
the clock stage is the same, so both follow the placement. The latest core_clk sinks are the
queue state's head registers (4.40 ns), the earliest the bank write slices (3.76 ns).

``signoff run signoff/bbf.toml --release -j 10 -D build=build/bbf --out
build/bbf/signoff_release`` on the same build, with the recorded ``runs/signoff.csv`` in place,
gave::

    SIGNOFF PASS bbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

(``record``: 37 of 37 items). It ran beside the hand-off targets below.

Hand-off
--------

On the same build: ``make views`` and ``make views-check``, which read the views back (flat
func at slow: setup +0.320 ns, hold +0.346 ns; at fast: setup +4.278 ns, hold +0.030 ns; scan
at slow setup +13.870 ns, hold +0.278 ns; at fast hold +0.030 ns); ``make pin-order
PIN_ORDER_RUN=k16``, which gave the same pin positions as release 1.1; ``make clock-map`` and
``make integration-figures`` on the slow sign-off extraction (bank read half-cycle worst setup
slack 1.295 ns, bank 3 ``dout1[18]``). The layout picture is ``k16_route.png``. 735 cells of
the final database drive no load (719 ``clkload*`` dummy loads and 16 buf_4 on the tied
``scan_out`` ports), counted by an odb script outside make.

Outside make, a copy of the RTL of 408c2a2 with ``NUM_BEAMS`` 24 (the bench of commit
2788664) was built with a copy of the sign-off command's build line and passed all twelve
bench runs at seed 1.

Stage times
-----------

In seconds, at 12 threads beside a CI dry run for the first 30 minutes: global placement 558,
placement 49, clock 274, shift hold 34, route stage 473, detailed route 1,708, first ECO round
1,675, second ECO round 427, fill and GDS about 90; the sign-off command about 2,130 at 14
threads (its drc 2,121) and the own checks about 150.
