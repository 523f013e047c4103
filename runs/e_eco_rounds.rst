e1 to e5: ECO rounds on run f4
==============================

Runs e1 to e5 are the five ECO rounds below.

The ECO stage (``flow/bbf/eco.tcl``) on the routed database of run f4 (flow of commit b593ae9),
each round in two sessions (shift-mode hold, then the functional repairs and the routing of
every change), 12 threads, in a build folder of its own. Rounds 1, 2, 3 and 5 were filled by
``flow/bbf/finish.tcl`` of commit 358dce1 (which places a fill_1 beside each conb_1 and and2_0
before the filler: 247 in each fill), streamed, and signed off by ``signoff run
signoff/bbf.toml -j 14 --record`` (both modes, ss, tt and ff); round 4 was not. Figures from
the repair commands are their own, on the extraction, and not sign-off's.

Round 1 (run e1)
----------------

Script of commit 5485ea3; the parasitics were the sign-off command's SPEF of f4 at ss and ff,
copied in as ``route_slow.spef`` and ``route_fast.spef``.

- Shift mode: 10 hold buffers, scan hold from -0.049 to +0.030 ns.
- Functional: ``repair_design`` cleared 160 slew and 31 capacitance misses (110 cells resized,
  25 buffers); ``repair_timing`` took setup from -0.809 to +0.017 ns; 148 cells new, resized
  or moved and 390 nets routed again; detailed route 5,439 markers to 0; one antenna round
  (14 nets, 115 diodes) routed to 0; 2,579 s; utilization 47.00%.
- Sign-off: SIGNOFF FAIL, 24 passed. Antenna and drc failed only on their pending rows (the
  fill's guards removed the npc.2 marker; no net over the antenna ratio), and the rows are
  removed. Scan hold met at ff. Open: setup -0.966 ns at ss on 5 endpoints
  (``phase[1]_reg`` to ``rd_b_rdata[24]_reg``), clock-pin edge 173.69 ps at typical on 21
  pins, slew at ss on 456 pins (up to 5.17 ns, behind clkbuf_1 repeaters that the ECO had
  added), capacitance at ss on 26 pins.

Diagnosis. OpenSTA in OpenROAD on the result with the sign-off SPEF gave the sign-off figure to the
picosecond (-0.966 ns), so the gap lay in the ECO's view of what it changed. Every net that a
repair touched lost its extracted parasitics and, with no estimate set, was timed with no wire
at all (EST-0027 in the log): ``repair_design`` chose clkbuf_1 repeaters for wires of up to
285 fF, and ``repair_timing`` saw +0.017 ns. The 21 clock pins over 150 ps share the leaf
``clkbuf_leaf_126_core_root_clk`` with the link SRAM's clk0 pin, which lies 453 um away on the
far edge of the macro; the SRAM pin itself loads only 6.9 fF.

Round 2 (run e2)
----------------

Script with estimates from placement under the SPEF (changed nets are estimated, not
wireless), margins of 10% on slew and capacitance and 0.1 ns on setup, an own driver beside
the leaf for each SRAM clock pin more than 200 um from the leaf that it shares with other
pins (4 pins: clk0 of banks 2, 6 and 7 and of the link SRAM), and the parasitics of round 1
extracted by ``flow/bbf/extract.tcl``.

- Shift mode: no hold miss, no change.
- Functional: start WNS -0.97 ns, TNS -1.80 ns. ``repair_design`` 216 slew and 42 capacitance
  misses (139 resized, 42 buffers); ``repair_timing`` -0.324 to +0.130 ns (4 cells sized up);
  no hold miss. 189 cells new, resized or moved, the largest move 152.3 um; 518 wires removed.
  Detailed route 6,339, 1,215, 956, 167, 96, 46, 37, 37, 0 markers; one antenna round (13
  nets) added 202 diodes over five iterations, 22 of them on the same nets in each of the last
  three, with the warning that on a detailed route one iteration is meant (GRT-0121); its
  detailed route 2,419 to 0 markers. 0 markers, 0 antenna nets, utilization 47.02%, 2,340 s.
- Sign-off: SIGNOFF FAIL, 26 passed; clocks failed only on its pending row (the split SRAM
  clock pins took the 21 pins under 150 ps), now removed; DRC 0 markers, LVS passes; open:
  setup -0.140 ns at ss on 1 endpoint, slew at ss on 276 pins (up to 1.89 ns), capacitance on
  11 pins at ss and 7 at tt.

Diagnosis. The remaining slew misses lie on the far loads of long nets whose driver is inside
the limit (``place7659/X`` at 1.24 ns drives 34 loads that see up to 1.60 ns):
``repair_design`` judges the driver on its own wire estimate and left them. The capacitance
misses are 2 register outputs and 9 SRAM dout1 pins (up to 33 fF against the view's 27.56 fF).
Setup: the repair saw +0.130 ns and the extraction of its wires read -0.140 ns, a gap of
0.27 ns on the repaired path.

Round 3 (run e3)
----------------

Script of commit c79b490: before any repair, each net whose worst load on the extraction
is over 95% of the slew limit, or whose driver is over its capacitance limit, gives its farther
half of loads to a buf_8 at their centroid (a single far load: half way to it; an SRAM output:
all its loads, beside the pin); a setup margin of 0.3 ns; one antenna iteration a round.

- Shift mode: no hold miss, no change.
- Functional: start WNS -0.14 ns; 46 nets split (9 of them SRAM dout1 pins); ``repair_design``
  31 slew and 11 capacitance misses (6 resized, 5 buffers); ``repair_timing`` -0.105 to
  +0.347 ns on 10 endpoints (14 resized, 2 buffers); no hold miss. 73 cells new, resized or
  moved, the largest move 209.6 um (the repeater half way along the net of ``place4615/X``,
  asked for at (1996.2, 1500.2) um and legalized that far away); 116 wires removed. Detailed route to 0 markers; no net over
  the antenna ratio after it, so no antenna round; utilization 47.04%; 1,716 s.
- Sign-off: SIGNOFF FAIL; slack failed only on its pending row (setup met, WNS +0.120 ns at
  ss; hold +0.031 ns at ff), now removed; clocks, antenna, lvs pass; DRC 0 markers (4,304 s); open:
  electrical only, slew over 1.5 ns on 43 pins at ss and 10 at tt (up to 2.96 ns) and
  capacitance on 2 pins at ss.

Diagnosis. Of the nets split, those in the channel above the banks (y about 1,500 um) came
out with longer wires than the split assumed: ``place7671/X`` (buf_6, 19 loads at 1.52 ns in
e2) now drives 9 loads and the new buffer with 643.2 fF and 2.96 ns at the buffer's input;
``place5970/X`` and ``place4641/X`` stay over the limit. The remaining SRAM pin is
``u_banks.g_bank[0].u_bank.u_sram/dout1[16]`` at 28.72 fF against 27.56. Not tried here: a
fourth round that sizes such drivers up instead of splitting them in the channel, and a
repeater location checked for free sites before the legalizer moves it.

Trial of a fourth round (not filled, not signed off)
----------------------------------------------------

A copy of the script of commit c79b490, not committed, on e3's database and its own
extraction (``flow/bbf/extract.tcl``): a net over the limits whose driver is a buffer below
buf_16 has the driver sized up to buf_16 instead of being split; the shift-mode session was
skipped (none of rounds 2 and 3 changed anything there). A first attempt that sized the
drivers in the middle of the splits stopped with EST-0104; sizing them after the splits ran.

- 8 drivers sized up (``place7671``, ``place5970``, ``place4641`` among them), 3 nets split
  (one SRAM dout1 pin); ``repair_design`` 29 slew and 10 capacitance misses, 1 buffer; setup
  repaired with the 0.3 ns margin; detailed route 871 to 0 markers; one antenna round (3
  nets) routed to 0; utilization 47.04%; 1,383 s.
- OpenSTA in OpenROAD at ss on the flow's extraction of the result (not sign-off's): no pin over its
  capacitance limit; slew over 1.5 ns on 90 pins of two nets, ``wire10732/X`` (buf_16, 78
  loads, up to 1.98 ns) and ``_42004_/X`` (mux2_8, 12 pins, up to 1.58 ns); WNS +0.27 ns.
  None of the eight sized drivers is among them; which stage put 78 loads on ``wire10732``
  was not traced.

Round 4 (run e4)
----------------

Rules of commit edd5ba0 but for its antenna fallback and its report of legalization moves,
which were added after this round; e3's database and its extraction by the flow. Each net over
the limits on the extraction is mended in this order: an SRAM output gives its loads to a buffer
beside the pin; each group of loads (within 150 um of its farthest member) more than 600 um from
the driver gets a chain of buf_8 repeaters, one each 600 um on the straight line; a buffer driver
below buf_16 is sized up; any other driver gives its farther half of loads to a buffer.

- Shift mode: no hold miss, no change.
- Functional: start WNS +0.12 ns, 43 pins over the slew limit at ss (the count of sign-off's
  run on e3). 11 repeaters on 10 nets (``place7671``, ``place5970`` and ``place4641`` among
  them), the SRAM pin ``dout1[16]`` of bank 0 split, ``place4668`` sized from buf_6 to buf_16;
  ``repair_design`` 1 buffer; ``repair_timing`` +0.120 to +0.295 ns. 16 cells new, resized or
  moved, the largest move 221.2 um; 21 wires removed. Detailed route to 0 markers. Antennas: 2
  nets, then 1, 1 and 1 after three diode rounds (30, 19 and 12 diodes); the last was the
  input of ``load_split_910743`` (a buf_8 behind an 855 um net) at 494 against 400 on met2.
  Utilization 47.04%; 2,075 s.
- OpenSTA in OpenROAD at ss on the flow's extraction of the result (not sign-off's): slew over
  1.5 ns on 2 pins (``_42533_/X`` and ``_42529_/X``, mux2_8 with 26 loads each, 1.71 and
  1.70 ns); no pin over its capacitance limit; WNS +0.26 ns.

Diagnosis. The nets that rounds 3 and 4 left over the limit are long wires, not weak drivers:
their loads lie 650 to 2,100 um from the driver, where the wire's resistance sets the edge
(the trial below has a buf_16 at 1.98 ns into one load 2.1 mm away). The remaining antenna net
kept its violation through three rounds of diodes, so the script now puts a buf_16, whose gate
is twice a buf_8's, beside each pin that the diodes leave.

Round 5 (run e5)
----------------

Script of commit edd5ba0 on e4's database and its extraction.

- Shift mode: 4 hold buffers on scan data inputs, scan hold at ff from +0.026 to +0.031 ns
  (both inside the 0.03 ns margin, so these are margin repairs).
- Functional: start WNS +0.26 ns, 2 pins over the slew limit at ss. 6 repeaters on 3 nets
  (the bank row muxes ``_42533_``, ``_42529_`` and ``_42004_``); each was asked for on the
  straight line to its loads, inside a bank, and legalization moved them 108.6 to 184.0 um to
  the rows beside the banks. ``repair_design`` 1 buffer, 1 cell resized; ``repair_timing``
  +0.262 to +0.335 ns. 9 cells new, resized or moved; 9 wires removed. Detailed route 278
  markers to 0. Antennas: 6 nets, then 2 and 0 after two diode rounds (36 and 20 diodes), so
  the buffer fallback was not used. Utilization 47.05%; 1,755 s.
- OpenSTA in OpenROAD at ss on the flow's extraction of the result: no pin over its slew
  limit; WNS +0.26 ns. The report of capacitance violators was empty.
- Sign-off: SIGNOFF OPEN, 28 passed; slew met at every corner in both modes; setup +0.264 ns
  at ss, hold +0.031 ns at ff; DRC 0 markers (4,693 s); open: electrical, capacitance at ss on
  one pin in both modes, ``u_banks.g_bank[3].u_bank.u_sram/dout1[18]`` at 27.93 fF against
  27.56.

Diagnosis. The full report of ``report_check_types -max_capacitance`` lists that pin 0.37 fF
over its limit on the flow's extraction too, while the same command with ``-violators``, which
the rounds had used, lists nothing. Which change of round 5 took the pin over was not traced.
Round 6 reads every pin's slack from the full report and mends each driver within 5% of its
limit.

Round 6 (run e6)
----------------

Script of commit e614b87 on e5's database and its extraction.

- Shift mode: no hold miss, no change.
- Functional: start WNS +0.26 ns, no pin over the slew limit; four SRAM outputs within 5% of
  their capacitance limit (``dout1[8]`` of bank 1, ``dout1[6]``, ``dout1[12]`` and
  ``dout1[18]`` of bank 3) each give their loads to a buf_8 beside the pin; ``repair_timing``
  +0.264 to +0.304 ns (one cell sized up). 5 cells new, resized or moved. Detailed route 15
  markers to 0; no antenna violation. Utilization 47.05%; 1,180 s, of which 11 minutes went to
  the full slew report behind the count of slew violators (commit 3a009f0 counts them from the
  report of violators again).
- Sign-off (the signoff folder of commit 5150863, without the electrical pending row):
  SIGNOFF PASS, 29 passed. Setup +0.304 ns at ss (``read_pointer[1]_reg`` to
  ``pdu_type[3]_reg`` in carrier B's GSE encapsulator), hold +0.031 ns at ff, recovery met
  with 5.25 ns to spare; slew and capacitance met at every corner in both modes; DRC 0 markers
  (4,355 s), LVS passes; IR drop 0.89% on VDD and 0.88% on VSS, power 178.27 mW (estimates:
  the SRAM views are typical only). A first sign-off run of e6, stopped after 14 minutes,
  had passed every electrical item and failed only on the stale pending row.
  Lines of its summary::

      PASS  electrical   19 of 19 items passed, 439 s
      PASS  slack        45 of 45 items passed, 452 s
      PASS  ir           2 of 2 items passed, 948 s
      PASS  lvs          11 of 11 items passed, 2119 s
      PASS  drc          3 of 3 items passed, 4354 s
      SIGNOFF PASS bbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- Project's scripts on the final database: scan shift 16 of 16 chains pass; clock targets
  miss on core_clk (5.154 ns insertion, 1.105 ns skew) and scan_clk (5.207 ns, 1.298 ns), as
  in every run before; utilization 47.04%.

Sign-off of each round
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - f4 (routed)
     - Round 1
     - Round 2
     - Round 3
     - Round 5
     - Round 6
   * - Verdict
     - FAIL, 23 passed
     - FAIL, 24 passed
     - FAIL, 26 passed (clocks failed only on its pending row)
     - FAIL, 27 passed (slack failed only on its pending row)
     - OPEN, 28 passed
     - PASS, 29 passed
   * - Setup at ss
     - -1.165 ns, 9 endpoints
     - -0.966 ns, 5 endpoints
     - -0.140 ns, 1 endpoint
     - met, +0.120 ns
     - met, +0.264 ns
     - met, +0.304 ns
   * - Scan hold at ff
     - -0.049 ns, 10 endpoints
     - met
     - met
     - met
     - met
     - met
   * - Slew at ss (pins, worst)
     - 1,443, 3.50 ns
     - 456, 5.17 ns
     - 276, 1.89 ns
     - 43, 2.96 ns
     - 0
     - 0
   * - Capacitance at ss (pins)
     - 127
     - 26
     - 11
     - 2
     - 1 (an SRAM dout1 pin, 27.93 fF)
     - 0
   * - Clock-pin edge at tt
     - 173.8 ps, 21 pins
     - 173.69 ps, 21 pins
     - passes
     - passes
     - passes
     - passes
   * - Antenna nets
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
   * - DRC markers
     - 1 (npc.2)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - LVS
     - passes
     - passes
     - passes
     - passes
     - passes
     - passes
   * - core_clk, scan_clk insertion (project's script, ss)
     - 5.18, 5.23 ns
     -
     - 5.14, 5.19 ns
     - 5.15, 5.20 ns
     - 5.154, 5.207 ns
     - 5.154, 5.207 ns
   * - core_clk, scan_clk skew
     - 1.13, 1.33 ns
     -
     - 1.09, 1.28 ns
     - 1.10, 1.29 ns
     - 1.105, 1.298 ns
     - 1.105, 1.298 ns
   * - Utilization (stage report)
     - 46.98%
     - 47.00%
     - 47.02%
     - 47.04%
     - 47.05%
     - 47.05%
   * - Scan shift, 16 chains of the final netlist
     - 16 passed
     - 16 passed
     - 16 passed
     - 16 passed
     - 16 passed
     - 16 passed
