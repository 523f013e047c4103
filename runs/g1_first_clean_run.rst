g1: make signoff from a clean checkout, stopped at the route stage
==================================================================

``make signoff`` in an empty build folder of a clean clone of commit c53dabb, 12 threads: the
first run with the block's wire estimates (run r1), repeaters on nets over 600 um, the clock
pins at 0.655 of the die width and no port buffers on the clocks (run c4). It was stopped in
the route stage twice, and its route stage then ran again with the fixes below as trials
g1b, from the run's own shift-mode hold database.

Stage times and figures
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures (ss, estimates with the block's wire values)
   * - synthesis, floorplan
     - about 90
     - 40,893 cells
   * - global placement (``global.tcl``)
     - 1,306
     - WNS -0.401 ns, utilization 45.72%
   * - placement (``place.tcl``)
     - 99
     - 318 slew and 134 capacitance misses, 1,237 buffers on 936 nets; WNS -1.99 ns, TNS
       -6.86 ns
   * - clock trees
     - 400
     - WNS -0.755 ns after repair; core_clk insertion 4.478 ns, skew 0.291; scan_clk 4.544
       and 0.291; dec, moda, modb 2.09, 2.00 and 2.02 ns (``scripts/clock_targets.tcl`` on
       ``clock.odb``)
   * - shift-mode hold
     - 40
     - 34 hold buffers
   * - global route
     - 1,489
     - 110 overflowing edges (95 on met3), 6.33 m of wire (f4: 0 and 5.68 m)

What failed
-----------

- With ``-max_wire_length`` in every ``repair_design``, the repair at global route made no
  progress in 25 minutes. A stack sample showed each new repeater rerouting the design
  incrementally (``EstimateParasitics::ensureWireParasitic`` into ``FastRouteCore::run``),
  which is slow in a congested route. Commit 1e151ba keeps the long-net repeaters at
  placement only.
- Without it, the same repair took 22 minutes for 341 buffers and 211 resized cells (310 slew
  and 55 capacitance misses), and the incremental global route that legalizes them stopped
  the stage with ``GRT-0116 Global routing finished with congestion``.

The congestion lies in one column of global routing cells west of the link macro (x 1,421 to
1,428 um, y 1,490 to 1,650 um), where the east-west traffic of the north band passes under the
macro. Cell density there is 0.45 to 0.57, like the rest of the band, so it is routing demand
and not a crowded placement. The global route of the same database with other reserves:

.. list-table::
   :header-rows: 1

   * - Reserve met1, met2, met3, met4
     - Overflow
     - Wire (m)
     - Time at 3 threads (s)
   * - 0.30, 0.30, 0.20, 0.10 (the stage as it was)
     - 110
     - 6.33
     - 1,489 at 12 threads
   * - 0.30, 0.30, 0.10, 0.10
     - 62
     - 5.98
     - 833
   * - 0.30, 0.30, 0.05, 0.05
     - 65
     - 5.95
     - 811

Commit ff9871d takes the second row, lets the incremental global routes of legalization
finish congested as the first global route may, and runs the repairs of the route stage on
the placement estimates, which run r1 found closest to the extraction and which do not
reroute the design for each repeater. Made outside the incremental global route, the
repair's new nets then crashed the router's callback in the detailed placement that
followed (signal 11 in ``GlobalRouter::addDirtyNet``); commit 50e82e5 runs each repair inside
it.

Route stage of commit 50e82e5
-----------------------------

From the run's own ``shift_hold.odb``, 12 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - global route
     - 62 overflowing edges, 5.98 m of wire, 815 s
   * - repair_design on placement estimates
     - 5 slew and 9 capacitance misses, 12 buffers, 3 cells resized
   * - repair_timing
     - setup from -0.864 to +0.073 ns, 17 cells sized up, 2 buffers
   * - antennas at global route
     - 7,726 diodes over five iterations (4,797, 1,644, 761, 330, 194), 5 nets left with
       ``GRT-0243``; run f4 put in 10,011
   * - stage to the saved ``groute.odb``
     - 1,269 s; WNS +0.05 ns, hold +0.05 ns, TNS 0 on placement estimates; utilization
       47.13%

The global-route estimate of the same ``groute.odb`` read WNS -8.60 ns, hold -0.89 ns and TNS
-356.7 ns. The stage only reports it now; which nets carry that delay was not traced, and
the extraction after detailed routing is the figure that counts.

Detailed route and antennas
---------------------------

Detailed routing converged in 15 iterations to 0 markers (55,565, 29,672, 27,537, 6,881,
2,003, 757, 319, 174, 143, 81, 20, 9, 5, 5, 0), about 45 minutes at 12 threads. The check
after it found 130 nets over the antenna ratio (f4: 112). The first antenna round put in
diodes in four iterations (74, 52, 22, 22), and its detailed route then stopped with
``DRT-0352 Input route guides are congested``, so no ``route.odb`` was written. This is the
failure that the first ECO trial on f4 met in its antenna round (``runs/f4_third_full_run.rst``):
the antenna repair's incremental global route keeps the stage's reserves and leaves
congested guides, which the detailed router refuses. The ECO cured it by setting no reserves
before its incremental routes; the route stage's antenna rounds need the same, which has not
been tried. Nothing after the route stage ran: no extraction, ECO, fill or sign-off of this
flow.
