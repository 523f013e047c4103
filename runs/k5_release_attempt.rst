k5: first release 1.1 build, stopped in the first ECO round
============================================================

``make signoff`` at commit 66f5334, 12 threads, in a fresh clone with an empty build folder,
started at 21:18. It was the first full build of the flow that followed release 1.0: the clock
stage of run c5 (a copy of the carrier gate at every gated leaf, taps by halving), the placement
step of run a1 and the ECO read-back of run e4.

Stage times
-----------

=========================================  ========  ========
Stage                                      k3 (s)    k5 (s)
=========================================  ========  ========
synthesis                                  88        45
floorplan and grid                         17        13
global placement                           1,220     651
placement                                  156       77
clock tree and clock stage                 708       252
shift-mode hold                            78        29
route stage                                702       387
detailed route                             2,421     1,598
extraction (ss, ff), shift-mode hold ECO   179       135
first ECO round, to the stop               3,077     1,990
=========================================  ========  ========

Every stage ran faster than in k3, which shared the machine with other runs; the two are not
a like-for-like comparison of the flows. The placement step moved 574 cells off a grid line and
left one (``a_mc_beam[2]_reg/RESET_B``), as on k3's placement in run a1. The first ECO round's
detailed route made no DRT-1231 stop and needed no second session.

The stop
--------

The first ECO round repaired setup to +0.309 ns on its read-back of the extraction, routed its
changes and ran three antenna rounds (149, 24 and 3 nets). Four nets were still in violation, so
the round went on to place antenna buffers, and the incremental global route refused to start::

    [INFO ANT-0002] Found 4 net violations.
    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 544 EST-0104

The functional session had read the earlier extraction back just before routing (run e4), and
the buffer step had never run after that read-back: k3 ended its antenna rounds at 0 nets. A
short session that read the extraction back and started the incremental global route on k5's
shift-mode database did not show the error, so the step in the routed session that leaves the
state behind was not found. Commit 940ec21 gives the buffer step estimates from placement
first, as it had before the read-back, and sends it to a route session of its own, which reads
no parasitics, should the global route still refuse. The release build was started again from
an empty folder at that commit (run k6).

Checks on the clock stage's netlist
-----------------------------------

While the build ran, its shift-mode database (``shift_hold.odb``, the first with the gate copies)
was copied to a folder of its own as ``final.odb`` and judged by ``signoff run --only`` on the
netlist checks, and by the scan shift simulation. Neither needs the routed layout.

======================================  ======================================================
Check                                   Result
======================================  ======================================================
equiv, structure, crossings             PASS, 6 of 6 items each (equiv with ``scan_en`` = 0)
rtl, gatesim                            PASS, 6 of 6 and 22 of 22 items
``make scan-shift``                     16 passed, 0 failed
======================================  ======================================================

So the 529 gate copies (239 of carrier A's gate, 290 of carrier B's) are proved as enables,
the scan enable reaches each of them, and all sixteen chains shift through them.

Extraction gap of the new structure
-----------------------------------

``scripts/clock_path.tcl`` timed k5's routed database (``route.odb``) on the slow extraction of
the flow (``route_slow.spef``) and, for the same sink, on the placement estimate that the clock
stage uses. The latest extracted core sink is
``u_carrier_b.u_core.u_reader.data_store[15][8]_reg``:

=============================================  ============  ===========  ============
Stage (driver, location in um)                 Estimate      Extraction   Difference
=============================================  ============  ===========  ============
pin, mux2_8 (2,198, 14)                        0.750         0.726        -0.024
trunk 27, clkinv_16 (2,202, 24)                0.308         0.289        -0.019
trunk 23, clkinv_16 (2,284, 498)               0.347         0.218        -0.129
trunk 13, clkinv_16 (2,088, 993)               0.420         0.713        +0.293
trunk 6, clkinv_16 (1,393, 979)                0.447         0.387        -0.060
trunk 2, clkinv_8 (1,341, 1,022)              0.333         0.513        +0.180
tap 11, clkinv_16 (1,341, 1,487)               0.274         0.529        +0.255
wire to the gate copy, copy 243 (1,353, 1,044) 0.354         0.526        +0.172
two balance cells                              0.708         0.708        0.000
leaf 13, clkbuf_16, and its wire               0.269         0.261        -0.008
arrival at the register                        4.210         4.870        +0.660
=============================================  ============  ===========  ============

Each row runs from the output of the driver above to the output of the row's driver, so it
holds the wire into the driver and the driver itself. The clock stage's own
figure on estimates was 4.438 ns (latest sink ``u_carrier_b.u_fifo.storage_q[24][29]_reg``), so
the extraction reads 0.43 ns over the stage's insertion, against 0.34 ns for the release 1.0
structure in run c5.

The gap sits in three places:

================================  ==========  ==============  ===============
Net (driver)                      Pins' box   Estimate (pF)   Extraction (pF)
================================  ==========  ==============  ===============
trunk 23 (clkinv_16)              697 um      0.142           0.163
trunk 2 (clkinv_8)                468 um      0.095           0.246
tap 11 (clkinv_16)                546 um      0.112           0.288
================================  ==========  ==============  ===============

- Trunk 23 (2,284, 498) drives trunk 13 (2,088, 993), and the edge between them runs straight up
  across bank 6 (x = 1,711 to 2,394 um, y = 516 to 933 um). Its capacitance is only 15% over
  the estimate, but the wire delay into trunk 13 is 0.24 ns against 0.09 ns, and the slower
  edge adds 0.14 ns to trunk 13 itself.
- Trunk 2 stands under the south edge of bank 1 (x = 968 to 1,651 um, y = 1,060 to 1,477 um)
  and drives tap 11 above its north edge.
- Tap 11 drives three gate copies, two beside it and copy 243 back under the south edge of bank
  1. The leaves were grouped under taps by halving on distance alone, so one group took leaves
  on both sides of the bank.

Both nets over bank 1 read 2.6 times the estimated wire capacitance, which fits a detour of
about 1.1 mm each round the bank (its east edge is 300 um from x = 1,341 um). The clock stage
draws every edge straight across the macros, both in its estimate and in its repeater spacing,
so the estimate and the stage's balance both miss the wires that the router draws. The wires
were not traced layer by layer in the layout.
