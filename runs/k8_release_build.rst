k8: release 1.1 from an empty build folder
==========================================

Run k8 is the release build that the plan asks for: one ``make signoff BBF_THREADS=12`` at
commit ad4b5f0 (tag ``v1.1``), in a fresh clone with an empty build folder, started at 03:42.
Beside it, run k9 took the clock stage of main through the ECO rounds and the sign-off command
at 4 threads, so k8 shared the machine for most of its time.

Every stage wrote the same database as the runs that it repeats. ``synth.v``, ``floorplan.odb``,
``global.odb``, ``place.odb``, ``clock.odb``, ``shift_hold.odb``, ``groute.odb`` and
``route.odb`` are byte for byte those of k6 (commit 940ec21), and ``eco2.odb``, ``final.odb``,
``final.def``, ``final.v`` and ``final_physical.v`` those of k7, which had run the ECO rounds of
ad4b5f0 on k6's detailed route. The slow extraction of the detailed route differs from k6's only
in its date line. The ECO rounds printed the same lines as k7's::

    repair pass 3: worst setup slack +0.3089 ns on the extraction read back
    antenna round 1: 152 nets
    antenna round 2: 33 nets
    antenna round 3: 8 nets

So every figure that run k7 recorded is also k8's, and ``runs/signoff.csv`` as the sign-off
command wrote it in k8 is the file that k7 wrote.

Sign-off
--------

``signoff run signoff/bbf.toml -j 14 --record`` (in ``make signoff``): ``SIGNOFF PASS bbf: 29
passed; not applicable: frozen, rebuilt, levels, faults, record``. Own checks: scan_shift
passed (16 chains), xcheck passed (77), and clock_targets missed on core_clk and scan_clk, as
listed in ``signoff/pending``::

    mode clock     sinks insertion_ns  target_ns  skew_ns  target_ns earliest_ns  result
    func core_clk  10862        4.875      3.500    0.971      0.600       3.904  MISS
    func dec_clk     934        1.907      3.000    0.073      0.500       1.834  PASS
    func moda_clk    168        1.941      3.000    0.097      0.500       1.844  PASS
    func modb_clk    168        2.102      3.000    0.116      0.500       1.986  PASS
    scan scan_clk  12132        4.941      3.000    1.342      0.500       3.600  MISS

``signoff run signoff/bbf.toml --release -j 8`` on the same build, into a folder of its own,
started once the first run had written ``runs/signoff.csv``: ``SIGNOFF PASS bbf: 30 passed; not
applicable: frozen, rebuilt, levels, faults``. ``make views`` and ``make views-check`` passed on
k8, and its views are the files that k7's build wrote. ``make pin-order PIN_ORDER_RUN=k8`` and
``make clock-map`` on the sign-off extraction gave the tables of k7, so the pin order, the clock
and reset map and the integration notes, written from k7, stand for k8.

Stage times
-----------

Wall time from the files each stage wrote. k3 and k8 each shared the machine with another run.

===============================================  ========  ========
Stage                                            k3 (s)    k8 (s)
===============================================  ========  ========
synthesis                                        88        44
floorplan and grid                               17        10
global placement                                 1,220     651
placement                                        156       61
clock tree and clock stage                       708       270
shift-mode hold                                  78        30
route stage (global route, repair, antennas)     702       403
detailed route                                   2,421     2,011
extraction (ss, ff), shift-mode hold ECO         179       199
first ECO round                                  3,077     3,126
extraction, shift-mode hold ECO of round two     187       194
second ECO round                                 501       756
fill, netlists, GDS                              167       124
sign-off command (its checks side by side)       3,983     3,350
own checks (scan_shift, xcheck, clock_targets)   551       437
total                                            3 h 54 min  3 h 14 min
===============================================  ========  ========

The first ECO round took as long as k3's, although it ran in one session where k3 needed three:
the antenna rounds (152, 33 and 8 nets, then five buffers) are still most of it.
