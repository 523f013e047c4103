c6: clock trunk edges round the macros
======================================

Run k5 showed that the clock stage of release 1.1 reads 0.66 ns less on its estimate than the
extraction of the same routed database on the latest core path, because tap groups took leaves
on both sides of a bank and trunk edges were drawn straight across banks
(``runs/k5_release_attempt.rst``). Two trials took k5's placed database (``place.odb``, the
same as k6's) through the clock stage, the route stage, the detailed route and the flow's slow
extraction, at 3 threads beside the release build, with the clock stage changed in two steps:

- c6a: a group of leaves or gate copies is halved again while any member can be reached from
  its tap only through a macro, taps and branch points of the trunk are moved off the macros,
  and every trunk edge whose leg would cross a macro gets a corner beside it, so that the
  repeaters are spaced on the wire round the macro.
- c6b: c6a, and each corner also gets a driver of its own, so that no trunk net has pins on both
  sides of a macro and the placement estimate follows the wire round it.

A crossing below is a driver and load of a trunk or tap net between which both L-shaped wires
pass through a macro, counted on the clock stage's database.

Results
-------

The release structure is that of k5 and k6, whose route stage is the same database.

==========================================  ===============  ===============  ===============
Figure                                      Release (k5)     c6a              c6b
==========================================  ===============  ===============  ===============
crossings, clock stage                      28               9                1
core_clk, clock stage, estimate (ns)        4.438 / 0.310    4.732 / 0.320    4.728 / 0.312
scan_clk, clock stage, estimate (ns)        4.507 / 0.359    4.801 / 0.519    4.797 / 0.350
setup, clock stage (ns)                     -0.063           -0.041           -0.099
setup, global route (ns)                    -0.242           -0.655           -0.145
core_clk, route extraction (ns)             4.870 / 0.961    4.805 / 0.657    4.892 / 0.720
scan_clk, route extraction (ns)             4.937 / 1.337    4.872 / 1.133    4.958 / 1.245
gap on the latest extracted core path (ns)  +0.660           +0.179           +0.240
==========================================  ===============  ===============  ===============

Insertion and skew are ``scripts/clock_targets.tcl`` at ss with the SDC derates, on placement
estimates at the clock stage and on ``route_slow.spef`` after the detailed route. The gap is
``scripts/clock_path.tcl`` on the extraction's latest core sink against the placement estimate
of the same routed database and sink.

Latest path of c6a
------------------

``u_carrier_b.u_core.u_reader.index_store[14][0]_reg``, each row from the output of the driver
above to the output of the row's driver:

=============================================  ============  ===========  ============
Stage (driver, location in um)                 Estimate      Extraction   Difference
=============================================  ============  ===========  ============
pin, mux2_8 (2,198, 14)                        0.750         0.726        -0.024
trunk 25, clkinv_16 (2,202, 24)                0.310         0.290        -0.020
trunk 20, clkinv_16 (2,307, 492)               0.352         0.313        -0.039
trunk 13, clkinv_16 (2,185, 990)               0.362         0.436        +0.074
trunk 11, clkinv_16 (2,185, 1,500)             0.312         0.414        +0.102
trunk 6, clkinv_16 (1,484, 1,550)              0.431         0.497        +0.066
tap 16, clkinv_16                              0.186         0.193        +0.007
gate copy 233                                  0.300         0.299        -0.001
two balance cells                              1.320         1.333        +0.013
leaf 74, clkbuf_16, and its wire               0.303         0.304        +0.001
arrival at the register                        4.626         4.805        +0.179
=============================================  ============  ===========  ============

What is left of the gap lies on trunk 20 and trunk 13, which c6a spaced on the wire round banks 6
and 2 but whose nets still have pins on both sides of the bank (trunk 20 south of bank 6 drives
branch drivers at y = 990 um north of it). The router takes those wires round, and the
placement estimate of the later stages still draws them straight. Trial c6b gives each corner a
driver for that reason. It left one crossing (trunk 5 of carrier B's tree, whose near branch
point lies between banks 0 and 1), and its global route read setup -0.145 ns, the best of the three. Its
detailed route (3 threads, paused for part of the release build) ended at 0 violations, but the
extraction read worse than c6a: 4.892 / 0.720 ns on core_clk. The latest sink moved to carrier
A's tree, ``u_carrier_a.u_core.u_reader.fill_pointer[0]_reg``, and most of its 0.24 ns gap
(+0.28 ns) is the wire from tap 7 (1,574, 1,651), 10 um under the south edge of the link SRAM,
to gate copy 205 (1,944, 1,817) east of it. One of the two L-shaped wires between them clears
the SRAM by 10 and 23 um, so the trial did not count it as a crossing, and the router took a
longer way all the same. The
extra inverters at the corners cost more than the estimate gained.

Main after ``v1.1`` takes c6a's clock stage, the one measured on an extraction. Neither trial
was taken through the ECO rounds. c6a's setup at global route reads 0.41 ns worse than the
release structure's, from the longer trunks round the banks, so whether the ECO closes it is
not known. Both trials grouped gate copies with the same tap limits as the release, so their
insertion on estimates rose by about 0.3 ns, the wire round the banks that the release
structure left out of its estimate.
