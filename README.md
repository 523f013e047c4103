# Korimako-BBF

Korimako-BBF (`bbf`) is the DVB-S2 downlink frame assembler and beam switch of a
regenerative satellite payload processor. It takes decoded uplink PDUs on a 32-bit
stream at 60 MHz, queues them by beam and class in a paged buffer of eight
512x32 SRAM banks, and feeds two modulators at 66 MHz each. For every frame it
builds the 80-bit BBHEADER and a data field of GSE packets, fragments and
padding, following each carrier's dwell plan across the beams. The block is one
flat level on sky130hd with a 75 MHz core clock and nine SRAM macros, so there is
no hierarchy to time flat.

![Routed design, run e2](runs/e2_route.png)

The figures below come from run e2: the routed database of run f4 (the third full run from RTL
to GDS, flow of commit b593ae9, 12 threads) after two ECO rounds (e1 with `flow/bbf/eco.tcl`
of commit 5485ea3, e2 with that of commit 4e5c6e4), filled and streamed by the flow of
commit 358dce1, and signed off by `signoff run signoff/bbf.toml -j 14 --record`.
`runs/e_eco_rounds.rst` records the rounds, `runs/f4_third_full_run.rst` the run below them,
and `runs/index.rst` lists every run. The design is **not signed off**: the command's run on
e2 passes 26 checks and leaves two open (slack, electrical), and the project's clock
measurement misses insertion and skew on two clocks. Every open item stands in
`signoff/pending` with its figure. `make gds` from a clean checkout runs the flow of the
latest commit, which has not been run from RTL in one piece: its stages up to routing are
those of run f4 but for the clock stage's removal of dummy loads (commit bb87798, tried on the
clock stage only), and it adds a third ECO round. The RTL is frozen at commit 1b09e89. Power
and IR drop rest on the typical-only SRAM views and are estimates.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk | 13.333 ns (75 MHz) | setup WNS -0.140 ns at ss on 1 endpoint (f4 routed: -1.165 ns on 9) | e2, extracted |
| dec_clk | 16.667 ns (60 MHz) | met at ss | e2 |
| moda_clk, modb_clk | 15.15 ns (66 MHz) | met at ss | e2 |
| scan_clk | 40 ns (25 MHz) | setup and hold met (f4 routed: hold -0.049 ns at ff) | e2 |
| Hold | met at ss and at ff, 50 ps uncertainty | met in both modes at ss, tt and ff | e2 |
| Setup and hold uncertainty | 3% of each period, 50 ps | in both SDCs; `sdc` passes | e2 |
| Ingress ports | 7.5 ns in and out of 16.667 ns | in the SDC; `constrained` passes | e2 |
| Carrier ports | 7.0 ns in, 8.0 ns out of 15.15 ns | in the SDC; `constrained` passes | e2 |
| Clock skew | 0.6 ns core_clk, 0.5 ns others | core_clk 1.09 ns, dec 0.06, moda 0.08, modb 0.06, scan_clk 1.28 ns (extracted, ss) | e2 |
| Insertion delay | 3.5 ns core_clk, 3.0 ns others | core_clk 5.14 ns, dec 2.13, moda 2.10, modb 2.20, scan_clk 5.19 ns (extracted, ss) | e2 |
| Recovery and removal | met on every reset flop | no recovery or removal endpoint among the misses at ss, tt or ff | e2 |
| Starting utilization | 45% | 45.06% with taps before placement, 47.02% routed | f4, e2 |
| Outline | 1.6:1, long side east-west | core 3342.36 x 2088.96 um (1.600) | e2 |
| Routing layers | signals met1 to met4, met5 grid | routed on met1 to met4, 0 router markers, 0 DRC markers in the kit deck; `routing` and `drc` pass | e2 |
| Static IR drop | 3% per rail at 5 mW per SRAM | 0.89% on VDD, 0.88% on VSS (estimate; 178 mW in all, estimate) | e2 |
| Placed cells | about 38,000 | 37,730 logic cells in the sign-off command's count; 40,884 from synthesis | e2 |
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
- Sign-off checks that pass on e2: lock, design, size, structure, bench, equiv, coverage,
  crossings, antenna, grid, parasitics, macros, gatesim (22 of 22), corners, rtl (every
  register and SRAM input proved against the RTL), mutants, power, placement, exceptions,
  constrained, sdc, routing, ir, lvs, drc (the kit deck, 0 markers) and goals; clocks failed
  only on its pending row, which is removed since all its items passed. `runs/signoff.csv`
  holds the recorded figures of e2.
- Hold in both modes at ss, tt and ff, scan-mode hold included; no recovery or removal miss
  at any corner.
- Clock-pin edges under 150 ps at typical on every clock pin (the SRAM clock pins far from
  their leaf got drivers of their own in the ECO).
- Scan shift simulation through all sixteen chains of e2's final netlist (16 passed; the
  self-test with one tied scan input fails one chain).
- Four-state reset simulation in Icarus (75 passed, in CI).
- Clock skew and insertion of dec_clk, moda_clk and modb_clk.

Open (each stands in `signoff/pending` with its figure and cause):

- Setup at ss: -0.140 ns on 1 endpoint, `phase[1]_reg` to `rd_b_rdata[24]_reg`, through
  repair buffers of drive 2 and 4 on 110 to 210 fF of extracted load. The ECO round repaired
  it to +0.130 ns on its estimates of the nets it changed; the third round keeps a margin of
  0.3 ns for that gap.
- Slew at ss on 276 pins (up to 1.89 ns) at the far loads of long nets whose driver is inside
  the limit, and capacitance on 11 pins at ss (two register outputs, SRAM dout1 pins up to
  33.0 fF against the view's 27.56 fF). `repair_design` judges a net at its driver on its own
  estimate; the third round splits such nets on the extraction.
- core_clk and scan_clk insertion 5.14 and 5.19 ns against 3.5 and 3.0 ns, skew 1.09 and
  1.28 ns against 0.6 and 0.5 ns; this target has missed in every run (t1, c2, f1, c3, f4,
  e2) and stays listed with its cause.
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
40 minutes an ECO round (e2: 2,340 s), and 80 minutes of sign-off, most of it the DRC deck.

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
