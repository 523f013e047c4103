r1: wire estimates from the sign-off extraction
===============================================

``make rc`` (``scripts/derive_rc.tcl`` of commit ba3923a, 2 threads, 4 min 15 s) on the final
database of run e6 and the sign-off command's SPEF of it at ss and ff. It wrote
``flow/bbf/rc.tcl``, which the flow now sources where it sourced the platform's
``setRC.tcl``: in every stage that ``load_stage`` opens, in the ECO and in the clock
measurement without a SPEF. The estimates against the extraction below are at ss in the
functional mode with propagated clocks, all on e6's database. The placement rows are from the
script's own check. The global-route rows are from a session of the same checks with
``global_route`` added, which is not committed.

Cause
-----

Every stage before routing timed and repaired with the platform's values, which are fitted
over other designs. Run f1 saw the clock about 2 ns later than its placement estimate, ECO
round e1 saw +0.017 ns where sign-off read -0.966 ns, and run f4's worst path had buf_2 and
buf_4 repeaters sized for loads that the extraction doubled. On e6 the platform's placement
estimate still reads 0.40 ns more slack than the extraction.

The ss extraction (maximum rules) puts 1.67 ohm/um on met1 and met2 where the platform has
0.89, and 0.23 ohm/um on met3 and met4 where it has 0.16. The platform's resistances are
close to those of the ff extraction (0.94 and 0.13 ohm/um). Its via3 is a ninth of the
extraction's. Capacitance per routed micron is 2 to 26% above the platform's on every layer,
and routed wire is 8 to 12% longer than the Steiner tree that the estimate draws.

Lines from the log::

   detour signal h: routed 2487451 um, Steiner 2309206 um, ratio 1.077
   detour signal v: routed 1729924 um, Steiner 1545361 um, ratio 1.119
   slow layer capacitance: 37908 nets, fitted/extracted p10 0.829 median 0.950 p90 1.116
   slow layer and via resistance: 45327 nets, fitted/extracted p10 0.995 median 1.004 p90 1.015
   slow met1  0.1917 fF/um 1.6664 ohm/um
   slow signal per direction h 0.2154 v 0.2198 fF/um: 37908 nets, fitted/extracted p10 0.902 median 1.113 p90 1.350
   slow signal per direction h 1.0335 v 1.4855 ohm/um: 34965 nets, fitted/extracted p10 0.630 median 0.799 p90 1.203

Fix
---

Per-layer and per-cut values are least-squares fits over the routed signal nets, and one value
per direction is fitted against each net's Steiner lengths. The specification's section on
wire estimates gives the method and the ss values. The fast corner gets its own values:

.. list-table::
   :header-rows: 1

   * - ff
     - Capacitance (fF/um)
     - Resistance (ohm/um, ohm a cut)
   * - met1, met2, met3, met4
     - 0.163, 0.135, 0.183, 0.156
     - 0.938, 0.937, 0.126, 0.126
   * - mcon, via, via2, via3
     -
     - 9.39, 4.69, 3.54, 3.41
   * - signal, horizontal and vertical
     - 0.180, 0.181
     - 0.580, 0.834
   * - clock, horizontal and vertical
     - 0.169, 0.166
     - 0.458, 0.469

Before and after
----------------

Ratios are estimated over extracted, as median and 90th percentile. Wire capacitance is taken
over the 37,686 signal nets of 1 fF or more, wire delay over the 86,389 loads whose extracted
wire delay is 1 ps or more, and slew over all 140,151 signal loads.

.. list-table::
   :header-rows: 1

   * - Parasitics at ss
     - Wire capacitance
     - Wire delay
     - Slew at loads
     - WNS (ns)
     - Pins over the slew limit
   * - Placement estimate, platform values
     - 0.88, 1.06
     - 0.46, 0.98
     - 0.93, 1.00
     - +0.700
     - 0
   * - Placement estimate, ``rc.tcl``
     - 1.11, 1.34
     - 0.68, 1.43
     - 1.03, 1.12
     - +0.070
     - 130
   * - Global-route estimate, platform values
     - 1.09, 1.85
     - 0.57, 0.84
     - 1.00, 1.12
     - +0.073
     - 0
   * - Global-route estimate, ``rc.tcl``
     - 1.25, 2.12
     - 0.98, 1.33
     - 1.07, 1.19
     - -0.485
     - 110
   * - Sign-off extraction
     -
     -
     -
     - +0.303
     - 0

The placement estimate moves from 0.40 ns optimistic to 0.23 ns pessimistic. Its worst path
(``u_writer.s1_select_q[5]_reg`` to ``u_writer.s2_last_over_q[0]_reg``, +0.068 ns in its path
report) reads
+0.345 ns on the extraction. The 0.27 ns are spread over its twenty stages, most of them on
short nets that the estimate loads up to 25% more (``_38554_/Y``, a222oi_1: 1.100 ns on 16 fF
against 0.991 ns on 13 fF). The fit per direction follows the long nets, which carry about 0.22 fF per
Steiner micron against 0.192 on nets under 50 um. The 130 pins over the slew limit are far
loads of nets that the ECO rounds brought just under 1.5 ns on the extraction (worst
``u_banks.g_bank[7].u_bank.u_sram/addr0[5]`` at 1.81 ns).

The global-route estimate gets the wire delay right at the median with the new values (0.98)
and was at 0.57 with the platform's. It already overstates capacitance with the platform's
values (median 1.09, 90th percentile 1.85), probably because it draws its wires to grid cells
and not to pins, and the new values add to that. Its WNS falls to -0.485 ns against +0.303 ns extracted. With
the platform's values its WNS came out near the extraction only because too little resistance
offset too much capacitance.

Not done and open
-----------------

- No stage of the flow has run with ``rc.tcl``. The repairs at placement and after global
  route will now see more load than before. How much area and how many buffers that costs, and
  what it does to the routed and extracted slack, is unknown until the next full run.
- ``global_route`` in the check session returned in 5 s without a line from the router, and
  the estimate then warned of a missing route to 228 pins (EST-0026, 456 lines). We did not
  trace which route it used, so the global-route rows are less certain than the placement
  rows.
- The clock values are fitted but reach only the clock tree builder. On e6 the placement
  estimate timed the clock nets with the signal values: a leaf net of ``core_clk`` got
  44.0 fF and the same wire delays with the clock values, with met3 and met4 and with a
  clock resistance over 100 times higher, and changed only when the signal values changed. The clock
  stage still sets its clock wires to met3 and met4 for the tree builder. The routed clock
  nets of e6 show 0.82 ohm per Steiner micron against met3's 0.23, with about the same
  capacitance, because their leaf ends run on met1 and met2.
- li1, met5 and via4 carry no routed signal wire in e6 and keep the platform's values. The
  typical corner is not derived, since the flow has none.
- ``rc.tcl`` is not among the make prerequisites of the flow stages, so a new ``make rc``
  does not rebuild them.
