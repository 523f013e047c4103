h1: make signoff from a clean checkout, stopped after the first ECO round
=========================================================================

``make signoff`` in an empty build folder of a clean clone of commit ae64b43 (routability-driven
global placement, route stage ending with a repair on global routes), 12 threads, started at
the session's 2 h 14 min. The run was stopped when its first ECO round had ended with 4,063
router markers that its detailed route did not reduce over 60 iterations, since a second
round from there could not lead to a routed design.

Stage times and figures
-----------------------

Times are from each stage's report. Figures are at ss in the functional mode.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - synthesis, floorplan
     - about 60
     -
   * - global placement
     - 1,010
     - WNS -0.748 ns, utilization 45.86%
   * - placement
     - 86
     - WNS -3.00 ns, TNS -16.36 ns
   * - clock trees
     - 479
     - WNS -0.696 ns
   * - shift-mode hold
     - 50
     -
   * - route stage to ``groute.odb``
     - 517
     - no overflow, 5.95 m; 5,651 diodes and 864 layer jumpers; WNS +0.12 ns on placement
       estimates, -0.19 ns (TNS -0.21 ns, hold +0.03 ns) on the global routes
   * - detailed route (``droute.tcl``)
     - 2,171
     - 0 markers after 15 iterations (55,078, 29,146, 26,415, ..., 100, 34, 28, 19, 0); 143
       nets over the antenna ratio
   * - extraction, shift-mode hold ECO
     - about 70, 85
     - on the extraction: WNS -0.18 ns, TNS -0.33 ns, hold +0.03 ns, 76 pins over the slew
       limit (g2: -7.73 ns, -315.93 ns, -0.25 ns, 2,170 pins); 102 cells changed for shift
       hold
   * - first ECO round, functional session
     - 3,187
     - 47 nets split, 10 drivers sized up, 25 buffers and 45 resized for slew and
       capacitance, 11 sized up, 4 buffers and 3 pin swaps for setup, 7 SRAM clock pins
       given drivers of their own; 150 cells changed, 282 wires routed again; WNS +0.112 ns
       on its estimates; three antenna rounds (147, 23, 6 nets) and three antenna buffers,
       0 antenna nets left; **4,063 router markers**

.. image:: h1_place.png

The placement of h1 (``place.png`` of the placement stage, reduced to 900 pixels and 32
colours with ImageMagick): against run g3's, the north band's logic spreads to the die's
north edge round the link macro instead of packing the channel under it.

The routability-driven placement and the repair on global routes did what run g3 expected:
the extraction before any ECO read -0.18 ns where g2's read -7.73 ns.

The ECO's detailed route
------------------------

The first ECO round's detailed route reported 4,063 markers by 10% of its first iteration,
rose to 7,465 and came back to exactly 4,063 by its 6th iteration, where it stayed for the
rest (each iteration about 4 s); its antenna rounds ended the same way. The markers are 3,664
shorts and 398 spacing violations on met1 to met4 over the whole die, between 1,404 nets.
Compared with ``route.odb``, 3,186 nets had other wires after the round, and about 800 of
the 1,404 nets in markers had kept their wires.

Sessions on ``route.odb`` that were stopped part way through a first detailed-route iteration:

- the database as written, with the routing layers set as in the ECO: 0 markers up to 70% of
  the iteration, then ``DRT-1231`` (no access point) on ``head_word_flat[95]_reg/RESET_B``,
  the pin on which the ECO's own detailed route also stopped at its first attempt;
- the same after an incremental global route with no changes and no reserves: the same.

The detailed-route stage of commit 8c4bc9a (``droute.tcl``) runs in its own session and did
not set the routing layers, and its log has no ``DRT-1231``, while the route stage of run f4,
whose ECO trial converged, set them in the session that routed. Commit f2a9869 set them in
``droute.tcl``, and trial t3 ran that stage again from h1's ``groute.odb``: its log matched
h1's line for line through the third iteration (55,078, 29,146 and 26,415 markers), so the
layers do not change the detailed router's work, and the change was reverted. The ``DRT-1231``
comes from any detailed route started on the routed database, and the ECO already routes that
cell's nets again when it meets one.

What was known before the sessions below: the markers stand from the first tenth of the
last attempt's first iteration, they lie over the whole die and not only beside the 150
changed cells, and the same script converged on run f4's routed database in its trial of that
run (``runs/f4_third_full_run.rst``).

Two more sessions narrow it, each stopped part way through a first detailed-route iteration:

- on ``eco_scan.odb`` (the 102 shift-hold cells placed, no wire removed): 0 markers at 10% and
  20%, 83 from 30%, as the new cells' nets were routed;
- on ``route.odb`` with an incremental global route and no reserves round the removal of the
  wires of 322 signal nets, as the ECO does: 0 markers at 10% and 20%, then 235 and 433 as they
  were routed again.

So neither the shift-mode round, nor the incremental global route, nor the removal of wires
puts markers into the design before the router starts; the ECO's functional session does so
between its repairs and its detailed route (repairs and splits, the SRAM clock drivers, the
legalization with the other cells locked, the incremental route of the changed nets and
``global_connect``).

Two copies of that session from h1's ``eco_scan.odb``, one without ``global_connect`` and one
without the SRAM clock drivers, both began their detailed route at 0 markers (1,084 and 1,021
at 30%, as the changed nets were routed) and both stopped with ``DRT-1231`` on
``head_word_flat[95]_reg/RESET_B`` at about 70% of the first iteration. h1's own log shows the
same: its first attempt had 1,727 markers when it stopped there. The script then removes that
cell's wires and starts the router again, and the second attempt began at 1,727, reached
4,063 and stopped on ``head_page_flat[38]_reg/RESET_B``; the third began at 4,063 and never
left it. So the markers are the wires of stopped attempts, which each retry inherits and
cannot clear, and not the ECO's changes. That pin stop also comes on the routed database with
no change at all (above), so every ECO round of this flow meets it.

A trial of ``eco.tcl`` that removed, before each retry, the wires of every net that had none
when the stopped attempt began found no such wire (0 removed), and its second attempt began
at 1,727 markers as h1's did. So the stopped attempt's routes stay in the detailed router's
own state within the session, not in the database, and a retry in the same session inherits
them. The next step is to start each retry in a session of its own, or to give the pins
without access points their new routes before the first attempt; neither has been run, and
``eco.tcl`` is unchanged.
