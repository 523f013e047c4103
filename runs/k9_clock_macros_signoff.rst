k9: the clock stage of run c6 through the ECO rounds and sign-off
=================================================================

Main after ``v1.1`` holds the clock stage of trial c6a, which keeps tap groups and trunk edges
off the macros (``runs/c6_clock_macros.rst``). c6a had been taken only to the slow extraction of
its detailed route, with global-route setup at -0.655 ns against -0.242 for the release
structure, so whether the ECO rounds close it was open. Run k9 took c6a's files (synthesis to
the slow extraction of the detailed route, made on k6's placement at 3 threads) into a fresh
clone of main at 207a9af, whose clock stage is c6a's to the byte, marked them current with
``make -t`` and ran ``make signoff BBF_THREADS=4`` from the fast extraction on, beside the
release build k8. It is not a build from an empty folder.

Results
-------

Both ECO rounds closed setup. The first round repaired to +0.216 ns on its read-back of the
extraction, its antenna rounds took 167, 18 and 7 nets and six nets then got antenna buffers,
and the second round read +0.219 ns. Each round ran in one session and ended at 0 router
markers and 0 antenna nets.

``signoff run signoff/bbf.toml -j 14 --record``: ``SIGNOFF PASS bbf: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record``. Own checks: scan_shift passed (16 chains), xcheck
passed (77), and clock_targets missed::

    mode clock     sinks insertion_ns  target_ns  skew_ns  target_ns earliest_ns  result
    func core_clk  10862        4.814      3.500    0.670      0.600       4.144  MISS
    func dec_clk     934        1.894      3.000    0.077      0.500       1.817  PASS
    func moda_clk    168        1.938      3.000    0.094      0.500       1.844  PASS
    func modb_clk    168        2.100      3.000    0.113      0.500       1.987  PASS
    scan scan_clk  12132        4.880      3.000    1.123      0.500       3.757  MISS

=========================================  ==================  ==================
Figure (sign-off extraction, ss)           k8 (v1.1)           k9 (c6a)
=========================================  ==================  ==================
core_clk: insertion / skew (ns)            4.875 / 0.971       4.814 / 0.670
dec_clk                                    1.907 / 0.073       1.894 / 0.077
moda_clk                                   1.941 / 0.097       1.938 / 0.094
modb_clk                                   2.102 / 0.116       2.100 / 0.113
scan_clk, scan                             4.941 / 1.342       4.880 / 1.123
setup, worst (ss)                          +0.083 ns           +0.113 ns
hold, worst                                +0.031 ns           +0.031 ns
second ECO round's read-back               +0.061 ns           +0.219 ns
cell area, sign-off count                  791,906 um2         792,930 um2
power (estimate)                           187.2 mW            188.6 mW
antenna rounds, round one                  152, 33, 8 nets     167, 18, 7 nets
antenna buffers                            5                   6
=========================================  ==================  ==================

The earliest core sinks moved later (4.14 ns against 3.90), so core_clk skew fell by 0.30 ns,
while the latest sink gained only 0.06 ns. The latest extracted core path is the one that c6's
record gives, now at 4.814 ns::

    4.814  u_carrier_b.u_core.u_reader.index_store[14][0]_reg/CLK
    4.508  clock_balance_1_52014706/A ... clkbuf_leaf_74 (1282, 1499)
    3.171  u_carrier_b.u_core_gate.u_gate_copy_233/GCLK (1285, 1491)
    2.871  tap_16/Y (1287, 1488)
    2.678  trunk_6/Y (1484, 1553)
    0.726  u_core_clock_mux.u_mux/X (2198, 14)

Five trunk stages take 1.95 ns from the mux to the tap, and two balance cells add 1.34 ns to a
leaf that the estimate had placed early. The insertion is set by the latest leaf on the
estimate, not by this one. On k7's clock stage that leaf sits behind tap 6 at (667, 1496),
which drives gate copies 460 um south of it at (718, 1039), after a trunk that climbs to y =
1545 and comes back down. 27 leaves of carrier B's gated tree, with no balance cells, lie
between 4.14 and 4.30 ns there.

.. image:: k9_route.png

What failed or went unchecked
-----------------------------

- The ECO's read-back was 0.104 ns optimistic at the end of round two on the worst path,
  ``u_carrier_b.u_core.committed_reg`` to ``u_reader.following_length_header[5]_reg`` (+0.218
  against +0.113 ns at sign-off), where k6 and k7 read within 22 ps. Nearly all of it is on two
  stages, ``wire12175`` (buf_16) and the nand3b_4 that it drives. The round's repair put a
  buf_2 in place of the other load of ``net12157``, the 1 mm net of ``wire12175``, so its pins
  no longer matched the first round's extraction and the round estimated it at 111 fF of load
  against 157 fF at sign-off (its wire read 138 fF in the first round's extraction and 147 fF
  after the second). The read-back keeps the extraction only for nets whose pins are unchanged
  or swapped on the same cells, so a rewired net on a detour is still read light. Not fixed.
- One antenna buffer (a buf_16) went on a clock net, ahead of ``rd_b_rdata[23]_reg/CLK``, since
  the ECO's antenna step does not tell clock pins from data pins. Sign-off's clock checks passed
  with it, and clock_targets counts it.
- ``make views``, ``--release`` and the integration figures were not run on k9.
