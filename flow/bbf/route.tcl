source [file join [file dirname [info script]] setup.tcl]

load_stage shift_hold

# LEGALIZATION
# A repair runs inside the incremental global route, so that the router hears of every net it
# makes. Made outside it on placement estimates, a new net crashed the router's callback in
# the detailed placement that followed (run g1).
proc legalize {{repair {}} {parasitics -placement}} {
  # The estimate comes before the incremental route starts, because after a congested
  # incremental route the next start leaves no routes to estimate from (EST-0005).
  if {$repair ne ""} {
    estimate_parasitics $parasitics
  }
  global_route -start_incremental
  if {$repair ne ""} {
    uplevel #0 $repair
  }
  set_cell_padding
  detailed_placement
  keep_pins_off_grid_lines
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

# REPAIR ON GLOBAL-ROUTE PARASITICS
# The placement estimates do not see a wire that the global route takes round a macro or lays
# on met1 and met2, so the last repair times the routes themselves. With the congestion gone
# it is quick: on trial t2's groute.odb (run g3) it took the estimate from -2.21 ns (TNS
# -19.67 ns) to -0.65 ns (TNS -1.28 ns) and hold from -0.09 to +0.03 ns, with 46 buffers and
# 35 cells resized for slew and capacitance in 38 s, and 57 cells sized up and 137 hold
# buffers in 130 s.
# The incremental route that closes a repair reroutes every net that the repair, its hold
# buffers and the legalization touched, and where it is congested it can lay them round a
# bank. The repair therefore runs again on those routes, up to three passes, until the routes
# that the last pass laid meet setup.
for {set pass 1} {$pass <= 3} {incr pass} {
  legalize {
    repair_design_with_scan_nets
    repair_timing -setup -hold -hold_margin 0.03
  } -global_routing
  estimate_parasitics -global_routing
  set routed_slack [sta::worst_slack -max]
  puts "route stage: repair pass $pass ends at [format %.3f $routed_slack] ns on its own routes"
  if {$routed_slack >= 0.0} {
    break
  }
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage groute
