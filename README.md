# Korimako-BBF

Korimako-BBF (`bbf`) is the DVB-S2 downlink frame assembler and beam switch of a
regenerative satellite payload processor. It takes decoded uplink PDUs on a 32-bit
stream at 60 MHz, queues them by beam and class in a paged buffer of eight
512x32 SRAM banks, and feeds two modulators at 66 MHz each. For every frame it
builds the 80-bit BBHEADER and a data field of GSE packets, fragments and
padding, following each carrier's dwell plan across the beams. The block is one
flat level on sky130hd with a 75 MHz core clock and nine SRAM macros, so there is
no hierarchy to time flat.

![Routed design, run e3](runs/e3_route.png)

The figures below come from run e3: the routed database of run f4 (the third full run from RTL
to GDS, flow of commit b593ae9, 12 threads) after three ECO rounds (e1 with `flow/bbf/eco.tcl`
of commit 5485ea3, e2 with that of commit 4e5c6e4, e3 with that of commit c79b490), filled
and streamed by the flow of commit c79b490, and signed off by `signoff run signoff/bbf.toml
-j 14 --record`. `runs/e_eco_rounds.rst` records the rounds, `runs/f4_third_full_run.rst` the
run below them, and `runs/index.rst` lists every run. The design is **not signed off**: the
command's run on e3 passed 27 checks, failed slack only on its pending row (every slack item
passed; the row is removed) and leaves electrical open (slew on 43 pins, capacitance on 2),
and the project's clock measurement misses insertion and skew on two clocks. Every
open item stands in `signoff/pending` with its figure. `make gds` from a clean checkout runs
the flow of the latest commit, which has not been run from RTL in one piece: its stages up to
routing are those of run f4 but for the clock stage's removal of dummy loads (commit bb87798,
tried on the clock stage only), and its three ECO rounds would all run with the script of
commit c79b490. The RTL is frozen at commit 1b09e89. Power and IR drop rest on the
typical-only SRAM views and are estimates.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk | 13.333 ns (75 MHz) | met: setup WNS +0.120 ns at ss (f4 routed: -1.165 ns on 9 endpoints) | e3, extracted |
| dec_clk | 16.667 ns (60 MHz) | met at ss | e3 |
| moda_clk, modb_clk | 15.15 ns (66 MHz) | met at ss | e3 |
| scan_clk | 40 ns (25 MHz) | setup and hold met (f4 routed: hold -0.049 ns at ff) | e3 |
| Hold | met at ss and at ff, 50 ps uncertainty | met in both modes at ss, tt and ff, worst +0.031 ns at ff | e3 |
| Setup and hold uncertainty | 3% of each period, 50 ps | in both SDCs; `sdc` passes | e3 |
| Ingress ports | 7.5 ns in and out of 16.667 ns | in the SDC; `constrained` passes | e3 |
| Carrier ports | 7.0 ns in, 8.0 ns out of 15.15 ns | in the SDC; `constrained` passes | e3 |
| Clock skew | 0.6 ns core_clk, 0.5 ns others | core_clk 1.10 ns, dec 0.06, moda 0.08, modb 0.06, scan_clk 1.29 ns (extracted, ss) | e3 |
| Insertion delay | 3.5 ns core_clk, 3.0 ns others | core_clk 5.15 ns, dec 2.13, moda 2.10, modb 2.20, scan_clk 5.20 ns (extracted, ss) | e3 |
| Recovery and removal | met on every reset flop | met at ss, tt and ff | e3 |
| Starting utilization | 45% | 45.06% with taps before placement, 47.03% routed (project's script on the final database) | f4, e3 |
| Outline | 1.6:1, long side east-west | core 3342.36 x 2088.96 um (1.600) | e3 |
| Routing layers | signals met1 to met4, met5 grid | routed on met1 to met4, 0 router markers, 0 DRC markers in the kit deck; `routing` and `drc` pass | e3 |
| Static IR drop | 3% per rail at 5 mW per SRAM | 0.89% on VDD, 0.88% on VSS (estimate; 178 mW in all, estimate) | e3 |
| Placed cells | about 38,000 | 37,730 logic cells in the sign-off command's count; 40,884 from synthesis | e3 |
| Ingress acceptance | 100% | 100% | bench, workload |
| Carrier words per cycle in a frame | 100% | 100% | bench, workload |
| Request to first BBHEADER word | at most 6 cycles | 3 | bench, workload |
| Restart to ready | at most 64 cycles | 42 | bench, workload |
| Stops and restarts per carrier | at least 10 | 11 | bench, workload |
| PDUs lost, repeated, reordered or corrupted | 0 | 0 | bench, workload |

## Closed and open

Closed:

- RTL of every unit at full size (`NUM_BEAMS` = 12), frozen at 1b09e89.
- Testbench: all eleven runs pass on the RTL; mutants 26 of 30 over all modules and
  19 of 20 in control logic; coverage 99.1% of lines and 97.1% of branches (all in CI).
- Floorplan, power grid, taps, scan chains (16, one clock domain each), placement,
  clock trees, routing, ECO rounds on the extracted design, fill and GDS from `make gds`.
- Sign-off checks that pass on e3: lock, design, size, structure, bench, coverage, equiv,
  crossings, grid, antenna, parasitics, gatesim (22 of 22), macros, corners, rtl (every
  register and SRAM input proved against the RTL), mutants, power, placement, exceptions,
  clocks, constrained, sdc, routing, ir, lvs, drc (the kit deck) and goals; slack failed only
  on its pending row, which is removed since all its items passed. `runs/signoff.csv` holds
  the recorded figures of e3.
- Timing in both modes at ss, tt and ff: setup (the last miss, -1.165 ns on f4, closed by the
  ECO rounds), hold, recovery and removal.
- Clock-pin edges under 150 ps at typical on every clock pin (the SRAM clock pins far from
  their leaf got drivers of their own in the ECO).
- Antennas and the kit's DRC deck (the npc.2 marker of f4 closed by the fill's guards).
- Scan shift simulation through all sixteen chains of e3's final netlist (16 passed; the
  self-test with one tied scan input fails one chain).
- Four-state reset simulation in Icarus (75 passed, in CI).
- Clock skew and insertion of dec_clk, moda_clk and modb_clk.

Open (each stands in `signoff/pending` with its figure and cause):

- Slew over 1.5 ns on 43 pins at ss (10 at tt), up to 2.96 ns, and capacitance on 2 pins at
  ss (place7671/X 643.2 fF against 495.3, one SRAM dout1 pin 28.72 fF against 27.56). The
  third round split 46 nets on the extraction; those in the channel above the banks (y about
  1,500 um) came out with longer wires than the split assumed, and one repeater meant for the
  middle of a wire was moved 209.6 um by legalization.
- core_clk and scan_clk insertion 5.15 and 5.20 ns against 3.5 and 3.0 ns, skew 1.10 and 1.29 ns
  against 0.6 and 0.5 ns; this target has missed in every run (t1, c2, f1, c3, f4, e2, e3)
  and stays listed with its cause.
- `make gds` from a clean checkout has not been run in one piece with the flow of the latest
  commit (see above).
- The review case in which both carriers' plans alternate on two beams: one carrier sends
  about half its frames as padding (`FIGURE ownership_pad_pct` 52.7 in the bench).
- The specification's lock plans 76,000 cells where the requirements give about 38,000; the
  `size` check passes either way.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command on the lock, the design rules, the testbench, the
mutants and coverage, then the four-state reset simulation; it synthesizes and
places the block, checks the placed design against both SDCs, runs `signoff run
--early` on it and holds it to the floorplan and scan targets with
`scripts/check_floorplan.tcl`. A clean run takes about 35 minutes on 15 cores.

`make signoff` rebuilds the block from a clean checkout to GDS (synthesis,
floorplan, placement, clock trees, shift-mode hold, routing, three ECO rounds, fill, GDS)
and runs `signoff run signoff/bbf.toml` with both modes at the slow, typical and fast
corners, then the project's own scripts on the same build: the scan shift simulation
through every chain of the final netlist, the four-state reset simulation, and the
measurement of clock insertion, skew and utilization (`scripts/clock_targets.tcl`), which
the sign-off command does not make. On 15 cores it takes about three hours to the routed
database on 12 threads (run f4: detailed routing and its antenna rounds 100 minutes), about
30 to 45 minutes an ECO round (e2: 2,340 s, e3: 1,716 s), and 80 minutes of sign-off, most of it the DRC deck.

`make eco` runs the ECO rounds. Each starts from the routed database or the round before,
with its OpenRCX extraction at ss and ff (`flow/bbf/extract.tcl`, the sign-off extraction's
via resistances), mends shift-mode hold in one session, then in a second session splits the
nets that the extraction puts over the slew or capacitance limit, repairs slew, capacitance,
setup and hold with the case analysis lifted and with margins for the estimates of the nets
it changes, gives far SRAM clock pins a driver of their own, and routes every change with its
antenna repair. The fill starts from the third round (`BBF_FINISH_FROM`, default `eco3`;
`route`, `eco` or `eco2` start it earlier).

Other targets: `make synth`, `make cell-count`, `make floorplan`, `make place`,
`make clock`, `make route`, `make final`, `make gds`, `make views` (abstract
LEF, one Liberty model per corner, netlist, SDC; the SPEF is the sign-off
command's extraction), `make clock-targets`, `make check-floorplan-selftest`,
`make check-placed-selftest`, `make clock-targets-selftest`, `make
gds-selftest`, `make xcheck-selftest`, `make scan-shift`, `make
scan-shift-selftest`, `make model`, `make model-test`.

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
| `tests/` | vectors written by `model/gen_cases.py`, the four-state and scan shift benches |
| `constraints/` | SDC for the `func` and `scan` modes |
| `flow/` | Tcl flow library (`flow/lib`) and the block's stage scripts (`flow/bbf`) |
| `mk/` | make fragments |
| `scripts/` | checks of the project's own and the GDS streaming |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes, clock and reset map |
| `runs/` | run table and records |
