# Korimako-BBF

Korimako-BBF (`bbf`) is the DVB-S2 downlink frame assembler and beam switch of a
regenerative satellite payload processor. It takes decoded uplink PDUs on a 32-bit
stream at 60 MHz, queues them by beam and class in a paged buffer of eight
512x32 SRAM banks, and feeds two modulators at 66 MHz each. For every frame it
builds the 80-bit BBHEADER and a data field of GSE packets, fragments and
padding, following each carrier's dwell plan across the beams. The block is one
flat level on sky130hd with a 75 MHz core clock and nine SRAM macros, so there is
no hierarchy to time flat.

![Routed design, run k11](runs/k11_route.png)

The RTL is at commit 3a4c76f: release 1.1's with four faults at the ports mended
(`runs/k11_port_faults_build.rst`). Its latest complete layout is run k11, one `make signoff`
at commit 67b522c from a clean checkout and an empty build folder, and the layout figures below
are k11's. The sign-off, `signoff run signoff/bbf.toml -j 14 --record`, gave **SIGNOFF FAIL**:
28 checks passed and `goals` failed on the die area alone, 7,115,403 um2 against the
specification's 7.1e6, because the mends' cells took the core at 45% to one row more than
release 1.1. Of the project's own scripts, scan_shift passes and clock_targets misses on
core_clk and scan_clk (listed in `signoff/pending`). **The layout of the mended RTL is
therefore not signed off.**

Main's flow after k11 caps the core at the die-area limit (commit 34879c7, 768 rows, release
1.1's outline, a die of 7,097,507 um2) and weights the nets for timing after the routability
iterations of global placement (commit 839d0d8): run k12, with the cap alone, spread its cells
over the die when a routability iteration undid a timing repair
(`runs/k12_outline_cap_build.rst`). Run k13, the first full build of that flow
(839d0d8), placed cleanly (clock stage slack +0.007 ns) but stopped in its route stage on
EST-0005, after an incremental global route ended congested on one cell at the edge of bank 6.
Commit bd03f37 estimates before each incremental route starts; with it k13's route stage ran to
its end, reading -3.40 ns on global routes (k11: -0.29 ns), and k13 went on into its detailed
route (`runs/k13_signoff_build.rst`). Its detailed route ended at 0 router markers, its slow extraction read -2.58 ns, and its first ECO round's repair reached -0.158 ns on the extraction read back; the run was stopped in that round's antenna repair when this work was landed.

Release 1.1 (tag `v1.1`, run k8 at ad4b5f0, `runs/k8_release_build.rst`) passed the sign-off
command (SIGNOFF PASS, 29 checks, and 30 with `--release`) and is the last layout to pass it,
with the RTL before the four mends; its hand-off views, pin order, clock and reset map and
integration notes (written from k7, the same databases) describe that release, not k11, and
`runs/signoff.csv` still holds the figures that the sign-off command recorded for it.

The flow: synthesis, floorplan with the clock pins at 0.655 of the die width and no clock
port buffers (run c4), taps, scan and a routability-driven, timing-driven global placement
(run g3), repair and placement on wire estimates fitted to the sign-off extraction (run r1),
with met1 pins kept off the detailed router's grid lines (run a1), clock trees, shift-mode
hold, a route stage that repairs on those estimates with a 10% met3 reserve and then on the
global routes (runs g1 and g3), a detailed route in a stage of its own, two ECO rounds on the
extracted design, fill and GDS. The core clock tree has a copy of its carrier's clock gate
beside every gated leaf, taps grouped by halving, trunk side branches on drivers of their
own (run c5), and tap groups and trunk edges kept off the macros (run c6). Each ECO round
repairs on the earlier extraction read back net by net (run e4); round two's last setup
figure was the sign-off's within 24 ps in k11. Power and IR drop rest on the typical-only
SRAM views and are estimates, as are the paths that touch an SRAM.

No ECO script or metal patch was made for an earlier layout of this RTL: k11 is a full build,
and its ECO rounds are the flow's own scripted stages.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk | 13.333 ns (75 MHz) | met: setup WNS +0.351 ns at ss (k8: +0.083 ns) | k11, sign-off |
| dec_clk | 16.667 ns (60 MHz) | met at ss | k11 |
| moda_clk, modb_clk | 15.15 ns (66 MHz) | met at ss | k11 |
| scan_clk | 40 ns (25 MHz) | setup and hold met | k11 |
| Hold | met at ss and at ff, 50 ps uncertainty | met in both modes at ss, tt and ff, worst +0.030 ns at ff | k11 |
| Setup and hold uncertainty | 3% of each period, 50 ps | in both SDCs; `sdc` passes | k11 |
| Ingress ports | 7.5 ns in and out of 16.667 ns | in the SDC; `constrained` passes | k11 |
| Carrier ports | 7.0 ns in, 8.0 ns out of 15.15 ns | in the SDC; `constrained` passes | k11 |
| Clock skew | 0.6 ns core_clk, 0.5 ns others | **missed**: core_clk 1.04 ns, dec 0.05, moda 0.08, modb 0.06, scan_clk 1.41 ns (extracted, ss, `scripts/clock_targets.tcl`; k8: 0.97 and 1.34) | k11 |
| Insertion delay | 3.5 ns core_clk, 3.0 ns others | **missed**: core_clk 5.02 ns, dec 1.98, moda 1.91, modb 1.84, scan_clk 5.10 ns (latest sink, extracted, ss, `scripts/clock_targets.tcl`; k8: 4.88 and 4.94) | k11 |
| Clock-pin edge | 150 ps at tt | met: 97.4 ps at worst (k8: 109.57 ps) | k11 |
| Recovery and removal | met on every reset flop | met at ss, tt and ff | k11 |
| Slew, capacitance, fanout | Liberty limits, 1.5 ns slew in the SDC | met in both modes at ss, tt and ff; `electrical` passes | k11 |
| Starting utilization | 45% | 45.03% with taps before placement, 47.81% routed (main's capped core: 45.14%, run k12) | k11 |
| Outline | 1.6:1, long side east-west, die at most 7.1e6 um2 | **missed in k11**: core 3346.50 x 2091.68 um (1.600), die 7,115,403 um2; main's capped core is 3342.36 x 2088.96 um, die 7,097,507 um2 (k12, placed only) | k11 |
| Routing layers | signals met1 to met4, met5 grid | routed on met1 to met4, 0 router markers, 0 DRC markers in the kit deck; `routing` and `drc` pass | k11 |
| Static IR drop | 3% per rail at 5 mW per SRAM | 0.85% on VDD, 0.86% on VSS (estimate; 188.1 mW in all, estimate) | k11 |
| Placed cells | about 38,000 | 38,769 logic cells in the sign-off command's count; 41,967 from synthesis | k11 |
| Ingress acceptance | 100% | 100% | bench, workload |
| Carrier words per cycle in a frame | 100% | 100% | bench, workload |
| Request to first BBHEADER word | at most 6 cycles | 3, also on the first frame after each restart | bench, workload |
| Restart to ready | at most 64 cycles | 40 (carrier A), 44 (carrier B) | bench, workload |
| Stops and restarts per carrier | at least 10 | 11 | bench, workload |
| PDUs lost, repeated, reordered or corrupted | 0 | 0; 6 PDUs cut at a stop, resumed and CRC-checked | bench, workload |

## Closed and open

Closed:

- RTL of every unit at full size (`NUM_BEAMS` = 12), at commit 3a4c76f. Four faults at the
  ports of release 1.1's RTL are mended at their causes (`runs/k11_port_faults_build.rst`): a
  PDU or command whose eop word was accepted just before a decoder reset is kept, one-byte PDUs
  leave no gap in a frame, `*_req_ready` is high again at e + 1 after a frame of an odd word
  count, and the restart after a stop that came while the core side finished a cut frame meets
  64 cycles. The interface and the specification state the new behaviour.
- Testbench: every run passes on the RTL (19 of 19 bench items), with a test for each of the
  four faults that fails on release 1.1's RTL (`interface_rules`); mutants 26 of 30 over all
  modules and 20 of 20 in control logic, the four survivors argued equivalent in run b2;
  coverage 99.1% of lines and 95.7% of branches (all in CI). A copy of the RTL at `NUM_BEAMS`
  24 passed all twelve bench runs once, outside make.
- Four-state reset simulation in Icarus, with SRAM models that return X on unwritten rows
  and colliding reads, and traffic through every phase (77 passed, in CI).
- In k11, every check of the sign-off command but `goals`: lock, design, size, structure,
  bench, coverage, equiv, crossings, grid, antenna, parasitics, electrical, slack, gatesim (24
  of 24), macros, corners, rtl, mutants, power, placement, exceptions, constrained, sdc,
  routing, ir, lvs, drc with the kit deck and clocks. Timing in both modes at ss, tt and ff
  (setup, hold, recovery and removal), slew, capacitance and the clock-pin edge.
- Scan shift simulation through all sixteen chains of k11's final netlist (16 passed; the
  self-test with one tied scan input fails one chain).
- Clock skew and insertion of dec_clk, moda_clk and modb_clk (k11).
- The clock stage of run c6 built from an empty folder (k11).
- ECO rounds: round two's last figure, on the earlier extraction read back net by net, was the
  sign-off's within 24 ps in k11; no detailed route stopped on a pin without an access point in
  k5 to k11, since placement keeps met1 pins off the router's grid lines (run a1); both rounds
  end at 0 router markers and 0 antenna nets.
- CI time: the CI run of the last landing (commit 9e777ed) passed in 997 s, within the aim of
  20 minutes. Dry runs of `.ci/run` on clean clones at 3 threads, beside layout runs, exited 0
  after 23 minutes (67b522c) and 19 minutes (839d0d8, whose stages up to global placement main holds).

Open (the clock target stands in `signoff/pending` with its figure and cause):

- **The layout of the mended RTL is not signed off.** k11 fails the die-area goal (7,115,403
  against 7.1e6 um2). Main's flow caps the core at the limit and moves the timing-driven pass of
  global placement after the routability iterations, and its route stage survives an incremental
  global route that ends congested. Run k13, the first build of that flow, reached its first ECO round before it was stopped (detailed route at 0 router markers, extraction
  -2.58 ns, the round's repair -0.158 ns on the read-back)
  (`runs/k13_signoff_build.rst`), so no layout of main's flow has been signed off yet, and
  the sign-off of the mended RTL waits on it. k13's route stage read -3.40 ns on global routes
  against k11's -0.29 ns (-1.83 ns on a full global route of its database, a bank read path
  through a 0.76 pF repeater net); not traced further.
- With the capped core, the starting utilization is 45.14% by the grid stage's count, since a
  core at exactly 45% would need about 7.12e6 um2 of die with the mended RTL.
- The block is not signed off on the project's own clock target either. In k11, core_clk
  insertion 5.02 ns against 3.5 and skew 1.04 ns against 0.6, scan_clk 5.10 and 1.41 ns against
  3.0 and 0.5 (k9, the same clock stage on k6's placement: 4.81 / 0.67 and 4.88 / 1.12 ns). This
  target has missed in every run (t1, c2, f1, c3, f4, e2, e3, e5, e6, c4, g1, k1 to k11, c5, c6);
  the budget in `doc/spec.rst` (Timing budgets) and runs c4, c5 and c6 give the cause per
  segment. By that budget scan_clk cannot reach 3.0 ns through the core tree of this floorplan.
- The ECO's read-back is optimistic after round one: in k11 it read +0.312 ns where the next
  extraction read +0.15 ns, as in k9. The read-back keeps the extraction only for nets whose
  pins are unchanged, so a rewired net on a detour is read light. Round two ended within 24 ps
  of sign-off in k11; not fixed.
- The first ECO round still spends three antenna rounds (167, 21 and 4 nets in k11, cause in
  run a1), and its leftover nets take antenna buffers, which the antenna step may put on a
  clock net (k9).
- 768 cells drive no load in k11's final database: 752 are the tree builder's dummy loads
  (`clkload*`), which the clock stage keeps although it rebuilds the tree above the leaves, and
  16 are the buf_4 cells that synthesis put on the tied-low `scan_out` ports, left without load
  once the chains drive those ports. Neither is removed yet.
- Coverage of branches fell from 97.1% to 95.7% with the mends: the writer's input-stage hold
  branches (`s1_open`, `s1_advance`), which the decoder-reset flush no longer reaches, and the
  `else` branches of `if (advance)` in `bbf_gse_encap` are not hit by any test.
- Weaknesses of the four new tests, listed in `runs/k11_port_faults_build.rst`: the decoder
  reset test sends to beam 0, class 0 only and cuts no multi-word configuration packet; the
  restart test runs on carrier B only and the gap test on carrier A only, with random arrivals;
  the e + 1 ready edge is checked only in the odd-frame test; `NUM_BEAMS` 24 is not in the
  sign-off bench.
- By reasoning, the stop hold of the restart mend has a margin of about 9 to 22 ns when a frame
  request is accepted in the last cycle before a one-cycle carrier reset; no test covers it.
- The fill rule that removed the gap offers a PDU committed during a frame 34 to 65 core cycles
  after its commit (interface, fill rules); the bench does not measure that bound.
- The pin order, clock and reset map and integration notes in `doc/` are release 1.1's (run
  k7) and were not rewritten from k11. On k11, `make views` and `make views-check` ran and
  passed, but a build that fails the die-area goal is no hand-off.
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
