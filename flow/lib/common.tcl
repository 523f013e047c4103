# TECHNOLOGY AND CELLS
proc read_technology {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::macro_masters {
    read_lef [macro_lef $master]
  }
}

# Run-time copies of the SRAM views. The LEF gains a gate area on every input so that the
# router can repair antennas into the macro. The Liberty, which exists only at the typical
# corner, loses the 0.04 ns pin transition limit that no driver meets at the slow corner (the
# SDC sets the limit instead) and gets one library name for each corner.
proc macro_lef {master} {
  set copy $::build_dir/macros/$master.lef
  if {![file exists $copy]} {
    file mkdir [file dirname $copy]
    set source [open $::sram_dir/lef/$master.lef]
    set text [read $source]
    close $source
    regsub -all {(DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;" text
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
  }
  return $copy
}

proc macro_lib {master corner} {
  set copy $::build_dir/macros/${master}_$corner.lib
  if {![file exists $copy]} {
    file mkdir [file dirname $copy]
    set source [open $::sram_dir/lib/${master}_TT_1p8V_25C.lib]
    set text [read $source]
    close $source
    regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text
    regsub {library\s*\(\s*(\w+)\s*\)} $text "library (\\1_$corner)" text
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
  }
  return $copy
}

# CORNERS
proc read_corners {} {
  define_corners {*}[dict keys $::corners]
  dict for {corner name} $::corners {
    read_liberty -corner $corner $::cell_lib_dir/sky130_fd_sc_hd__$name.lib
    foreach master $::macro_masters {
      read_liberty -corner $corner [macro_lib $master $corner]
    }
  }
}

# SRAM EDGES
# Distance of an SRAM's output edge (LEF top) from its routed offset past a grid line, for R0
# and MX.
proc sram_edge_miss {y orient height} {
  set edge [expr {$orient eq "R0" ? $y + $height - $::sram_edge_offset : $y + $::sram_edge_offset}]
  set offset [expr {fmod($edge, $::gcell)}]
  return [expr {min($offset, $::gcell - $offset)}]
}

# PLACEMENT PADDING
# Some cells break the kit's nitride poly cut spacing (npc.2) beside some neighbours: conb_1,
# and and2_0 with o21ai_0 or a21boi_0 on its left (three markers in the GDS of run f1). They get
# one site of space on each side at every legalization.
proc set_cell_padding {} {
  set_placement_padding -global -left 0 -right 0
  foreach master {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} {
    set_placement_padding -masters $master -left 1 -right 1
  }
}

# DESIGN REPAIR OF THE SCAN NETS
# Both modes hold the scan ports constant, and repair_design skips constant nets: with the case
# analysis on, the scan enable and scan mode nets kept edges of up to 14 ns at ss and broke the
# slew limit on 2,684 pins (run f1). The case analysis is lifted for the repair and set again
# as the SDC sets it. scan_clk stays held: the functional SDC has no clock on it, and the clock
# stage finds the root muxes on its unbuffered net.
proc repair_design_with_scan_nets {args} {
  set ports [get_ports {scan_mode scan_en scan_in*}]
  unset_case_analysis $ports
  repair_design {*}$args
  set_case_analysis 0 $ports
}

# STAGES
set start_seconds [clock seconds]

proc load_stage {stage} {
  read_technology
  read_corners
  read_db $::build_dir/$stage.odb
  read_sdc $::sdc_func
  source $::root/flow/bbf/rc.tcl
  set_dont_use $::dont_use
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set cell_area 0.0
  set macro_area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr count
    }
  }
  set report [open $::build_dir/$stage.rpt w]
  puts $report "stage $stage"
  puts $report [format "elapsed_s %d" [expr {[clock seconds] - $::start_seconds}]]
  puts $report [format "core_um %.2f x %.2f" [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}]]
  puts $report [format "standard_cells %d" $count]
  puts $report [format "standard_cell_area_um2 %.0f" $cell_area]
  puts $report [format "macro_area_um2 %.0f" $macro_area]
  puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  if {[llength [sta::all_clocks]] > 0} {
    puts $report [format "worst_slack_ns %.3f" [expr {1e9 * [sta::worst_slack_cmd max]}]]
  }
  close $report
  puts [exec cat $::build_dir/$stage.rpt]
}
