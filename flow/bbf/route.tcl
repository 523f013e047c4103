source [file join [file dirname [info script]] setup.tcl]

load_stage shift_hold

# LEGALIZATION
# A repair runs inside the incremental global route, so that the router hears of every net it
# makes. Made outside it on placement estimates, a new net crashed the router's callback in
# the detailed placement that followed (run g1).
proc legalize {{repair {}}} {
  global_route -start_incremental
  if {$repair ne ""} {
    estimate_parasitics -placement
    uplevel #0 $repair
  }
  set_cell_padding
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::build_dir/congestion_incremental.rpt
  check_placement -verbose
}

# GLOBAL ROUTE
# Met1 keeps 30% of its tracks for pin access: with no reserve the global router laid 42% of
# the wire on it and the first detailed pass left 58,000 met1 shorts, and with 50% the bank
# channels overflowed. The stage goes on past a few overflowing cells, which the detailed
# router clears, and the congestion report lists them.
# Clock nets stay on met3 and met4. On met1 and met2, with five times the resistance, the
# extracted core_clk insertion rose from 5.2 ns estimated to 7.1 ns (run f1).
# Met3 keeps 10%: with 20% run g1 overflowed on 110 edges, 95 of them met3 tracks west of the
# link macro, and with 10% the same database overflowed on 62 and used 5.98 m of wire
# against 6.33.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -congestion_report_file $build_dir/congestion.rpt -allow_congestion -verbose

# REPAIR AT GLOBAL ROUTE
# Port budgets count from the mean clock arrival, so the SDC is read again for the built tree.
# The repairs time the wires on the block's placement estimates, which read 0.23 ns
# pessimistic on run e6 where the global-route estimates read 0.79 ns (run r1). With the
# global routes as parasitics every repeater also rerouted the congested design: run g1's
# repair_design took 22 minutes for 341 buffers.
set ::clock_tree_built 1
read_sdc $sdc_func
legalize repair_design_with_scan_nets
legalize {repair_timing -setup -hold -hold_margin 0.03}

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
legalize

# Timing again with the diodes as loads: they took the estimate from +0.09 ns after the tree to
# -0.99 ns, and hold to -0.71 ns (8,677 diodes, run f2).
legalize {repair_timing -setup -hold -hold_margin 0.03}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage groute

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

# ANTENNAS AFTER DETAILED ROUTING
# The repair at global route left 101 nets over the ratio once routed (run f1), mostly side
# area on met3. Diodes now go onto the routed nets and the router patches them, in up to three
# rounds.
# The diode repair reroutes the changed nets with an incremental global route over the routed
# wires. With the reserves above kept, that route finished congested and the detailed router
# refused its guides (DRT-0352, run g1, and the ECO trial on run f4); the ECO's rounds without
# reserves finished clean, so the rounds here drop them too.
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0.0
}
set antenna_nets [check_antennas -report_file $build_dir/route_antennas.rpt]
for {set round 1} {$round <= 3 && $antenna_nets > 0} {incr round} {
  puts "antenna round $round: $antenna_nets nets"
  # One iteration a round: on a detailed route the repair warns against more (GRT-0121).
  repair_antennas -iterations 1 -ratio_margin 30
  detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $build_dir/route_antennas.rpt]
}
set drc_report [open $build_dir/route_drc.rpt]
set drc_markers [regexp -all -line {^\s*violation type:} [read $drc_report]]
close $drc_report

save_stage route
set report [open $build_dir/route.rpt a]
puts $report "drc_markers $drc_markers"
puts $report "antenna_nets $antenna_nets"
close $report
