k3: release build, one make signoff from an empty build folder
==============================================================

``make signoff`` at commit 63d2a89, 12 threads, in a fresh clone with an empty build folder,
started at 05:29; the GDS stood at 08:07, the sign-off command ended at 09:14 and the own
checks at 09:23 (3 h 54 min in all). Every stage up to the
detailed route gave the same logs as run k1's (compared line by line, times left out); the
ECO is that of commit e16eb00, first run here.

Stage times
-----------

Wall time from the files each stage wrote:

===============================================  ========
Stage                                            Time (s)
===============================================  ========
synthesis                                        88
floorplan and grid                               17
global placement                                 1,220
placement                                        156
clock tree and clock stage                       708
shift-mode hold                                  78
route stage (global route, repair, antennas)     702
detailed route                                   2,421
extraction (ss, ff), shift-mode hold ECO         179
first ECO round, three sessions                  3,077
extraction, shift-mode hold ECO of round two     187
second ECO round                                 501
fill, netlists, GDS                              167
sign-off command (its checks side by side)       3,983
own checks (scan_shift, xcheck, clock_targets)   551
===============================================  ========

The first ECO round split 47 nets, gave nine far clock pins drivers of their own (seven SRAM
pins beside their leaf, ``rd_b_rdata[22]_reg`` at 559 um and
``u_carrier_b.u_side.info_short_q_reg`` at 375 um halfway to theirs), stopped twice on the
same two pins as k1 and k2 (DRT-1231), and ended at 0 markers and 0 antenna nets after antenna
rounds of 147, 20 and 2 nets. Moving the register's clock driver later made
``rd_b_rdata[22]_reg/SCD`` miss scan hold by 0.122 ns at ff on extraction, which the second
round's shift-mode hold ECO mended with one of four hold buffers. The second round repaired
setup to +0.244 ns on estimates; the extraction read +0.018 ns on the same endpoint.

Sign-off
--------

``signoff run signoff/bbf.toml -j 14 --record`` (in ``make signoff``): ``SIGNOFF PASS bbf: 29
passed; not applicable: frozen, rebuilt, levels, faults, record``. ``signoff run
signoff/bbf.toml --release -j 6`` on the same build, run beside it into a folder of its own:
``SIGNOFF PASS bbf: 30 passed; not applicable: frozen, rebuilt, levels, faults``.

==============================  ==============  ==============
Figure (sign-off)               k2              k3
==============================  ==============  ==============
setup, func, ss                 +0.173 ns       +0.018 ns
hold, worst (scan, ff)          +0.014 ns       +0.015 ns
worst clock-pin edge, tt        150.78 ps       112.86 ps
IR drop, VSS                    0.85%           0.85% (estimate)
power                           180.6 mW        180.6 mW (estimate)
DRC markers, kit deck           0               0
==============================  ==============  ==============

The worst setup path (+0.018 ns) runs from ``u_carrier_b.u_core.reader_class_reg`` to
``u_carrier_b.u_core.u_reader.following_length_header[5]_reg``, register to register with no
SRAM, through a chain of ten repeaters at 0.31 to 0.35 ns each.

Own checks
----------

scan_shift passed (16 chains), xcheck passed (77), and clock_targets missed, as listed in
``signoff/pending``:

============  =====  ===============  ======  ==========  ======
Mode, clock   Sinks  Insertion (ns)   Target  Skew (ns)   Target
============  =====  ===============  ======  ==========  ======
func core     10862  5.115            3.500   0.937       0.600
func dec       934   1.920            3.000   0.152       0.500
func moda      168   1.941            3.000   0.091       0.500
func modb      168   2.081            3.000   0.098       0.500
scan scan     12132  5.180            3.000   1.280       0.500
============  =====  ===============  ======  ==========  ======

The latest core sink is ``rd_b_rdata[22]_reg`` (5.115 ns), whose driver now stands halfway to
it, then bank 2's ``clk0`` (5.113 ns). Since the project counts the block as signed off only
when every own script passes as well, the block is not signed off on this target.

Views and documents
-------------------

``make views views-check`` at commit 0ac2a64 (views scripts only changed since 63d2a89) on
this build passed: the LEF and both models read back, every port path meets its budget
through them, and sta on ``bbf.v`` with each corner's SPEF and SDC view read setup and hold
0.018 and 0.189 ns at ss and 4.710 and 0.030 ns at ff in ``func``, 14.999 and 0.376 ns at ss
and 17.259 and 0.015 ns at ff in ``scan``, as sign-off does; ``bbf_physical.v`` linked
(441,370 cells). ``make clock-map``, ``make pin-order PIN_ORDER_RUN=k3`` and ``make
layout-png`` ran on it (``doc/clock_reset_map.rst``, ``doc/pin_order.rst``, the picture
below).

.. image:: k3_route.png

The sustained workload of this sign-off printed the same stop-and-restart figures as in
``runs/b2_stop_restart.rst`` (11 stops and restarts per carrier, ready at most 41 and 42
cycles after the reset release, first BBHEADER word at most 3 cycles after the request, 0 PDUs
lost, 8 PDUs cut at a stop and resumed with their CRC-32 checked), and the gate-level
simulation of the synthesized and final netlists, from three random starts and from all ones,
printed the same figure lines in each of its eight workload runs.
