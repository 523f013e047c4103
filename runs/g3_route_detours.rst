g3: where the global-route estimate loses 8.6 ns, and trial t2
================================================================

Run g2's extraction read WNS -7.73 ns where the route stage's placement estimate read
+0.05 ns (``runs/g2_second_clean_run.rst``). Run g3 rebuilt commit 8c4bc9a (as g2 after its
route stage) from a clean clone to ``groute.odb`` at 12 threads, to find the nets behind it.
Trial t2 then ran the same stages with a routability-driven global placement, and a repair on
global-route parasitics was tried on its ``groute.odb``. The sessions that read the databases
are diagnostics and are not committed; what they found is below.

Run g3
------

The stages repeated g2's figures exactly: global placement 915 s (WNS -0.401 ns), placement
91 s (-1.985 ns), clock trees 440 s (-0.755 ns), shift-mode hold 48 s, route stage 1,185 s
with 62 overflowing edges after 50 rip-up iterations, 5.98 m of wire, and at the end WNS
+0.05 ns on placement estimates against -8.60 ns (TNS -356.72 ns, hold -0.89 ns) on the
global-route estimate.

A session on ``groute.odb`` that routed it again and timed the global routes (WNS -11.01 ns,
TNS -1,194 ns in that route) showed the worst paths in carrier B's reader and the bank read
data (``rd_b_rdata``, ``u_gse_encap.pdu_type``), each with one or two nets of 0.6 to 1.2 pF
driven by a buf_2 or buf_4: slews of 3 to 7 ns and 3.3 ns in one stage. The same nets carry
0.08 to 0.14 pF on placement estimates. Of the 210 pins over their capacitance limit, 92 are
repeaters of the timing-driven placement (``place*``); of 2,847 pins over the slew limit, 1,782
are antenna diodes on such nets.

The guides in ``groute.odb`` give each net's routed length against the half perimeter of its
pins:

- 49,460 nets, 3.72 m of half perimeter against 4.52 m of guides;
- 162 nets with guides over 2.5 times their half perimeter plus 300 um, 0.31 m of detour in
  all, up to 5.5 mm on a net of 470 um;
- of those, 76 have every pin in the north band under or beside the link macro and 72 cross
  the north bank row at bank 2; all but 14 lie between x 1,640 and 2,320 um;
- one net with all 36 pins in a strip 27 um high above bank 2 (``net7426``) was routed west
  past the link macro to x 1,373 um and north to the die edge.

The cause is congestion in the channel between bank 2's top edge (y 1,477 um) and the link
macro's bottom edge (y 1,662 um): the port 1 pins of banks 1 and 2 and the link macro's pins
face it, the placement packs carrier B's reader and the bank read path into it, and every
east-west net of the north band that does not go over the link macro passes through it. The
global router's rip-up iterations cleared most of the overflow by sending nets round the
macros, which the placement estimates (Steiner trees through the macros) never see, so every
repair before routing timed those nets at a tenth of their load.

Routing the same database with ``-critical_nets_percentage 10`` gave the same route
(5,984,770 um, 62 overflowing edges) and was stopped there.

Trial t2: routability-driven global placement
---------------------------------------------

A clean clone of commit b4e7afd with ``-routability_driven`` added to the global placement,
12 threads, to ``groute.odb``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run g3
     - Trial t2
   * - global placement
     - 915 s, WNS -0.401 ns
     - 1,004 s, WNS -0.748 ns; the placer's top 0.5% routing congestion from 1.47 to 1.11
       over 12 inflation rounds (its target of 1.01 not reached)
   * - placement
     - 91 s, WNS -1.99, TNS -6.86 ns
     - 82 s, WNS -3.00, TNS -16.36 ns
   * - clock trees
     - 440 s, WNS -0.755 ns
     - 477 s, WNS -0.696 ns
   * - global route
     - 62 overflowing edges after 50 rip-up iterations, 5.98 m
     - no overflow, no rip-up iteration, 5.95 m
   * - detoured nets (as above)
     - 162, 0.31 m
     - 4, 4.3 mm, each a net across the north bank row
   * - antenna diodes at global route
     - 7,726
     - 5,651, and 864 layer jumpers
   * - route stage
     - 1,185 s
     - 382 s
   * - WNS at the end of the route stage, placement / global-route estimates
     - +0.05 / -8.60 ns
     - 0.00 / -1.67 ns (TNS -16.96 ns, hold -0.11 ns)

The placed design passes ``check-placed``, ``check-floorplan`` and ``signoff run --early``
(exceptions, constrained, sdc, placement). Commit 29708f0 makes the global placement
routability-driven.

Repair on global-route parasitics
---------------------------------

On trial t2's ``groute.odb``, routed again (154 s; WNS -2.21 ns, TNS -19.67 ns, hold
-0.09 ns on the global routes), one repair inside the incremental global route with the
global routes as parasitics: ``repair_design`` (51 slew and 23 capacitance misses, 46 buffers,
35 cells resized) in 38 s, and ``repair_timing`` (31 endpoints; 57 cells sized up, 14 buffers,
137 hold buffers) in 130 s. After legalization and the incremental route: WNS -0.65 ns,
TNS -1.28 ns, hold +0.03 ns on the global routes; +0.04 ns on placement estimates. Run g1's
repair of this kind took 22 minutes for 341 buffers because each repeater rerouted a
congested design; without the congestion it takes minutes. Commit ae64b43 ends the route
stage with it.

The route stage of commit ae64b43 then ran on trial t2's shift-mode hold database at 3
threads in 777 s, and ended at WNS +0.12 ns on placement estimates and -0.19 ns (TNS
-0.21 ns, hold +0.03 ns) on the global routes.
