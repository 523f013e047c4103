k1: make signoff from a clean checkout, routed and signed off with three checks failing
=====================================================================================

``make route`` in an empty build folder of a clean clone of commit 6ac31f4, then ``make
signoff`` in the same folder after the clone was moved on to commit a42e92f, 12 threads. The
commits between them change only ``flow/bbf/eco.tcl``, ``flow/bbf/eco_route.tcl``,
``flow/bbf/eco_sessions.sh`` and the ECO's rule in ``mk/route.mk``, which no stage before the
ECO reads, so every stage up to the extraction of ``route.odb`` is that of a42e92f. Trial t4
(below) ran beside the run at 3 threads until the first ECO round had ended, which lengthened
the detailed route stage.

Stage times and figures
-----------------------

Times are from each stage's report, or from the files' dates where a stage ran more than one
session. Figures are at ss in the functional mode.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - synthesis, floorplan
     - about 70
     -
   * - global placement
     - 965
     - WNS -0.748 ns
   * - placement
     - 90
     - WNS -3.00 ns
   * - clock trees
     - 498
     - WNS -0.696 ns
   * - shift-mode hold
     - 49
     -
   * - route stage to ``groute.odb``
     - 602
     - WNS -0.185 ns on the global routes
   * - detailed route
     - 2,573
     - 0 markers, 143 nets over the antenna ratio
   * - extraction, shift-mode hold ECO
     - about 75, 92
     - WNS -0.18 ns, TNS -0.33 ns, hold +0.03 ns, 76 slew pins
   * - first ECO round, three sessions
     - 3,472
     - stops on ``head_word_flat[95]_reg/RESET_B`` and ``head_page_flat[38]_reg/RESET_B``
       (``DRT-1231``), the third session's route from 2,844 markers to 0 in eight iterations;
       three antenna rounds (147, 25 and 4 nets) and one antenna buffer; 0 markers, 0 antenna
       nets
   * - extraction, shift-mode hold ECO of the second round
     - about 80, 78
     - WNS -0.29 ns, TNS -0.59 ns, hold +0.03 ns, 5 slew pins
   * - second ECO round
     - 447
     - 5 nets split, 6 setup endpoints repaired to +0.144 ns on estimates; one session, 0
       markers, 0 antenna nets
   * - fill, GDS
     - 28, about 100
     -

Every stage up to the detailed route gave the same report as run h1's, figure for figure.

The detailed route of the ECO
-----------------------------

The ECO's detailed route now stops its session when the router stops on a pin without an
access point (``DRT-1231``), saves the database with that cell's wires removed, and goes on in
a session of its own (``flow/bbf/eco_sessions.sh``). The first round stopped twice, on the two
pins that run h1 met, and the third session began at 0 markers, as no stopped attempt's wires
were left in the router. The pin access of each session reports the same four standard-cell
pins without an access point (``#stdCellPinNoAp = 4``), in the detailed route stage too, where
the router routes every net from the guides and never stops.

Trial t4 ran the same scripts on run h1's ``eco_scan.odb`` at 3 threads before this run's ECO
began, and gave the same stops and marker counts, which is how the threshold for routing every
wire from the guides (four stops in one step) was set before the run reached its ECO.

Sign-off
--------

``signoff run signoff/bbf.toml -j 14 --record`` on the final database: SIGNOFF FAIL, with
three checks failing (lines from the command's output):

::

   FAIL  electrical   15 of 19 items passed
           fail slew/func/ss_100C_1v60: 8 pins over; worst load_split_315698/A 1.83 ns (at most 1.5), _51029_/Y 1.826 ns (at most 1.498)
           fail capacitance/func/ss_100C_1v60: 3 pins over; worst _51029_/Y 171.3 fF (at most 137.3), _31783_/Y 57.57 fF (at most 50.36)
   FAIL  slack        44 of 45 items passed
           fail setup/func/ss_100C_1v60: -0.12019 ns (at least 0), u_carrier_b.u_core.u_gse_encap.resume_class_reg/Q to u_carrier_b.u_core.u_gse_encap.has_packet[0]_reg/D; 2 of 33560 endpoints miss, by 0.1645 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 170.95 ps (at most 150), rd_b_rdata[22]_reg/CLK; 2 of 12114 pins over

The slew, capacitance and setup misses have one cause. ``_51029_`` (o21ai_4) drives one load
about 600 um away, and both ECO rounds split that net by giving its far half of loads to a
buffer at their centroid. With one load the centroid is the load itself, so each round put a
buf_8 beside the far register and left the gate driving the whole wire (171 fF, 1.83 ns
slew, 1.51 ns of delay). That gate ends the worst setup path. ``_31783_`` was split the same
way. Commit 367693e puts the split buffer beside its driver.

The clock slew miss is ``rd_b_rdata[22]_reg``, which the placement put 559 um from its leaf
(``clkbuf_6_35__f_core_root_clk``). The ECO already gives SRAM clock pins over 200 um from
their leaf a driver of their own, and commit 367693e does the same for register clock pins:
two in this run, ``rd_b_rdata[22]_reg`` and ``u_carrier_b.u_side.info_short_q_reg`` (375 um).

The other 26 checks passed, lvs, drc (4,174 s), rtl and gatesim among them, with hold met at
every corner in both modes. The command's verdict was ``SIGNOFF FAIL bbf (not signed off): 26
passed; failed: slack, clocks, electrical``. Of the project's own checks, scan_shift (16
chains) and xcheck (77 passed) passed, and clock_targets missed as listed in
``signoff/pending``:

============  =====  ===============  ======  ==========  ======
Mode, clock   Sinks  Insertion (ns)   Target  Skew (ns)   Target
============  =====  ===============  ======  ==========  ======
func core     10862  4.997            3.500   0.820       0.600
func dec       934   1.920            3.000   0.152       0.500
func moda      168   1.941            3.000   0.091       0.500
func modb      168   2.109            3.000   0.127       0.500
scan scan     12132  5.061            3.000   1.161       0.500
============  =====  ===============  ======  ==========  ======

Run k2 repeats the ECO and later stages with commit 367693e.
