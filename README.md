# Korimako-BBF

Korimako-BBF (`bbf`) is the DVB-S2 downlink frame assembler and beam switch of a
regenerative satellite payload processor. It takes decoded uplink PDUs on a 32-bit
stream at 60 MHz, queues them by beam and class in a paged buffer of eight
512x32 SRAM banks, and feeds two modulators at 66 MHz each. For every frame it
builds the 80-bit BBHEADER and a data field of GSE packets, fragments and
padding, following each carrier's dwell plan across the beams. The block is one
flat level on sky130hd with a 75 MHz core clock and nine SRAM macros, so there is
no hierarchy to time flat.

![Routed design, run k8 (the GDS of run k7)](runs/k7_route.png)

The figures below come from the release 1.1 build, run k8 (`runs/k8_release_build.rst`):
one `make signoff` at commit ad4b5f0 (tag `v1.1`) from a clean checkout and an empty build
folder. It wrote byte for byte the databases of run k7 (`runs/k7_release_run.rst`), which had
run the ECO rounds of the same commit on run k6's detailed route, with the same extractions,
views and `runs/signoff.csv`, so the notes and documents written from k7 describe k8 as well.
The sign-off, `signoff run signoff/bbf.toml -j 14 --record`, gave **SIGNOFF PASS** with 29
checks passed, and `signoff run signoff/bbf.toml --release` on the same build gave SIGNOFF PASS
with 30 checks passed. Of the project's own
scripts, scan_shift and xcheck pass and clock_targets misses insertion and skew on core_clk and
scan_clk, which stands in `signoff/pending` with its figures and cause. The project counts the
block as signed off only when its own scripts pass too, so **the block is not signed off on that
one target**; the hand-off views and the tag come from this build all the same.

The flow: synthesis, floorplan with the clock pins at 0.655 of the die width and no clock
port buffers (run c4), taps, scan and a routability-driven, timing-driven global placement
(run g3), repair and placement on wire estimates fitted to the sign-off extraction (run r1),
with met1 pins kept off the detailed router's grid lines (run a1), clock trees, shift-mode
hold, a route stage that repairs on those estimates with a 10% met3 reserve and then on the
global routes (runs g1 and g3), a detailed route in a stage of its own, two ECO rounds on the
extracted design, fill and GDS. The core clock tree has a copy of its carrier's clock gate
beside every gated leaf, taps grouped by halving and trunk side branches on drivers of their
own (run c5). Each ECO round repairs on the earlier extraction read back net by net (run e4),
and its last setup figure was the sign-off's within 1 ps in k6 and 22 ps in k7. The RTL is frozen
at commit 1b09e89. Power and IR drop rest on the typical-only SRAM views and are estimates, as
are the paths that touch an SRAM.

Main after the tag holds the clock stage of run c6 (`runs/c6_clock_macros.rst`), which keeps
tap groups and trunk edges off the macros. Run k9 (`runs/k9_clock_macros_signoff.rst`) took
it through the ECO rounds and the sign-off command from c6's detailed route at commit 207a9af:
SIGNOFF PASS with 29 checks, setup +0.113 ns, core_clk 4.814 / 0.670 ns and scan_clk 4.880 /
1.123 ns. It has not been built from an empty folder, so it is not a release.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk | 13.333 ns (75 MHz) | met: setup WNS +0.083 ns at ss (k6: +0.139 ns, k3: +0.018 ns) | k8, sign-off |
| dec_clk | 16.667 ns (60 MHz) | met at ss | k8 |
| moda_clk, modb_clk | 15.15 ns (66 MHz) | met at ss | k8 |
| scan_clk | 40 ns (25 MHz) | setup and hold met | k8 |
| Hold | met at ss and at ff, 50 ps uncertainty | met in both modes at ss, tt and ff, worst +0.031 ns at ff | k8 |
| Setup and hold uncertainty | 3% of each period, 50 ps | in both SDCs; `sdc` passes | k8 |
| Ingress ports | 7.5 ns in and out of 16.667 ns | in the SDC; `constrained` passes | k8 |
| Carrier ports | 7.0 ns in, 8.0 ns out of 15.15 ns | in the SDC; `constrained` passes | k8 |
| Clock skew | 0.6 ns core_clk, 0.5 ns others | core_clk 0.97 ns, dec 0.07, moda 0.10, modb 0.12, scan_clk 1.34 ns (extracted, ss, `scripts/clock_targets.tcl`; k3: 0.94 and 1.28) | k8 |
| Insertion delay | 3.5 ns core_clk, 3.0 ns others | core_clk 4.88 ns, dec 1.91, moda 1.94, modb 2.10, scan_clk 4.94 ns (latest sink, extracted, ss, `scripts/clock_targets.tcl`; k3: 5.12 and 5.18) | k8 |
| Clock-pin edge | 150 ps at tt | met: 109.57 ps at worst (k3: 112.86 ps) | k8 |
| Recovery and removal | met on every reset flop | met at ss, tt and ff | k8 |
| Slew, capacitance, fanout | Liberty limits, 1.5 ns slew in the SDC | met in both modes at ss, tt and ff; `electrical` passes (k6: one pin 0.86 fF over, mended in commit ad4b5f0) | k8 |
| Starting utilization | 45% | 45.06% with taps before placement, 47.74% routed | k8 |
| Outline | 1.6:1, long side east-west | core 3342.36 x 2088.96 um (1.600), die 7,097,507 um2 | k8 |
| Routing layers | signals met1 to met4, met5 grid | routed on met1 to met4, 0 router markers, 0 DRC markers in the kit deck; `routing` and `drc` pass | k8 |
| Static IR drop | 3% per rail at 5 mW per SRAM | 0.86% on VDD, 0.88% on VSS (estimate; 187.2 mW in all, estimate) | k8 |
| Placed cells | about 38,000 | 37,730 logic cells in the sign-off command's count; 40,884 from synthesis | k8 |
| Ingress acceptance | 100% | 100% | bench, workload |
| Carrier words per cycle in a frame | 100% | 100% | bench, workload |
| Request to first BBHEADER word | at most 6 cycles | 3, also on the first frame after each restart | bench, workload |
| Restart to ready | at most 64 cycles | 41 (carrier A), 42 (carrier B) | bench, workload |
| Stops and restarts per carrier | at least 10 | 11 | bench, workload |
| PDUs lost, repeated, reordered or corrupted | 0 | 0; 8 PDUs cut at a stop, resumed and CRC-checked | bench, workload |

## Closed and open

Closed:

- RTL of every unit at full size (`NUM_BEAMS` = 12), frozen at 1b09e89.
- Testbench: every run passes on the RTL (18 of 18 bench items); mutants 26 of 30 over all
  modules and 20 of 20 in control logic, the four survivors argued equivalent in run b2;
  coverage 99.1% of lines and 97.1% of branches (all in CI).
- Floorplan, power grid, taps, scan chains (16, one clock domain each), placement,
  clock trees, routing, ECO rounds on the extracted design, fill and GDS from `make gds`.
- Sign-off of the release build k8 (one `make signoff` at commit ad4b5f0 from an empty build
  folder, the same databases as k7): SIGNOFF PASS, 29 checks (lock, design, size, structure,
  bench, coverage, equiv, crossings, grid, antenna, parasitics, electrical, slack, gatesim (22
  of 22), macros, corners, rtl, mutants, power, placement, exceptions, constrained, sdc,
  routing, ir, lvs, drc with the kit deck, clocks, goals), and `--release` on the same build
  SIGNOFF PASS with 30. `runs/signoff.csv` holds the recorded figures of k8, which are k7's.
- Timing in both modes at ss, tt and ff: setup, hold, recovery and removal (k8).
- Slew, capacitance and the clock-pin edge at every corner in both modes (k8).
- ECO rounds: each round's last figure, on the earlier extraction read back net by net, was
  the sign-off's within 1 ps in k6 and 22 ps in k7 (run e4; k3's round was 0.23 ns
  optimistic); no detailed route stopped on a pin without an access point in k5 to k9,
  since placement keeps met1 pins off the router's grid lines (run a1); both rounds end at 0
  router markers and 0 antenna nets.
- Antennas and the kit's DRC deck.
- Scan shift simulation through all sixteen chains of k8's final netlist (16 passed; the
  self-test with one tied scan input fails one chain).
- Four-state reset simulation in Icarus, with SRAM models that return X on unwritten rows
  and colliding reads, and traffic through every phase (77 passed, in CI).
- Clock skew and insertion of dec_clk, moda_clk and modb_clk.
- Hand-off views of k8 (`make views`, in `build/bbf/views`): GDS, abstract LEF, Liberty at ss
  and ff, both netlists, SPEF at ss, tt and ff, each mode's SDC at ss and at ff, each written in
  a session of its own corner. `make views-check` read them back and passed (`doc/integration.rst`,
  Views). Pin order, clock map and integration notes were written from k7; on k8, `make
  pin-order` and `make clock-map` gave the same tables, and the views are the same files.
- CI time: the CI run of the last landing (commit 207a9af) passed in 1,052 s, within the aim
  of 20 minutes.

Open (the clock target stands in `signoff/pending` with its figure and cause):

- The block is not signed off on the project's own clock target, although the sign-off
  command passes; tag `v1.1` marks the release build all the same, as the release plan
  provides for a target still missed.
- core_clk and scan_clk insertion 4.88 and 4.94 ns against 3.5 and 3.0 ns, skew 0.97 and 1.34 ns
  against 0.6 and 0.5 ns on k8's extraction (`scripts/clock_targets.tcl`, SRAM clock pins
  counted; k3: 5.12 and 5.18 ns, 0.94 and 1.28 ns). This target has missed in every run (t1,
  c2, f1, c3, f4, e2, e3, e5, e6, c4, g1, k1 to k9, c5, c6); the budget in `doc/spec.rst`
  (Timing budgets) and runs c4, c5 and c6 give the cause per segment. By that budget scan_clk
  cannot reach 3.0 ns through the core tree of this floorplan.
- The clock stage's estimate misses the wires that detour round the banks: 0.66 ns on the
  latest core path of run k5. Run c6 cut that to 0.18 ns, and run k9 took its clock stage, which
  is on main after `v1.1`, through the ECO rounds and the sign-off command (SIGNOFF PASS,
  core_clk skew 0.670 ns against 0.971 in k8, insertion 4.814 ns). It has not been built from an
  empty folder. The latest core sink is still a leaf that the clock stage delayed by 1.34 ns of
  balance cells on its estimate.
- In k9 the ECO's read-back was 0.104 ns optimistic on the worst path at the end of round two
  (+0.218 against +0.113 ns), where k6 and k7 read within 22 ps: the round rewired a 1 mm net
  on that path, whose estimate then read 111 fF of load against 157 fF extracted. The read-back
  keeps the extraction only for nets whose pins are unchanged; not fixed. One of k9's antenna buffers went on
  a clock net (ahead of `rd_b_rdata[23]_reg/CLK`), since the antenna step does not tell clock
  pins from data pins.
- The first ECO round still spends three antenna rounds (152, 33 and 8 nets in k7, cause in
  run a1), and its leftover nets take antenna buffers.
- 737 cells drive no load in k8's final database. 721 are the tree builder's dummy loads
  (`clkload*`, inverters and buffers up to bufinv_16 on the leaf nets), which the clock stage
  keeps although it rebuilds the tree above the leaves and balances the leaves with delay cells.
  16 are the buf_4 cells that synthesis put on the tied-low `scan_out` ports, left without load
  once the chains drive those ports. Neither is removed yet.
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
(6 minutes, since cut to seconds by commit 9762e8b). CI's own setting is 15 threads.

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
