g2: make signoff from a clean checkout, stopped in the first ECO round
=======================================================================

``make signoff`` in an empty build folder of a clean clone of commit 4870258, 12 threads. Its
route stage stopped on the same antenna round as run g1's; the run then went on from its own
``groute.odb`` with commit 8c4bc9a (detailed route in a stage of its own, antennas left to
the first ECO round) through detailed routing, extraction and into the first ECO round, which
was stopped when its detailed route had not converged after 64 iterations.

Stage times and figures
-----------------------

Times are wall-clock from the make log. Figures are at ss in the functional mode.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis, floorplan
     - about 1.5 min
     - as g1
   * - global placement
     - 900 s
     - WNS -0.401 ns on estimates, utilization 45.72%
   * - placement
     - about 100 s
     - WNS -1.99 ns, TNS -6.86 ns (as g1)
   * - clock trees
     - 414 s
     - WNS -0.755 ns after repair
   * - shift-mode hold
     - about 60 s
     - 34 hold buffers
   * - route stage to ``groute.odb``
     - about 21 min
     - 5.98 m of global route; repair_design 12 buffers and 3 cells resized; repair_timing
       4 endpoints, 17 cells sized up; 7,726 diodes (4,797, 1,644, 761, 330, 194); placement
       estimate WNS +0.05 ns, hold +0.05 ns; global-route estimate WNS -8.60 ns, hold
       -0.89 ns, TNS -356.72 ns (as g1)
   * - detailed route (``droute.tcl`` of 8c4bc9a, from ``groute.odb``)
     - about 51 min
     - 15 iterations to 0 markers; 130 nets over the antenna ratio
   * - extraction at ss and ff
     - about 35 s each
     -
   * - shift-mode hold ECO
     - about 2 min
     -
   * - first ECO round, functional session
     - stopped after 64 detailed-route iterations (about 50 min)
     - on the extraction: WNS -7.73 ns, hold -0.25 ns, TNS -315.93 ns, 2,170 pins over the
       slew limit

The route stage of commit 4870258 (antenna rounds with zero reserves and one diode iteration
a round) put 588 diodes in its first round and then stopped with ``DRT-0352 Input route
guides are congested``, as g1's had without the change: setting the reserves to zero after the
global router's grid is built does not reach the later incremental routes.

The first ECO round
-------------------

The extraction agrees with the global-route estimate of ``groute.odb`` (-7.73 against
-8.60 ns) and not with the placement estimate (+0.05 ns) that every repair of the route stage
used, so the miss is in the wires as routed and was there before detailed routing. Which
nets carry it was not traced in this run. The STA log of the round has many ``STA-1651``
warnings for SPEF pins not connected to their net on register names with escaped brackets,
which has not been followed up.

The round's repairs split 169 nets, put in 12 repeaters and sized up 113 cells (497 cells
changed, 816 wires removed). Its detailed route retried pin access (``DRT-1231``, attempts 1
and 2) and then stayed at about 14,025 markers from its 20th to its 64th iteration (met1
shorts 6,338, met2 3,798, met3 1,736, met4 550, spacing about 1,600), and the run was
stopped there. No routed database after an ECO round, no fill, GDS or sign-off came from this
run. The ECO trial on run f4 (``runs/f4_third_full_run.rst``), with a much smaller change,
converged in 16 minutes.
