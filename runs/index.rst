Runs
====

One line per run that decided something. Timing is at ss_100C_1v60 with
5% derates, placement parasitics and ideal clocks until a run says
otherwise. Overflow and DRC count stay empty until a run routes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - s1
     - d972b23
     - synthesis
     -
     -
     -
     -
     -
     - 482,617 (12 beams)
     - s1_first_synthesis.rst
   * - p0
     - d972b23
     - global placement, stopped
     -
     -
     -
     -
     -
     -
     - p0_placement_stall.rst
   * - p1
     - 3294071
     - detailed placement
     - -4.75
     - -1,814
     - +0.15
     -
     -
     - 675,291
     - p1_first_placement.rst
   * - p2
     - c5b939a
     - detailed placement
     - -0.19
     - -1.32
     - +0.15
     -
     -
     - 677,172
     - p2_carrier_timing.rst
   * - b1
     - 7aaf95f
     - bench and mutants
     -
     -
     -
     -
     -
     -
     - b1_bench_mutants.rst
   * - c1
     - a1b92a7
     - CI, detailed placement
     - -0.19
     -
     -
     -
     -
     -
     - c1_ci_dry_run.rst
   * - t1
     - c5b939a
     - clock tree trial
     - -0.31
     - -2.02
     - -1.21
     -
     -
     - 771,210
     - t1_clock_tree_trial.rst
   * - v1
     - 7b563ee
     - own simulations
     -
     -
     -
     -
     -
     -
     - v1_own_checks.rst
   * - v2
     - 5c128d3
     - bench, coverage and mutants
     -
     -
     -
     -
     -
     -
     - v2_coverage.rst
   * - c2
     - 143191e
     - clock trees
     - +0.002
     -
     -
     -
     -
     - 737,834
     - c2_clock_tree.rst
   * - f1
     - 7eafeca
     - GDS and sign-off
     - -1.90
     - see record
     - -0.15 (ff)
     - 0
     - 0 router markers
     - 768,073
     - f1_first_full_run.rst
   * - s2
     - f613836
     - synthesis trials, rtl check
     -
     -
     -
     -
     -
     -
     - s2_register_names.rst
   * - c3
     - f613836
     - clock stage trials
     - +0.028
     -
     - +0.013
     -
     -
     -
     - c3_clock_distribution.rst
   * - f2
     - 29dae08
     - GDS, sign-off cut short
     - -1.90
     - see record
     - -1.39 (ss)
     - 0
     - 0 router markers
     -
     - f2_second_full_run.rst
   * - f4
     - b593ae9
     - GDS and sign-off
     - -1.165
     - -4.07
     - -0.049 (scan, ff)
     - 0
     - 0 router markers, 1 npc.2
     - 738,560
     - f4_third_full_run.rst
   * - e1
     - 5485ea3
     - ECO round 1 on f4, GDS and sign-off
     - -0.966
     - -1.80
     - +0.03
     - 0
     - 0 router markers, 0 DRC markers
     - 739,791
     - e_eco_rounds.rst
   * - e2
     - 4e5c6e4
     - ECO round 2 on e1, GDS and sign-off
     - -0.140
     - -0.14
     - +0.03
     - 0
     - 0 router markers, 0 DRC markers
     - 741,541
     - e_eco_rounds.rst
   * - e3
     - c79b490
     - ECO round 3 on e2, GDS and sign-off
     - +0.120
     - 0
     - +0.031 (ff)
     - 0
     - 0 router markers, 0 DRC markers
     - 742,562
     - e_eco_rounds.rst
   * - e4
     - edd5ba0
     - ECO round 4 on e3, no fill or sign-off (OpenSTA at ss on the flow's extraction)
     - +0.26
     - 0
     -
     - 0
     - 0 router markers
     -
     - e_eco_rounds.rst
   * - e5
     - edd5ba0
     - ECO round 5 on e4, GDS and sign-off
     - +0.264
     - 0
     - +0.031 (ff)
     - 0
     - 0 router markers, 0 DRC markers
     - 743,235
     - e_eco_rounds.rst
   * - e6
     - e614b87
     - ECO round 6 on e5, GDS and sign-off (SIGNOFF PASS)
     - +0.304
     - 0
     - +0.031 (ff)
     - 0
     - 0 router markers, 0 DRC markers
     - 743,299
     - e_eco_rounds.rst
   * - r1
     - ba3923a
     - wire estimates fitted to e6's extraction (no flow run)
     - +0.070 (placement estimate on e6; +0.303 extracted)
     -
     -
     -
     -
     -
     - r1_wire_estimates.rst
   * - c4
     - 9eb062a, 64fccd5
     - clock stage trials on f4's placement
     - -3.73 (attempt 4, placement)
     -
     -
     -
     -
     -
     - c4_clock_attempts.rst
   * - b2
     - 5a9bef2
     - bench: stop and restart, mutants, coverage
     -
     -
     -
     -
     -
     -
     - b2_stop_restart.rst
   * - g1
     - c53dabb, route stage of 1e151ba and ff9871d
     - make signoff from a clean checkout, stopped in the route stage
     - -0.755 (clock stage)
     -
     -
     - 110 (global route)
     -
     - 803,782 (shift-mode hold)
     - g1_first_clean_run.rst
   * - g2
     - 4870258, detailed route of 8c4bc9a
     - make signoff from a clean checkout, stopped in the first ECO round
     - -7.73 (extracted, before the ECO)
     - -315.93
     - -0.25
     -
     - about 14,025 (ECO detailed route, not converged)
     -
     - g2_second_clean_run.rst
   * - g3
     - 8c4bc9a (rebuild to global route); trial t2 of b4e7afd with a routability-driven global placement
     - global route: the nets behind g2's -7.73 ns, and the fix
     - -8.60 (g3) and -1.67, then -0.19 with the repair on global routes (t2, global-route estimates)
     - -356.72 and -16.96, then -0.21
     - -0.89 and -0.11, then +0.03
     - 62 (g3), 0 (t2)
     -
     -
     - g3_route_detours.rst
   * - h1
     - ae64b43
     - make signoff from a clean checkout, stopped after the first ECO round
     - -0.18 (extracted, before the ECO)
     - -0.33
     - +0.03
     - 0
     - 4,063 (first ECO round, not converged)
     - 848,994 (after the first ECO round)
     - h1_third_clean_run.rst
   * - t4
     - 3d4cc59 (ECO scripts only, on h1's ``eco_scan.odb``, 3 threads)
     - first ECO round with each stopped detailed route in a session of its own
     -
     -
     -
     -
     - 0 after two stops (stopped at the third antenna round)
     -
     - k1_fourth_clean_run.rst
   * - k1
     - 6ac31f4 to the detailed route, a42e92f from the ECO
     - make signoff from a clean checkout: SIGNOFF FAIL on slack, clocks and electrical
     - -0.120 (sign-off)
     - -0.165
     - met
     - 0
     - 0
     - 849,151
     - k1_fourth_clean_run.rst
   * - k2
     - 367693e from the ECO, on k1's route stage
     - make signoff: SIGNOFF FAIL on one clock-pin edge (150.78 ps at tt against 150)
     - +0.173 (sign-off)
     - 0
     - +0.014
     - 0
     - 0
     - 848,953
     - k2_fifth_clean_run.rst
   * - k3
     - 63d2a89, from an empty build folder
     - make signoff and --release: SIGNOFF PASS (29 and 30 checks); clock_targets missed
       (listed)
     - +0.018 (sign-off)
     - 0
     - +0.015
     - 0
     - 0
     - 774,778
     - k3_release_run.rst
   * - c5
     - on main after v1.0
     - clock stage trials on k4's placement; k4 is v1.0's flow rebuilt to its second ECO round
     - +0.024 (ck22's structure at the clock stage, placement)
     -
     -
     -
     -
     - 842,658 (clock stage)
     - c5_clock_structure.rst
   * - a1
     - trials on k3's and k4's databases; placement step on main
     - pin access and antenna checks, placement to the route stage with the placement step
     - -0.02 (global route, after the placement step)
     -
     -
     -
     -
     -
     - a1_pin_access_antennas.rst
   * - e4
     - trials of the ECO on k3's second round; eco.tcl on main
     - second ECO round routed and extracted (trials e4a, e4b)
     - +0.072 (extraction of e4b)
     -
     -
     -
     - 0
     -
     - e4_eco_estimate.rst
   * - k5
     - 66f5334, from an empty build folder
     - first ECO round, stopped at its antenna buffers (EST-0104); fixed in 940ec21
     - +0.309 (ECO read-back, before the stop)
     -
     -
     - 0 (route stage)
     - 0 (detailed route)
     - 861,409 (routed, before the ECO)
     - k5_release_attempt.rst
   * - k6
     - 940ec21, from an empty build folder
     - make signoff: SIGNOFF FAIL on one capacitance pin (electrical), 28 passed; own checks as
       listed
     - +0.139 (sign-off)
     -
     - +0.030
     - 0
     - 0
     - 791,783
     - k7_release_run.rst
   * - k7
     - ad4b5f0, ECO rounds on k6's detailed route
     - make signoff: SIGNOFF PASS (29 checks); --release SIGNOFF PASS (30); clock_targets missed
       (listed); tag v1.1
     - +0.083 (sign-off)
     -
     - +0.031
     - 0
     - 0
     - 791,906
     - k7_release_run.rst
   * - c6
     - trials on k6's placement; c6a's clock stage on main after v1.1
     - c6a and c6b to the route extraction
     - -0.655 (c6a, global route)
     -
     -
     - 0
     - 0
     - 862,677 (c6a, global route)
     - c6_clock_macros.rst
   * - k8
     - ad4b5f0 (v1.1), from an empty build folder
     - make signoff: SIGNOFF PASS (29 checks); --release SIGNOFF PASS (30); clock_targets missed
       (listed); the databases of k6 to the detailed route and of k7 after it, byte for byte
     - +0.083 (sign-off)
     -
     - +0.031
     - 0
     - 0
     - 791,906
     - k8_release_build.rst
   * - k9
     - 207a9af, ECO rounds on c6a's detailed route
     - make signoff: SIGNOFF PASS (29 checks); clock_targets missed (core_clk 4.814 / 0.670 ns,
       scan_clk 4.880 / 1.123 ns)
     - +0.113 (sign-off)
     -
     - +0.031
     - 0
     - 0
     - 792,930
     - k9_clock_macros_signoff.rst
   * - k10
     - 032033d, from an empty build folder
     - first ECO round, cut off when its machine was shut down; no database kept
     - -0.291 (global route)
     - -0.36
     -
     - 0
     - 0
     -
     - k11_port_faults_build.rst
   * - k11
     - 67b522c, from an empty build folder
     - make signoff: SIGNOFF FAIL on goals alone (die 7,115,403 um2, limit 7.1e6); 28 checks
       passed; clock_targets missed (core_clk 5.017 / 1.036 ns, scan_clk 5.095 / 1.408 ns)
     - +0.351 (sign-off)
     -
     - +0.030
     - 0
     - 0
     - 805,224
     - k11_port_faults_build.rst
   * - k12
     - 34879c7, from an empty build folder
     - clock stage, stopped: global placement spread the cells over the die when a routability
       iteration reverted a timing-driven repair
     - -15.279 (clock stage)
     -
     -
     -
     -
     - 1,315,829 (clock stage)
     - k12_outline_cap_build.rst
   * - k13
     - 839d0d8, from an empty build folder; from the route stage at bd03f37
     - route stage stopped on EST-0005 after an incremental global route ended congested; five
       trials of the route stage, the fifth (bd03f37) ran to its end; detailed route 0 markers,
       extraction -2.58, first ECO round's repair -0.158 on the read-back; stopped at landing in
       that round's antenna repair
     - -3.40 (global route)
     - -3.53
     -
     - 1 cell
     -
     - 876,371 (global route)
     - k13_signoff_build.rst
   * - k14
     - f39b27e, from an empty build folder; route stage at 9c289d3, ECO rounds at 61644be
     - signed off: SIGNOFF PASS, 29 checks, die 7,097,507 um2; route stage two repair passes
       (-0.450, then +0.004 on global routes), detailed route 0 markers, extraction +0.15, ECO
       rounds to +0.295 on the read-back; clock_targets misses core_clk insertion and both
       scan_clk figures
     - +0.311 (sign-off, ss)
     - 0.00
     - +0.029 (ff, scan)
     - 0
     - 0
     - 820,720 (sign-off count)
     - k14_all_mends_build.rst
   * - k15
     - d8016ae (RTL 408c2a2), from an empty build folder
     - stopped in the route stage: its first global route kept 774 overflows beside the link
       SRAM, where carrier B's reader was placed; the incremental route after the first antenna
       round ran single-threaded for over 20 minutes
     - -2.02 (placement)
     - -12.89
     -
     - 774
     -
     - 768,311 (placement)
     - k16_fill_room_build.rst
   * - k16
     - acaf1e8 (RTL 408c2a2), from an empty build folder
     - signed off: SIGNOFF PASS, 29 checks, die 7,097,507 um2; route stage three repair passes
       (-0.054, -0.088, -0.234 on global routes), detailed route 0 markers, extraction +0.33, ECO
       rounds to +0.3201 on the read-back; clock_targets misses the insertion and skew of
       core_clk and scan_clk
     - +0.320 (sign-off, ss)
     - 0.00
     - +0.030 (ff)
     - 0
     - 0
     - 791,727 (sign-off count)
     - k16_fill_room_build.rst
   * - b3
     - a17ac5a
     - bench: shadow_hold and late_link, which catch a dwell activation decoded from the
       carrier bit alone and a link read taken twice; both faults passed the bench of 24f2c61
     -
     -
     -
     -
     -
     -
     - b3_shadow_link_tests.rst
   * - k17
     - 24f2c61 (RTL 408c2a2), from an empty build folder; sign-off at a17ac5a
     - signed off: SIGNOFF PASS, 29 checks; the same figures as k16 in every recorded item
     - +0.320 (sign-off, ss)
     - 0.00
     - +0.030 (ff)
     - 0
     - 0
     - 791,727 (sign-off count)
     - b3_shadow_link_tests.rst
