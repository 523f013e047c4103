k2: the ECO and sign-off of run k1 again, with the load split and far clock pins mended
=====================================================================================

``make signoff`` at commit 367693e, 12 threads, in a copy of run k1's build folder up to its
route stage. The commits from a42e92f to 367693e change only ``flow/bbf/eco.tcl``, which no
stage before the ECO reads, and the copied files were marked current with ``make -t``, so the
stages before the ECO are k1's and were not run again. This is therefore not one ``make
signoff`` from an empty build folder: k1 and k2 together took about 4 h 15 min of stage time,
and a run from an empty folder of 367693e would repeat k1's first 80 minutes exactly, as k1
repeated h1's.

Stage times and figures
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - shift-mode hold ECO
     - 100
     -
   * - first ECO round, three sessions
     - 3,116
     - 47 nets split, each buffer beside its driver; nine clock pins given drivers of their own
       (seven SRAM pins as before, ``rd_b_rdata[22]_reg`` at 559 um and
       ``u_carrier_b.u_side.info_short_q_reg`` at 375 um from their leaves); 126 cells
       changed, 224 wires routed again; stops on the same two pins as k1, then 2,338 markers
       after the first iteration and 0 after the fifth; antenna rounds of 150, 24 and 5 nets
       and one antenna buffer; 0 markers, 0 antenna nets
   * - extraction, shift-mode hold ECO of the second round
     - about 95, 78
     - WNS -0.10 ns, hold +0.03 ns, no slew pins (k1: -0.29 ns and 5 pins)
   * - second ECO round
     - 422
     - 3 setup endpoints repaired to +0.241 ns on estimates, 12 cells changed, 25 wires; one
       session, 0 markers, 0 antenna nets
   * - fill, GDS
     - 24, about 100
     -
   * - sign-off
     - about 4,850
     - 28 checks pass, clocks fails on one pin

Sign-off
--------

``signoff run signoff/bbf.toml -j 14 --record``: ``SIGNOFF FAIL bbf (not signed off): 28
passed; failed: clocks``. The one failing item:

::

   FAIL  clocks       14 of 16 items passed, 720 s
           fail slew/func/tt_025C_1v80: 150.78 ps (at most 150), rd_b_rdata[22]_reg/CLK; 1 of 12114 pins over

Against run k1:

==============================  ==============  ==============
Figure (sign-off)               k1              k2
==============================  ==============  ==============
setup, func, ss                 -0.120 ns       +0.173 ns
hold, worst (scan, ff)          +0.015 ns       +0.014 ns
slew pins over, ss              8               0
capacitance pins over, ss       3               0
worst clock-pin edge, tt        170.95 ps       150.78 ps
IR drop, VSS                    0.85%           0.85%
power                           180.6 mW        180.6 mW
==============================  ==============  ==============

The split buffer beside its driver closed the setup, slew and capacitance misses. The
register's own clock driver took its edge from 170.95 to 150.78 ps, but that driver stands
beside the leaf, so the 559 um wire to the register stays on its output. Commit e16eb00 puts
a register's driver halfway between leaf and pin, which halves each wire; it has not been run.
Trial t5 (the first ECO round of e16eb00 at 8 threads, in a copy of k1's route-stage
folder) was stopped in its third antenna round and gave no figure.

Own checks and views
--------------------

The own scripts on the same build: scan_shift passed (16 chains), xcheck passed (77), and
clock_targets missed as listed in ``signoff/pending``:

============  =====  ===============  ======  ==========  ======
Mode, clock   Sinks  Insertion (ns)   Target  Skew (ns)   Target
============  =====  ===============  ======  ==========  ======
func core     10862  5.036            3.500   0.859       0.600
func dec       934   1.920            3.000   0.152       0.500
func moda      168   1.941            3.000   0.091       0.500
func modb      168   2.049            3.000   0.065       0.500
scan scan     12132  5.100            3.000   1.201       0.500
============  =====  ===============  ======  ==========  ======

``make views views-check`` on k2 wrote every view and read them back. The models and the LEF
read back, and every port path meets its budget through them at both corners. sta on
``bbf.v`` with the fast SPEF and the scan SDC view read a hold slack of -0.001 ns, where the
sign-off command read +0.014 ns, so the check failed there and did not reach
``bbf_physical.v``. ``bbf.v`` leaves out the antenna diodes, whose input capacitance sign-off
counts, which is the likely cause; it was not traced further. (Traced later: the scan SDC
view had been written at the slow corner, whose port delays count from another reference
register than the fast corner's. With an SDC view written at the fast corner, ``make views
views-check`` on k2 read hold +0.014 ns there and passed, and linked ``bbf_physical.v``.)
``make pin-order``, ``make
clock-map`` and ``make layout-png`` ran on k2 (``doc/pin_order.rst``,
``doc/clock_reset_map.rst``, the picture below). No release run was made, since the block is
not signed off: a ``--release`` run started beside the sign-off was stopped once the clocks
check had failed.

.. image:: k2_route.png

The stop-and-restart figures of the sustained workload in k2's sign-off (bench, on the RTL):
11 stops and restarts per carrier, ready at most 41 (carrier A) and 42 (carrier B) cycles after
the reset release, first BBHEADER word at most 3 cycles after the request over all frames and
over the first frame after each restart, 0 PDUs lost, repeated, reordered or corrupted, 36 and
35 PDUs through one carrier while the other was stopped, 8 PDUs cut at a stop, all resumed and
CRC-checked, 100% ingress acceptance and 100% carrier words per cycle in a frame.
``runs/b2_stop_restart.rst`` gives the per-domain reset runs and fragment IDs; those runs were
not repeated on k2's netlist.
