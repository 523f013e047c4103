# Korimako-BBF

Korimako-BBF (`bbf`) is the DVB-S2 downlink frame assembler and beam switch of a
regenerative satellite payload processor. It takes decoded uplink PDUs on a 32-bit
stream at 60 MHz, queues them by beam and class in a paged buffer of eight
512x32 SRAM banks, and feeds two modulators at 66 MHz each. For every frame it
builds the 80-bit BBHEADER and a data field of GSE packets, fragments and
padding, following each carrier's dwell plan across the beams. The block is one
flat level on sky130hd with a 75 MHz core clock and nine SRAM macros, so there is
no hierarchy to time flat.

![Routed design, run k16](runs/k16_route.png)

The RTL is at commit 408c2a2: release 1.1's with four faults at the ports mended
(`runs/k11_port_faults_build.rst`), the fill order of the frame opening mended (class 0, then
class 1, each queue resuming its own cut PDU first, so a frame switches queue at most once),
and room kept for a cut class-1 PDU (while class 1 has a PDU in fragmentation, class 0 sends a
PDU whole only if the last fragment still fits after it; interface, Fill rules). Its layout is
run k16 (`runs/k16_fill_room_build.rst`): one build from an empty folder in a clean clone of
commit acaf1e8, whose floorplan gives the sides of the link SRAM the channel density during
global placement. The sign-off, `signoff run signoff/bbf.toml -j 14 --record` on that build
(`make signoff`), gave **SIGNOFF PASS bbf: 29 passed**, with the die at 7,097,507 um2 within
the specification's 7.1e6. Of the project's own scripts, scan_shift (16 chains) and xcheck
(77) pass, and clock_targets misses on the insertion and skew of core_clk and scan_clk (listed
in `signoff/pending`). The layout figures below are k16's, and `runs/signoff.csv` holds the
figures that the command recorded for it. `signoff run signoff/bbf.toml --release` on the same
build gave SIGNOFF PASS with 30 checks, the recorded figures included (`record`, 37 of 37).
Run k17 rebuilt that layout from an empty build folder in a clean clone of commit 24f2c61 (the
same flow and RTL), and `make signoff` there with the bench of commit a17ac5a gave **SIGNOFF
PASS bbf: 29 passed**, with every recorded figure equal to k16's, and `--release` on that build
gave SIGNOFF PASS with 30 checks (`record`, 37 of 37; `runs/b3_shadow_link_tests.rst`).

The hand-off views were written from k16 (`make views`; `make views-check` read them back),
and the pin order (`doc/pin_order.rst`, the same positions as release 1.1), the clock and
reset map and the integration notes are k16's.

Release 1.1 (tag `v1.1`, run k8 at ad4b5f0, `runs/k8_release_build.rst`) is the layout of the
RTL before the mends.

The flow: synthesis, floorplan with the clock pins at 0.655 of the die width and no clock port
buffers (run c4) and partial blockages over the bank channels and the sides of the link SRAM
for global placement (run k16), taps, scan and a routability-driven, timing-driven global
placement (run g3), repair and placement on wire estimates fitted to the sign-off extraction
(run r1), with met1 pins kept off the detailed router's grid lines (run a1), clock trees,
shift-mode hold, a route stage that repairs on those estimates with a 10% met3 reserve and
then on the global routes, again until the routes of its last pass meet setup, up to three
passes (runs g1, g3 and k14), a detailed route in a stage of its own, two ECO rounds on the
extracted design, fill and GDS. The core clock tree has a copy of its carrier's clock gate
beside every gated leaf, taps grouped by halving, trunk side branches on drivers of their own
(run c5), and tap groups and trunk edges kept off the macros (run c6). Each ECO round repairs
on the earlier extraction read back net by net (run e4); round two's last setup figure was the
sign-off's within 1 ps in k16. Power and IR drop rest on the typical-only SRAM views and are
estimates, as are the paths that touch an SRAM.

No ECO script or metal patch was made for a layout of this RTL: k16 is a full build, and its
ECO rounds are the flow's own scripted stages, so no such script stays in the tree.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk | 13.333 ns (75 MHz) | met: setup WNS +0.320 ns at ss (k14: +0.311 ns, k8: +0.083 ns) | k16, sign-off |
| dec_clk | 16.667 ns (60 MHz) | met at ss | k16 |
| moda_clk, modb_clk | 15.15 ns (66 MHz) | met at ss | k16 |
| scan_clk | 40 ns (25 MHz) | setup and hold met | k16 |
| Hold | met at ss and at ff, 50 ps uncertainty | met in both modes at ss, tt and ff, worst +0.030 ns at ff | k16 |
| Setup and hold uncertainty | 3% of each period, 50 ps | in both SDCs; `sdc` passes | k16 |
| Ingress ports | 7.5 ns in and out of 16.667 ns | in the SDC; `constrained` passes | k16 |
| Carrier ports | 7.0 ns in, 8.0 ns out of 15.15 ns | in the SDC; `constrained` passes | k16 |
| Clock skew | 0.6 ns core_clk, 0.5 ns others | **missed on core_clk and scan_clk**: 0.64 ns and 0.99 ns; dec 0.11, moda 0.02, modb 0.03 (extracted, ss, `scripts/clock_targets.tcl`; k14: 0.58 and 0.87) | k16 |
| Insertion delay | 3.5 ns core_clk, 3.0 ns others | **missed**: core_clk 4.40 ns, dec 2.03, moda 1.49, modb 1.78, scan_clk 4.66 ns (latest sink, extracted, ss, `scripts/clock_targets.tcl`; k14: 4.99 and 5.06) | k16 |
| Clock-pin edge | 150 ps at tt | met: 96.7 ps at worst (k14: 112 ps) | k16 |
| Recovery and removal | met on every reset flop | met at ss, tt and ff | k16 |
| Slew, capacitance, fanout | Liberty limits, 1.5 ns slew in the SDC | met in both modes at ss, tt and ff; `electrical` passes | k16 |
| Starting utilization | 45% | 45.13% with taps at the grid stage (the core capped at the die-area limit), 47.74% routed | k16 |
| Outline | 1.6:1, long side east-west, die at most 7.1e6 um2 | met: core 3342.36 x 2088.96 um (1.600), die 7,097,507 um2 (`goals` passes) | k16 |
| Routing layers | signals met1 to met4, met5 grid | routed on met1 to met4, 0 router markers, 0 DRC markers in the kit deck; `routing` and `drc` pass | k16 |
| Static IR drop | 3% per rail at 5 mW per SRAM | 0.75% on VDD, 0.76% on VSS (estimate; 184.3 mW in all, estimate) | k16 |
| Placed cells | about 38,000 | 38,559 logic cells in the sign-off command's count; 41,794 from synthesis | k16 |
| Ingress acceptance | 100% | 100% | bench, workload |
| Carrier words per cycle in a frame | 100% | 100% | bench, workload |
| Request to first BBHEADER word | at most 6 cycles | 3, also on the first frame after each restart | bench, workload |
| Restart to ready | at most 64 cycles | 40 in workload (both carriers); 56 at most in the 48 frame-opening rounds of `interface_rules` | bench, workload and interface_rules |
| Stops and restarts per carrier | at least 10 | 11 | bench, workload |
| PDUs lost, repeated, reordered or corrupted | 0 | 0; 6 PDUs cut at a stop, resumed and CRC-checked | bench, workload |

## Closed and open

Closed:

- RTL of every unit at full size (`NUM_BEAMS` = 12), at commit 408c2a2. Four faults at the
  ports of release 1.1's RTL are mended at their causes (`runs/k11_port_faults_build.rst`): a
  PDU or command whose eop word was accepted just before a decoder reset is kept, one-byte PDUs
  leave no gap in a frame, `*_req_ready` is high again at e + 1 after a frame of an odd word
  count, and the restart after a stop that came while the core side finished a cut frame meets
  64 cycles. Two faults of the fill are mended at their causes. A frame that opened with a
  resumed class-1 PDU went to class 0 and back, three reader jumps in its first packets, which
  left a gap in the first frame after a restart and put the restart's ready edge at 65 or 66;
  the fill now serves class 0, then class 1, each queue resuming its own cut PDU first, so a
  frame switches queue at most once (`runs/k14_all_mends_build.rst`). With that order a
  class-1 PDU cut at a frame end was stranded while class-0 packets filled each data field to
  within 6 + L bytes; class 0 now keeps room for the last fragment (commit 408c2a2,
  `runs/k16_fill_room_build.rst`). The interface and the specification state both rules.
- Testbench: every run passes on the RTL (19 of 19 bench items, k17), with a test for each of the
  four port faults that fails on release 1.1's RTL (`interface_rules`), the frame opening test
  (`frame_opening`, 48 rounds at the end of `interface_rules`, or alone with
  `+test=frame_opening`), which fails on the RTL before the fill-order mend (commit 25777ad:
  gaps after words 24 to 28, ready at edge 65) and passes since f39b27e (ready by edge 56),
  and the kept-room test (`class_one_resume`, six sizes of class-0 PDU at the end of
  `fragments`, or alone with `+test=class_one_resume`), which fails on the RTL of e2f29d7 (a
  whole class-0 packet leaves 237 bytes beside the 307 of the last fragment, and the cut PDU
  is not ended in the first frame after the restart) and passes on 408c2a2. Two more
  sections catch faults that passed the bench of commit 24f2c61 (`runs/b3_shadow_link_tests.rst`):
  `shadow_hold` (end of `config`, or alone with `+test=shadow_hold`) holds written shadow plans
  through four wraps of each carrier without an activation, and fails on a dwell activation
  decoded from the carrier bit alone; `late_link` (end of `buffer`, or alone with
  `+test=late_link`) runs carrier A at an eighth of its rate and commits a page-filling PDU and
  a third PDU while the reader waits at a page end, and fails on a reader that reads each link
  twice. The scoreboard checks the fill order: class 0 ahead of class 1, at most one switch,
  no new cut beside a pending fragment, and the room for the last fragment beside every whole
  class-0 packet. Mutants 26 of 30 over all modules and 20 of 20 in control logic, the same
  four survivors argued equivalent in run b2; coverage 99.25% of lines and 98.16% of branches
  (k17, and all in CI).
- The Python reference model fills frames in the same order (`make model-test`, 27 tests, two
  of them on the room kept for a class-1 fragment, which fail on the model before it);
  `model/gen_cases.py` writes the same `tests/cases` files with it.
- Four-state reset simulation in Icarus, with SRAM models that return X on unwritten rows
  and colliding reads, and traffic through every phase (77 passed, in CI).
- In k16, and in k17 with the bench of a17ac5a, every check of the sign-off command (29):
  lock, design, size, structure, bench, coverage, equiv, crossings, grid, antenna, parasitics,
  electrical, slack, gatesim (24 of 24), macros, corners, rtl, mutants, power, placement,
  exceptions, constrained, sdc, routing, ir, lvs, drc with the kit deck, clocks and goals. Timing in both modes at ss, tt and ff
  (setup, hold, recovery and removal), slew, capacitance and the clock-pin edge.
- Scan shift simulation through all sixteen chains of k16's final netlist (16 passed; the
  self-test with one tied scan input fails one chain).
- Clock skew of dec_clk, moda_clk and modb_clk, and their insertion (k16).
- The outline: k16's die is 7,097,507 um2 against 7.1e6.
- Hand-off views of k16 (`make views`), read back by `make views-check`: port slack per group and flat
  timing at slow and fast through the models (flat func setup +0.320 ns at slow, hold +0.030 ns
  at fast). Pin
  order, clock and reset map and integration notes rewritten from k16.
- ECO rounds: round two's last figure, on the earlier extraction read back net by net, read
  +0.3201 ns where the sign-off read +0.3202 ns in k16; both rounds end at 0 router markers and
  0 antenna nets, and k16 needed no antenna buffer; no detailed route stopped on a pin without
  an access point in k5 to k16.
- CI time: the CI run of the last landing (commit 24f2c61) passed in 1,038 s, within the aim of
  20 minutes. A dry run of `.ci/run` on a clean clone of commit d2a09eb exited 0 after 1,111 s
  at 3 threads, beside a sign-off run at 10 (the commits after it change only documents).

Open (the clock target stands in `signoff/pending` with its figure and cause):

- The block is not signed off on the project's own clock target. In k16, core_clk insertion
  4.40 ns against 3.5 and its skew 0.64 ns against 0.6, scan_clk 4.66 ns and 0.99 ns against
  3.0 and 0.5. This target has missed in every run (t1, c2, f1, c3, f4, e2, e3, e5, e6, c4,
  g1, k1 to k14, k16, c5, c6); the budget in `doc/spec.rst` (Timing budgets) and runs c4, c5
  and c6 give the cause per segment. By that budget scan_clk cannot reach 3.0 ns through the
  core tree of this floorplan. The core_clk skew met its target in k14 (0.58 ns) and misses it
  in k16 with the same clock stage; the spread between runs comes from the placement.
- The route stage's repair passes did not reach setup in k16 (-0.054, -0.088 and -0.234 ns on
  their own routes after passes one to three), and the detailed route started from -0.234 ns
  (TNS -0.23 ns); the extraction of the routed design read +0.33 ns. Why each pass's
  incremental route lost more than it repaired was not traced.
- The placement is sensitive to where the carriers' readers land. In run k15 (stopped) carrier
  B's reader filled the sides of the link SRAM and global routing kept 774 overflows there; the
  partial blockage of commit acaf1e8 keeps that area at the channel density. Other areas of
  the capped core have no such limit.
- The starting utilization is 45.13% by the grid stage's count with the core capped at the
  die-area limit; a core at exactly 45% would need about 7.12e6 um2 of die.
- The ECO's read-back after round one keeps the extraction only for nets whose pins are
  unchanged, so a rewired net on a detour is read light. In k16 it read +0.330 ns where the
  next extraction read +0.32 ns (in k14, +0.309 against +0.24); not fixed.
- The first ECO round still spends three antenna rounds (168, 16 and 4 nets in k16, cause in
  run a1). Its leftover nets take antenna buffers, which the antenna step may put on a clock net
  (k9); k16 needed none.
- 735 cells drive no load in k16's final database: 719 are the tree builder's dummy loads
  (`clkload*`), which the clock stage keeps although it rebuilds the tree above the leaves, and
  16 are the buf_4 cells that synthesis put on the tied-low `scan_out` ports, left without load
  once the chains drive those ports (counted by an odb script outside make). Neither is removed
  yet.
- Coverage: three stall arms of `bbf_gse_encap` (the `else` of `if (advance)` in INFO, HEADER_0
  and HEADER_1) are not hit, and by reading the scheduler, packer and encapsulator no input
  reaches them (the chunk registers are empty when a frame opens and the packer takes the INFO
  chunk in HEADER_0). With the kept room, the padding arm of a resume that fits neither as a
  last nor as a middle fragment is not reached either: class 0 always leaves room for the last
  fragment, and a frame start leaves the whole data field. The `scan_mode` arms of the reset
  logic and the scheduler's arms for a beam outside the configured set are not hit. None is
  excluded from the count.
- Weaknesses of the tests: the decoder reset test sends to beam 0, class 0 only and cuts no
  multi-word configuration packet; the restart test runs on carrier B only and the gap,
  frame-opening and kept-room tests on carrier A only; the e + 1 ready edge is checked only in
  the odd-frame test; the frame-opening test relaxes its order checks for a class-0 PDU
  committed within 300 core cycles of the frame's staging, and its check of a class-0 first
  fragment beside a pending class-1 fragment has never been seen to fire. The kept-room test
  runs at one frame length (MODCOD 4 short) with at most 302 bytes left of the cut PDU, so its
  last fragment always fits one frame; the case of middle fragments until the last fits rests
  on the saturated section of `fragments`. It does not check that the 20 frames stay
  saturated, and its class-0 PDUs are all committed before staging. `NUM_BEAMS` 24 is not in
  the sign-off bench; a copy of the RTL of 408c2a2 at 24 beams passed all twelve runs of the
  bench of commit 2788664 once at seed 1, built outside make with the command's own build line.
- The link read taken twice is caught only with carrier A at an eighth of its rate (`late_link`,
  class 0, one frame length); at 66 MHz the fill takes a PDU committed while the reader waits
  at a page end only in a window of a few core cycles, and no run at full rate catches the
  fault. `late_link` rests on the fill's settle delay and the reader's 16-word lead; its own
  check fails if the window leaves its sweep. A reader start one cycle after a link grant,
  whose discard rests on `link_wait` alone, is aimed at by no test, and by reasoning a fault
  that removes `link_wait` from the discard would pass the bench. `shadow_hold` writes three
  rows of each shadow plan over active plans of two entries.
- By reasoning, the stop hold of the restart mend has a margin of about 9 to 22 ns when a frame
  request is accepted in the last cycle before a one-cycle carrier reset; no test covers it.
- The fill rule that removed the one-byte gap offers a PDU committed during a frame 34 to 65
  core cycles after its commit (interface, fill rules); the bench does not measure that bound.
- The fill order pads the rest of a frame that left class 0 with a PDU that did not fit whole
  beside a class-1 fragment, and with the kept room that happens for PDUs that would have fit
  without it; the cost in data-field bytes has not been measured.
- The review case in which both carriers' plans alternate on two beams: one carrier sends
  about half its frames as padding (`FIGURE ownership_pad_pct` 52.7 in the bench).

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command on the lock, the design rules, the testbench, the mutants and
coverage, then the four-state reset simulation. It then synthesizes the block and takes it
through global placement (`make global`: taps, scan replacement, ties, power grid,
timing-driven global placement and the scan chains). That database is checked against both
SDCs, `signoff run --early` runs on it, and `scripts/check_floorplan.tcl` holds it to the
floorplan and scan targets. Port buffers, repair and detailed placement are the next stage
(`make place`) and stay out of CI. A clean run of commit 4926bc5 took 37 minutes at 4 threads
(`CI_THREADS=4`), most of it timing-driven global placement (15 minutes) and chain stitching
(6 minutes, since cut to seconds by commit 9762e8b); one of commit 67b522c took 23 minutes at 3
threads, beside a layout run, and one of 839d0d8 19 minutes. CI's own setting is 15 threads.

`make signoff` rebuilds the block from a clean checkout to GDS (synthesis, floorplan, global
placement, placement, clock trees, shift-mode hold, routing, two ECO rounds, fill, GDS) and
runs `signoff run signoff/bbf.toml` on that build with both modes at the slow, typical and
fast corners, then the project's own scripts on the same build: the scan shift simulation
through every chain of the final netlist, the four-state reset simulation, and the measurement
of clock insertion, skew and utilization (`scripts/clock_targets.tcl`), which the sign-off
command does not make. It brings the build up to date once, at its start, and then judges
exactly that build: the sign-off command reads the same build folder (`-D
build=$(BBF_BUILD)`), and the project's scripts run through make with `-o` on `final.odb`,
so a flow file that is newer than the build, or one edited while the command runs, never
rebuilds a stage under them. On a copy of run e6's files under a clone whose flow files were
touched after the copy, the three scripts rebuilt nothing and gave e6's figures.

Every stage before routing estimates wires with the block's own values (`flow/bbf/rc.tcl`,
written by `make rc` from a routed database and its sign-off extraction, run r1) in place of
the platform's, which read 0.4 ns optimistic on run e6.

`make eco` runs the two ECO rounds. Each starts from the routed database or the round before,
with its OpenRCX extraction at ss and ff (`flow/bbf/extract.tcl`, the sign-off extraction's
via resistances), mends shift-mode hold in one session, then in a second session mends each
net that the extraction puts over the slew limit or within 5% of the capacitance limit (a
buffer beside an SRAM output, a chain of repeaters to each group of loads more than 600 um
away, a weak buffer driver sized up to buf_16, or the farther half of the loads moved to a
new buffer), repairs slew, capacitance, setup and hold with the case analysis lifted and with
margins for the estimates of the nets it changes, gives far SRAM clock pins a driver of their
own, and routes every change with its antenna repair (diodes, then a buf_16 beside any pin
that three diode rounds leave). The fill starts from the second round (`BBF_FINISH_FROM`,
default `eco2`; `route` or `eco` start it earlier).

Other targets, each on the build folder `BBF_BUILD` (default `build/bbf`) with `BBF_THREADS`
threads (default 12):

- Flow stages, each with the stages before it: `make synth`, `make floorplan`, `make global`,
  `make place`, `make clock`, `make route`, `make eco`, `make final`, `make gds`.
- Hand-off: `make views` (GDS, abstract LEF, Liberty at ss and ff, netlists with and without
  supply pins, the sign-off extraction's SPEF at each corner, SDC of both modes), which needs
  `make signoff` to have run on the build. `make views-check` reads the views back in OpenROAD
  and OpenSTA. `make pin-order PIN_ORDER_RUN=<run>` writes the pin order document from the
  final database and the SDC views.
- Measurements on a build with its sign-off: `make integration-figures` (port register
  arrivals, half-cycle bank read slack and grid straps on the slow sign-off extraction) and
  `make clock-path` (late arrival at every pin of the latest clock path, on `CLOCK_SPEF` or on
  placement estimates, to compare the two stage by stage).
- Checks: `make check-floorplan` and `make check-placed` (on the global placement, or on the
  detailed one with `CHECK_STAGE=place`), `make clock-targets` (insertion, skew and utilization
  of `final.odb`, on the SPEF named by `CLOCK_SPEF` or else on placement estimates), `make
  scan-shift` (on `place.odb` unless `SCAN_DB` names another database), `make xcheck` (the
  four-state reset simulation) and `make xcheck-models`.
- Self-tests, in which each check must fail on a broken input: `make check-floorplan-selftest`,
  `make check-placed-selftest`, `make clock-targets-selftest`, `make scan-shift-selftest`, `make
  gds-selftest`, `make views-check-selftest`, `make xcheck-selftest`, `make
  xcheck-models-selftest`.
- Others: `make cell-count` (synthesis again at 12 and 24 beams, the ends of the accepted
  range), `make rc`, `make model` (the Murphi models) and `make model-test` (the reference
  model's tests).

Tools the project needs, as installed on the build machine:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS is sign-off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
  KLayout (GDS streaming), Magic and Netgen (used by the sign-off command),
  Python 3.
- The sky130A kit with its SRAM macros under `$PDK_ROOT`, and the sky130hd
  platform of OpenROAD-flow-scripts under `$FLOW_HOME` (technology and cell LEF).
- rumur, for `make model` only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `bbf` |
| `tb/` | self-checking testbench and the SRAM simulation models |
| `model/` | Python reference model, vector generator, Murphi models |
| `tests/` | vectors written by `model/gen_cases.py` (`tests/cases`), the four-state and scan shift benches |
| `constraints/` | SDC for the `func` and `scan` modes |
| `flow/` | Tcl flow library (`flow/lib`) and the block's stage scripts (`flow/bbf`) |
| `mk/` | make fragments included by the Makefile, one per stage or group of checks |
| `scripts/` | the project's own checks (floorplan, placed design, clock targets, scan shift, view read-back), the pin order and wire estimate generators, GDS streaming |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, pin order, design review, integration notes, clock and reset map |
| `runs/` | run table and records |
