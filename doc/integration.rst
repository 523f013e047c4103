Korimako-BBF integration notes
==============================

``bbf`` is a hard block of 3362.6 by 2110.72 um on sky130hd with nine SRAM macros from the
PDK. It takes PDUs from the uplink decoder on its west edge and sends baseband frames to the
two modulators on its east edge. Each port's clock and reset enter beside its port group, and
``core_clk``, ``scan_clk``, the core reset and the test pins enter on the south edge. The port
behaviour is specified in the Korimako-BBF interface, and the clock trees and reset paths are
drawn in the Korimako-BBF clock and reset map.

The figures below are from run k16 (commit acaf1e8), which was built from an empty folder,
and every section was measured on it, except where a paragraph names run k14. Its sign-off
passes (SIGNOFF PASS, 29 checks), and so do the scan shift and four-state reset simulations.
The project's own insertion and skew targets of ``core_clk`` and ``scan_clk`` are missed, so
the top must budget the latencies given below.


Views
-----

``make views`` writes the hand-off files of a build into ``views/`` under its build folder. They
come from the final database as it stands and from the sign-off command's extraction of it, so
``make signoff`` must have run on the build first. No flow stage runs again, and the views must
be written again after any ECO on the block.

=======================================  =========================================================
File                                     Contents
=======================================  =========================================================
``bbf.gds``                              layout, one top cell ``bbf``, with the SRAM layouts in it
``bbf.lef``                              abstract: 223 signal pins, ``VDD`` and ``VSS`` on met5,
                                         obstructions over the block
``bbf_slow.lib``, ``bbf_fast.lib``       functional-mode timing model at ss_100C_1v60 and
                                         ff_n40C_1v95
``bbf.v``                                netlist without supply pins, fill, decap or tap cells
``bbf_physical.v``                       netlist with ``VDD``, ``VSS`` and every cell
``bbf_ss_100C_1v60.spef`` (tt, ff)       the sign-off extraction at each corner
``bbf_func.sdc``, ``bbf_scan.sdc``       each mode's constraints as read on the database at
                                         ss_100C_1v60
``bbf_func_fast.sdc``                    the functional constraints at ff_n40C_1v95
``bbf_scan_fast.sdc``                    the scan constraints at ff_n40C_1v95
=======================================  =========================================================

Each model is written in a session of its own, on its corner's sign-off SPEF and from the
functional SDC without its driving cells. A port delay counts from the mean clock arrival at the
block's registers (see Clocks below), and ``write_sdc`` gives that reference as the clock pin of
one register (``-reference_pin``). That register is the one whose arrival the loaded corner
puts nearest the mean, and it differs between the corners, so each mode has an SDC view at
the slow corner and one at the fast corner, each written in a session with only its corner
loaded. Timing one corner against the other corner's reference register was not tried. The reasons for the exceptions stand only in the project's own
constraints. The pin order is listed pin by pin in the Korimako-BBF pin order.

``make views-check`` reads the views back as the top would, and did so on run k16:

- openroad reads the LEF and each model under a wrapper that instantiates ``bbf``, with the
  functional SDC view in which every port delay is moved by the model's insertion (the middle of
  its clock tree paths, 1.661, 1.167 and 1.454 ns for ``dec_clk``, ``moda_clk`` and ``modb_clk``
  at ss). Every port path meets its budget at both corners (table below).
- sta reads ``bbf.v`` with the slow and fast SPEF and the SDC view of each mode at that
  corner. Every net with a load is annotated. The worst slacks are setup 0.320 and hold
  0.346 ns at ss, 4.278 and 0.030 ns at ff in ``func``, 13.870 and 0.278 ns at ss, 16.820 and
  0.030 ns at ff in ``scan``, the same as sign-off's to the picosecond. The setup at ff in
  ``func`` and both setups in ``scan`` are SRAM read paths and estimates. sta also links
  ``bbf_physical.v`` (442,753 cells, 225 ports with ``VDD`` and ``VSS``), in which only fill
  and tap cells have no timing view.
- The GDS has the single top cell ``bbf``, of the abstract's size.

Worst port slack of each group in ns, through the model of run k16 (the sign-off command's
slack check, which times every port path flat, passed at every corner):

==============  ======  ========  ========
Ports           Budget  Setup ss  Hold ff
==============  ======  ========  ========
``ing_*`` in    7.5     2.821     0.232
``ing_*`` out   7.5     5.472     0.714
``cara_*`` in   7.0     4.388     0.267
``cara_*`` out  8.0     4.093     0.295
``carb_*`` in   7.0     4.587     0.367
``carb_*`` out  8.0     4.509     0.244
==============  ======  ========  ========

Through the model some ports look better than they are. ``write_timing_model`` sets the SDC's
derates aside, so its setup and hold arcs carry no OCV. Its clock-to-output arc is the longest
path to each output, so the hold of ``ing_ready``, which also has a shorter one, reads better
than flat. Compared on run k14 with the same port paths timed flat by sta on ``bbf.v``, the
SPEF and the SDC view of each corner, an input's setup read 0.27 to 0.41 ns better than flat at
ss and its hold 0.09 to 0.11 ns better at ff, the hold of ``ing_ready`` 0.45 ns better at ss
and 0.12 ns at ff, and the outputs' setup at ss 0.11 to 0.14 ns worse. That comparison was not
repeated on k16. The top
should therefore time the block's port paths flat, from ``bbf.v`` and the SPEF, or keep those
margins. The views were not tried in a top-level floorplan, router or LVS run, and no
typical-corner model is written.


Pins
----

Signal pins sit on the die edge, on met3 (2.0 by 0.3 um) on the west and east edges and on met2
(0.28 by 2.0 um) on the south edge. On the west and east edges each group follows the
dictionary order of its names from south to north (``dec_clk`` first and ``ing_valid`` last on
the west edge). The south edge runs from west to east in the order of the table. Spans run
between pin centres, measured from the south-west corner of the die in the final database of
run k16. The pin positions are those of release 1.1.

=======  ==================================================  ==================
Edge     Pins in order                                       Span (um)
=======  ==================================================  ==================
west     ``dec_clk``, ``dec_rst_n``, ``ing_*`` (78 pins)     y 849.0 to 1145.5
east     ``carb_*``, ``modb_clk``, ``modb_rst_n`` (54 pins)  y 401.5 to 892.5
east     ``cara_*``, ``moda_clk``, ``moda_rst_n`` (54 pins)  y 1101.9 to 1592.2
south    ``core_rst_n``, ``scan_mode``, ``scan_en``          x 162.6 to 372.4
south    ``scan_in[i]`` beside ``scan_out[i]``, i = 0 to 7   x 477.3 to 2050.0
south    ``core_clk``, ``scan_clk``                          x 2197.7, 2207.3
south    ``scan_in[i]`` beside ``scan_out[i]``, i = 8 to 15  x 2332.0 to 3223.0
=======  ==================================================  ==================


Power
-----

The supply ``VDD`` and the ground ``VSS`` run across the block on met5 straps, which end in pins
on the west and east edges, and the top must connect both edges. The grid as built in run k16
(straps and pin shapes counted by ``make integration-figures``):

==============  ===============================================================================
Layer           Shapes
==============  ===============================================================================
met5            horizontal straps of 1.6 um, 38 per net at 54.4 um pitch, lower edges at
                y = 64.48 + 54.4 k um (``VDD``) and 37.28 + 54.4 k um (``VSS``), k = 0 to 37
met5 pins       10 by 1.6 um at both ends of every strap, 76 per net
met4            vertical straps of 1.6 um, 62 per net at 54.28 um pitch, broken at the macros
met1            rails of 0.48 um on every cell row
SRAMs           met5 straps cross each macro and drop onto its met4 ``vccd1`` and ``vssd1`` pins
==============  ===============================================================================

The sign-off IR check of run k16 found a static drop of 13.5 mV on ``VDD`` (0.75% of 1.80 V)
and 13.7 mV on ``VSS`` (0.76%), both at the link SRAM near the north edge, against the limit of
3% per rail. It took 184.3 mW, the sign-off power check's figure at tt from the testbench
workload's activity, with an ideal supply at every pin shape of each net on met5. Both figures
rest on the typical-only SRAM views and are estimates.

Drops add up through a hierarchy, so the 3% must cover the chip's grid and the block's
together. The specification reads the limit at the slow corner as 48 mV. The block takes 13.7
mV of it, which leaves the top at most 34.3 mV per rail from the chip supply to the block pins.
The block's figure holds only with every strap fed at both edges. Fewer pins, or one edge, would
raise it, and that case was not analyzed.


Clocks
------

==============================  =========  ====================================================
Clock                           Frequency  Requirement at the pin
==============================  =========  ====================================================
``core_clk``                    75 MHz     runs whenever a port is used, and through every core
                                           reset
``dec_clk``                     60 MHz     asynchronous to every other clock
``moda_clk``, ``modb_clk``      66 MHz     asynchronous to the core and to each other, may stop
                                           as in the carrier stop below
``scan_clk``                    25 MHz     used only with ``scan_mode`` at 1
==============================  =========  ====================================================

The modulator clocks are derived from the symbol rates. The top must bring to ``moda_clk`` and
``modb_clk`` the clock on which the modulator's own port registers run (that divided clock or
its phase), not a faster parent clock, because the port budgets of ``cara_*`` and ``carb_*``
are timed against it.

The bank read data leaves the SRAMs after the falling edge of ``core_clk``, and the constraints
take a 50% duty cycle. The worst of these half-cycle paths (bank 3 ``dout1[18]`` to its
capture register) had 1.30 ns of setup slack at ss in run k16, on the sign-off extraction with
the SDC derates (``make integration-figures``), so the low phase may fall short of 6.667 ns by
less than that. The figure rests on the typical-only SRAM view and is an estimate.

The port budgets of the SDC count from the mean clock arrival at the block's registers:

- ``ing_*``: 7.5 ns input and output delay against ``dec_clk``.
- ``cara_*`` and ``carb_*``: 7.0 ns input and 8.0 ns output delay against their modulator clock.
- ``scan_in`` and ``scan_out``: 16.0 ns each way against ``scan_clk``.
- 0 ns minimum delay everywhere, a ``sky130_fd_sc_hd__buf_2`` driver on every input and 15 fF
  on every port.

The top must therefore clock each neighbour's port registers at about that mean after the
block's clock pin, given below. A neighbour clocked earlier by some amount gains that much setup
budget and needs as much minimum delay outside for hold, and one clocked later the reverse. The
table gives the sign-off clocks check's mean arrival over all registers of each clock in run
k16, from its clock pin driven as in the SDC, with the SDC derates.

=========================  ============  ========  ========  ========
Ports                      Clock         ss (ns)   tt (ns)   ff (ns)
=========================  ============  ========  ========  ========
``ing_*``                  ``dec_clk``   1.89      1.07      0.72
``cara_*``                 ``moda_clk``  1.41      0.79      0.54
``carb_*``                 ``modb_clk``  1.68      0.95      0.64
``scan_in``, ``scan_out``  ``scan_clk``  4.07      2.33      1.57
=========================  ============  ========  ========  ========

The late arrivals at the port registers alone, on the same extraction at ss (``make
integration-figures``), lie 0.03 to 0.14 ns after those means for the port clocks and spread
by 0.88 ns for ``scan_clk``, whose first and last chain registers sit on every tree:

=========================  ============  =========  ==================
Ports                      Clock         Registers  Arrival at ss (ns)
=========================  ============  =========  ==================
``ing_*``                  ``dec_clk``   903        1.91 to 2.03
``cara_*``                 ``moda_clk``  61         1.47 to 1.49
``carb_*``                 ``modb_clk``  61         1.75 to 1.78
``scan_in``, ``scan_out``  ``scan_clk``  32         3.69 to 4.57
=========================  ============  =========  ==================

No port is timed against ``core_clk``, so its insertion enters no top-level budget.


Resets
------

All four resets are active low and may assert at any time, without a clock. Each releases
through its own synchronizer, so a release needs no timing relation to any clock, and the four
releases need no order between them.

- At power-up, assert all four with their clocks running. A modulator clock may be stopped
  while that carrier's reset is held. The core reset sequencer has no reset of its own and
  settles from the closed flags of the port domains, which are defined only once their resets
  have been asserted.
- A core reset completes only when each carrier is running, stopped through its handshake, or
  in its own reset. A carrier clock stopped any other way holds the core in its closing step
  until that carrier is reset.
- A reset of one domain leaves the others running. Each port reopens on its own FIFO flush, as
  the Resets section of the Korimako-BBF interface gives for each port. A ``dec_rst_n`` pulse
  keeps every word that transferred before it fell, and the ingress flushes its core side only
  once the writer has taken them.

The testbench held ``dec_rst_n`` low for 2 to 12 ``dec_clk`` cycles, each carrier reset for 2
to 12 cycles of its running clock, and ``core_rst_n`` for 100 to 600 ns. Shorter pulses were
not simulated. In the sign-off of run k16, recovery and removal are met at ss, tt and ff in the
functional mode, and recovery in scan mode. The four-state reset simulation of the RTL at k16's
commit passed its 77 checks.


Carrier stop and restart
------------------------

A modulator clock may stop only after the block has raised that carrier's ``*_stop_ack``, or
while that carrier's reset is low. The handshakes are specified in the Stop and Restart
sections of the Korimako-BBF interface. For carrier A:

#. The modulator raises ``cara_stop_req`` and holds it until ``cara_stop_ack`` is high. A frame
   in progress ends normally. After a carrier reset that cut a frame, the acknowledge waits
   until the core side has finished that frame.
#. It stops ``moda_clk`` and pulls ``moda_rst_n`` low, in either order.
#. It starts ``moda_clk``, brings ``cara_stop_req`` low and releases ``moda_rst_n`` with the
   clock running. ``cara_req_ready`` rises within 64 ``moda_clk`` cycles.

While a carrier is stopped, its output FIFO stays in flush, which holds back only that carrier.
In the testbench's workload run, as the sign-off of run k16 ran it, each carrier stopped and
restarted 11 times and was ready at most 40 cycles after its release. In the same sign-off, the
frame-opening part of the ``interface_rules`` run found carrier A ready within 56 edges after
each of its restarts.


Scan
----

``scan_mode`` at 1 replaces the four functional clocks by ``scan_clk`` at their root muxes and
passes every reset pin straight to its flops, so the tester must hold all four resets high
during shift. ``scan_en`` at 1 shifts the 16 chains from ``scan_in[15:0]`` to
``scan_out[15:0]`` and opens both clock gates. Both SDCs hold ``scan_mode`` and ``scan_en``
constant, so neither is timed and both must be set before ``scan_clk`` starts. Only shift is
timed, and a capture cycle (``scan_en`` at 0 in scan mode) has no timing sign-off.

=================  ============  =============
Chains             Clock         Flops in each
=================  ============  =============
0                  ``dec_clk``   932
1 to 9, 11 to 14   ``core_clk``  844 or 845
10                 ``modb_clk``  169
15                 ``moda_clk``  169
=================  ============  =============

Carrier A's chain is chain 15 and carrier B's chain 10. The chain lengths depend on the netlist, so the test patterns
must come from the final netlist of the release. The scan shift simulation of run k16's final
netlist passed on all 16 chains.


Keep-outs and routing over the block
------------------------------------

The block routes its signals on met1 to met4 and its grid on met5, and its cells stay 10.12 um
(west and east) and 10.88 um (south and north) inside the outline. The abstract LEF that
``flow/bbf/views.tcl`` writes (``write_abstract_lef -bloat_occupied_layers``) obstructs li1
and met1 to met5 over the whole block, so the top routes nothing across it and reaches every pin
from outside. In the layout met5 is free between the straps (25.6 um gaps), but the abstract
does not offer it.

Written from run k16, that abstract's obstructions stop at y = 2100.08 um,
10.6 um short of the north edge, where the block has no shape. Whether top-level cells may abut
the outline was not checked.


Estimates and what was not measured
-----------------------------------

The SRAM macros have only a typical view, which every corner uses with doubled derates. These
figures rest on it and are estimates:

- the power and the IR drop of both rails,
- the timing of every path from or to an SRAM, the half-cycle bank read path included,
- the clock arrivals, through the input load of the 18 SRAM clock pins on their leaves only.

Not measured: the drop with the top's grid in front of the block pins, the dynamic drop, the
block's timing with the top's actual clock arrivals, reset pulses shorter than the
testbench's, and the timing of a scan capture cycle.
