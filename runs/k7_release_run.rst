k7: release 1.1 build
=====================

Release 1.1 came from two builds. Run k6 was one ``make signoff`` at commit 940ec21, 12 threads,
in a fresh clone with an empty build folder, started at 23:01 after run k5 had stopped in its
first ECO round. Its sign-off failed on one item, the capacitance of one cell that both ECO
rounds had split. Commit ad4b5f0 changes only ``flow/bbf/eco.tcl``, so run k7 took k6's files up
to the extraction of the detailed route into a fresh clone of ad4b5f0 (``make -t`` marked them
current) and ran ``make signoff`` there from the ECO rounds on. The stages that k7 took from k6
read no file that differs between the two commits, and k5 and k6, two clean builds of those
stages at 66f5334 and 940ec21, wrote the same stage reports and a slow extraction of the
detailed route that differs only in its date line, so a clean build of ad4b5f0 would have
reached the ECO with the same database. It is still not one ``make
signoff`` from an empty folder at one commit.

Stage times
-----------

Wall time from the files each stage wrote. k3 shared the machine with other runs for much of
its time, so the gain is only partly the flow's. k7's ECO rounds ran beside k6's sign-off, and
k6 to the detailed route beside two clock trials of 3 threads (run c6).

===============================================  ========  ========  ========
Stage                                            k3 (s)    k6 (s)    k7 (s)
===============================================  ========  ========  ========
synthesis                                        88        34
floorplan and grid                               17        9
global placement                                 1,220     534
placement                                        156       62
clock tree and clock stage                       708       266
shift-mode hold                                  78        29
route stage (global route, repair, antennas)     702       328
detailed route                                   2,421     1,508
extraction (ss, ff), shift-mode hold ECO         179       135       76 (k6's extraction)
first ECO round                                  3,077     2,043     2,425
extraction, shift-mode hold ECO of round two     187       106       183
second ECO round                                 501       461       694
fill, netlists, GDS                              167       82        111
sign-off command (its checks side by side)       3,983     2,490     2,850
own checks (scan_shift, xcheck, clock_targets)   551       418       344
===============================================  ========  ========  ========

Each ECO round ran in one session: no detailed route stopped on a pin without an access point
(DRT-1231), where k1 to k3 stopped twice in the first round. The first round's antenna rounds
took 149, 24 and 3 nets in k6 and 152, 33 and 8 in k7, and the nets still in violation after
them got buffers (seven in k6, five in k7). k3 needed no buffers.

Run k6
------

The first ECO round repaired setup to +0.309 ns on its read-back of the extraction and the
second to +0.140 ns. Sign-off read +0.139 ns, so the second round's figure was the sign-off's
within a picosecond (finding 3; k3's second round read +0.244 ns against +0.018).

``signoff run signoff/bbf.toml -j 14 --record``: ``SIGNOFF FAIL bbf (not signed off): 28
passed; failed: electrical``, with one pin in each mode at ss::

    fail capacitance/func/ss_100C_1v60: 1 pins over; worst _55830_/Y 94.25 fF (at most 93.39)

``_55830_`` is a nand2_1. The first round found it 4% under its limit and moved five of its ten
loads to a buffer beside it, the second found it over (98.0 fF) and moved three more, and each
time the driver kept the wire to its nearer loads. Commit ad4b5f0 sizes such a driver up as
well. In k7 the first round made it a nand2_2 and sized up 26 other split drivers in the same way.
The own checks of k6 passed scan_shift (16 chains) and xcheck (77), and clock_targets missed as
listed.

Sign-off
--------

``signoff run signoff/bbf.toml -j 14 --record`` (in ``make signoff``): ``SIGNOFF PASS bbf: 29
passed; not applicable: frozen, rebuilt, levels, faults, record``. ``signoff run
signoff/bbf.toml --release -j 11`` on the same build, into a folder of its own, started once the
first run had written ``runs/signoff.csv``: ``SIGNOFF PASS bbf: 30 passed; not applicable: frozen,
rebuilt, levels, faults``.

The second ECO round read setup +0.061 ns on its read-back, and sign-off +0.083 ns. Own checks:
scan_shift passed (16 chains), xcheck passed (77), and clock_targets missed, as listed in
``signoff/pending``.

``make views`` and ``make views-check`` passed on this build (the figures are in the
integration notes), and ``make clock-map``, ``make pin-order PIN_ORDER_RUN=k7``, ``make
integration-figures`` and ``make layout-png`` ran on it. ``scripts/integration_figures.tcl``
was first seen to stop with an error and exit code 1 when given no extraction (on k5's
clock-stage database).

.. image:: k7_route.png

Before and after
----------------

Insertion and skew are ``scripts/clock_targets.tcl`` on the sign-off extraction at ss with the
SDC derates, SRAM clock pins counted. The other figures are the sign-off command's.

=========================================  =======================  =======================
Figure                                     k3 (v1.0)                k7 (v1.1)
=========================================  =======================  =======================
core_clk, func: insertion / skew (ns)      5.115 / 0.937            4.875 / 0.971
dec_clk, func                              1.920 / 0.152            1.907 / 0.073
moda_clk, func                             1.941 / 0.091            1.941 / 0.097
modb_clk, func                             2.081 / 0.098            2.102 / 0.116
scan_clk, scan                             5.180 / 1.280            4.941 / 1.342
setup, worst (ss)                          +0.018 ns                +0.083 ns
hold, worst (ff)                           +0.015 ns                +0.031 ns
clock-pin edge, worst (tt)                 112.86 ps                109.57 ps
clock cells                                not counted              3,797, of them 529 gate
                                                                    copies and 1,253 leaves
balance cells on leaf inputs               1,497                    1,840
cell area, sign-off count                  774,778 um2              791,906 um2
utilization, routed                        47.49%                   47.74%
power (estimate)                           180.6 mW                 187.2 mW
IR drop, VSS (estimate)                    0.85%                    0.88%
ECO rounds                                 2; round 1 in three      2; one session each;
                                           sessions (two            antenna rounds 152, 33
                                           DRT-1231 stops);         and 8 nets, then 5
                                           antenna rounds 147, 20   buffers
                                           and 2 nets
time, clean checkout to own checks         3 h 54 min               k6 to its GDS 1 h 33 min;
                                                                    k7 from the ECO 1 h 51 min
=========================================  =======================  =======================

The clock cells are the drivers of clock nets in k7's final database (muxes, gate copies,
trunk and tap inverters, leaves and balance cells). k3's count of balance cells is the one its
clock and reset map gives, and its other clock cells were not counted.

The new structure moved every core and scan insertion about 0.24 ns earlier, but not the skew:
the earliest core sinks moved by more (3.90 ns against 4.18 in k3), and the latest sink is now a
register of carrier B's gated tree, ``u_carrier_b.u_core.u_reader.data_store[15][8]_reg``
behind tap 11 and gate copy 243, the sink whose wires round bank 1 the clock stage did not see
(run k5). Both trees still miss by 1.4 ns and 1.9 ns
of insertion.

Findings of the issue
---------------------

- Finding 1 (structure): the clock stage of run c5 is in the release. core_clk 4.875 / 0.971
  ns and scan_clk 4.941 / 1.342 ns on the sign-off extraction, against 5.115 / 0.937 and 5.180
  / 1.280 in k3. The target is still missed and stays in ``signoff/pending``; the budget per
  segment is in the specification (Timing budgets).
- Finding 2 (extraction gap): on the release structure the gap is 0.66 ns on the latest core
  path (run k5), from tap groups across bank 1 and trunk edges across banks 1 and 6. The clock
  stage of run c6 keeps both off the macros and cut it to 0.18 ns on the same placement, with
  core_clk skew 0.657 ns against 0.961 at the route stage. It is on main after the tag and has
  not been through the ECO rounds.
- Finding 3 (ECO estimate): the second round's read-back was the sign-off's within 1 ps in k6
  (+0.140 against +0.139 ns) and within 22 ps in k7 (+0.061 against +0.083 ns).
- Finding 4 (DRT-1231): no stop in either round of k6 or k7, each round one session.
- Finding 5 (antenna rounds): not fixed; three rounds remain in the first ECO round (152, 33
  and 8 nets in k7), and their leftover nets now take antenna buffers, which also uncovered the
  EST-0104 stop of run k5.
- Finding 6 (integration notes): every section of ``doc/integration.rst`` now gives run k7's
  figures; the port register arrivals and the half-cycle bank slack come from
  ``make integration-figures``.
