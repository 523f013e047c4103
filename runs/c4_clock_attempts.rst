c4: core and scan clock attempts against the insertion budget
=============================================================

Clock stage trials on the placed database of run f4, 3 to 6 threads, each in a build folder of
its own, measured with ``scripts/clock_targets.tcl`` on placement estimates at ss (platform wire
values, since the block's own values of run r1 came later). The figures are of the tree before
the leaf balancing, which moves only early leaves, so the insertion is that of the finished
stage. The budget that these attempts work against is in the specification (Timing budgets).

Cause
-----

The path to the latest core register of run f4 crossed twelve cells: the port buffer
(0.26 ns), the root mux (0.41), the carrier A gate (0.46), eight clkinv_16 repeaters of the
Steiner trunk (2.47 ns over about 2.7 mm, with branch inverters at every heavy branch point),
the tap (0.50, 11 leaves) and the leaf (0.39). The core registers spread over the whole die
around the bank array, and the farthest lie 3.1 to 3.4 mm from any point of the south edge.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - core_clk insertion (ns)
     - scan_clk insertion (ns)
     - Limit
   * - f4 clock stage, as built
     - 4.59
     - 4.64
     - twelve cells on the latest path
   * - 1: levels of inverters above the taps (groups of 4, hub drives up to 6, inverter every
       800 um), in place of the Steiner trunk
     - 5.07
     - 5.14
     - the hub drove 0.90 pF across the north band (0.67 ns, 0.87 ns edge) and one tap 20
       leaves; with a 0.25 pF stage limit added, 4.79 and 4.86 ns with up to ten inverters on
       a path
   * - 2: Steiner trunk, no port buffer on the clock ports, ``scan_clk`` into the core mux
       ahead of its port buffer
     - 4.35
     - 4.42
     - seven trunk inverters still stand between the gate and the tap
   * - 3: as 2, clock pins at 0.655 of the die width (x = 2,200 um), where the farthest core
       register is nearest with a gate counted as 1.3 mm
     - 4.10
     - 4.34
     - gate 0.46, seven inverters 1.81, tap 0.43 (20 leaves), leaf 0.42 ns
   * - 4: as 2 with the pins at the middle, carrier cores (2,800 registers and the 14,929 cells
       that feed only them) fenced in the south band between x = 900 and 2,600 um
     - 4.17
     - 4.57
     - the latest register moves to carrier A's output FIFO at the east edge, and placement
       WNS falls from -0.55 to -3.73 ns; the fence also stops detailed placement on 672 repair
       buffers that join no group, so the fence was taken off after global placement

Attempts 2 and 3 are kept (commits 9eb062a and 64fccd5). Attempt 1 went back out, and attempt 4
is not kept because of its setup cost.

What limits it
--------------

Each cell on the latest path costs 0.2 to 0.5 ns at ss, and a gated core register sits at
least eleven cells from the pin, eight of them to cover about 3 mm of trunk and branch. The
budget leaves 1.13 ns of trunk for the gated cores against ``core_clk`` and 0.63 ns against
``scan_clk``, which needs the farthest gated register within about 1.9 mm of the pins. With
the bank array across the full die and the carrier cores, their FIFOs and the queue state
around it, no pin position brings every core register within that reach, and fencing the
carrier cores in costs setup more than it gains in clock.

Not checked here: the new wire values of run r1, routing and extraction of these trees. Run g1
builds attempts 2 and 3 from a clean checkout with those values.
