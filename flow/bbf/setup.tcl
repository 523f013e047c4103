# PATHS
set root [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir [file normalize [expr {[info exists ::env(BBF_BUILD)] ? $::env(BBF_BUILD) : "$root/build/bbf"}]]
set netlist [expr {[info exists ::env(BBF_NETLIST)] ? $::env(BBF_NETLIST) : "$build_dir/synth.v"}]
set sdc_func [expr {[info exists ::env(BBF_SDC)] ? $::env(BBF_SDC) : "$root/constraints/bbf_func.sdc"}]
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set link_master sky130_sram_1kbyte_1rw1r_32x256_8
set macro_masters [list $bank_master $link_master]
set corners {slow ss_100C_1v60 fast ff_n40C_1v95}

source $root/flow/lib/common.tcl
file mkdir $build_dir

# RESOURCES
set threads [expr {[info exists ::env(BBF_THREADS)] ? $::env(BBF_THREADS) : 8}]
set_thread_count $threads

# FLOORPLAN
set utilization 0.45
# The specification's outline limit, which caps the core that the utilization gives
set max_die_area 7100000.0
set aspect 1.6
set site unithd
set core_margin_x 10.12
set core_margin_y 10.88
set bank_gap 60.0
set centre_channel 120.0
set halo 5.0
set link_clearance 40.0
set link_side 100.0

# Global routing overflows at the SRAM output pins unless the output edge lies about 0.8 um
# past a line of the 6.9 um routing grid (2.5 and 3.6 um overflow), so every SRAM keeps that
# offset.
set gcell 6.9
set sram_edge_offset 0.8

# PINS AND ROUTING
set signal_layers met1-met4
set clock_layers met3-met4
set pin_layer_horizontal met3
set pin_layer_vertical met2
# Share of the die width west of the clock pins. On run f4's placement the farthest core
# register, with 1.3 mm added for a carrier gate's 0.45 ns, was nearest from 2,200 um (run c4).
set clock_pin_fraction 0.655

# POWER GRID
set rail_width 0.48
set strap_met4_width 1.6
set strap_met4_pitch 54.28
set strap_met5_width 1.6
set strap_met5_pitch 54.4
set supply_pin_length 10.0

# PLACEMENT
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set channel_density 30
set place_density 0.55
set max_wire_um 600.0
set port_buffer sky130_fd_sc_hd__buf_4
set dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
}

# A met1 signal pin must not cross a line of the routing grid by less than one met2 pitch.
# The detailed router splits the die into boxes along those lines, and a box that holds such
# a sliver of a pin and a wire of its net, but none of its access points, stops with
# DRT-1231. On runs h1 to k3 that was RESET_B of head_word_flat[95]_reg and
# head_page_flat[38]_reg, both at x 1970.18 um, whose pin crosses the line at 1980.30 um by
# 0.055 um. Such a cell is mirrored, or moved by up to seven sites (half the grid), to a free
# place clear of the lines.
set pin_sliver_um 0.46

proc met1_signal_boxes {master} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "met1"} {
          lappend boxes [list [$mterm getName] [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $boxes
}

# Pins of the cell at X with orientation ORIENT that cross a vertical grid line with a sliver
proc sliver_pins {inst x orient boxes} {
  set block [ord::get_db_block]
  set grid [expr {round($::gcell * [$block getDbUnitsPerMicron])}]
  set limit [expr {round($::pin_sliver_um * [$block getDbUnitsPerMicron])}]
  set width [[$inst getMaster] getWidth]
  set pins {}
  foreach box $boxes {
    lassign $box pin low high
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {$orient in {MY R180}} {
      lassign [list [expr {$x + $width - $high}] [expr {$x + $width - $low}]] low high
    } else {
      lassign [list [expr {$x + $low}] [expr {$x + $high}]] low high
    }
    for {set line [expr {($low / $grid + 1) * $grid}]} {$line < $high} {incr line $grid} {
      if {min($line - $low, $high - $line) < $limit} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

proc keep_pins_off_grid_lines {{names {}}} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSpacing]

  # Free sites by row
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set occupied [dict create]
  set padded {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pad [expr {[[$inst getMaster] getName] in $padded ? $site : 0}]
    dict lappend occupied [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}] [$inst getName]]
  }

  # Cells to check
  set candidates {}
  if {$names eq ""} {
    set candidates [$block getInsts]
  } else {
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        lappend candidates $inst
      }
    }
  }

  set boxes_of [dict create]
  set moved 0
  set stuck {}
  foreach inst $candidates {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ne "PLACED" || ![$master isCore]} {
      continue
    }
    if {![dict exists $boxes_of [$master getName]]} {
      dict set boxes_of [$master getName] [met1_signal_boxes $master]
    }
    set boxes [dict get $boxes_of [$master getName]]
    if {$boxes eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set pins [sliver_pins $inst $x $orient $boxes]
    if {$pins eq ""} {
      continue
    }

    set width [$master getWidth]
    set name [$inst getName]
    set mirrored [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
    set tries [list 0 $mirrored]
    foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7} {
      lappend tries $step $orient $step $mirrored
    }
    set target ""
    foreach {step turn} $tries {
      set left [expr {$x + $step * $site}]
      set right [expr {$left + $width}]
      set inside 0
      foreach segment [dict get $segments $y] {
        if {$left >= [lindex $segment 0] && $right <= [lindex $segment 1]} {
          set inside 1
        }
      }
      if {!$inside} {
        continue
      }
      set free 1
      foreach cell [dict get $occupied $y] {
        lassign $cell low high other
        if {$other ne $name && $low < $right && $high > $left} {
          set free 0
          break
        }
      }
      if {$free && [sliver_pins $inst $left $turn $boxes] eq ""} {
        set target $left
        break
      }
    }
    if {$target eq ""} {
      lappend stuck "$name/[join $pins ,]"
      continue
    }

    $inst setOrient $turn
    $inst setLocation $target $y
    set cells {}
    foreach cell [dict get $occupied $y] {
      if {[lindex $cell 2] eq $name} {
        set cell [list $target [expr {$target + $width}] $name]
      }
      lappend cells $cell
    }
    dict set occupied $y $cells
    incr moved
  }
  puts "cells moved off a grid line: $moved, left on one: [llength $stuck] $stuck"
  return $stuck
}

# SCAN
set scan_chains 16
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# Scan mode bypasses the reset synchronizers and the core reset distribution flops, so they
# stay out of the chains.
set scan_exclude {*reset_stage1_q* *reset_stage2_q* *u_core_reset.region_q*}
set sync_first_stage {*sync_stage1_q*}
set scan_strip 100.0
set scan_enable_group 24
set scan_enable_leaf sky130_fd_sc_hd__buf_4
set scan_enable_trunk sky130_fd_sc_hd__buf_8

# CLOCK TREES
set scan_clock_port scan_clk
set scan_mode_port scan_mode
set root_mux_master sky130_fd_sc_hd__mux2_8
set clock_gate_master sky130_fd_sc_hd__sdlclkp_4
set clock_buffer sky130_fd_sc_hd__clkbuf_16
set clock_inverter sky130_fd_sc_hd__clkinv_16
# Leaves of at most 20 registers keep the clock-pin edge within 150 ps at typical. Clusters of
# 60 took one tree level off but gave 314 ps (run f1).
set cluster_size 14
set cluster_diameter 60
set clock_stage_um 400.0
# Core tree above the leaves: leaves per tap, leaves per gate copy, load of one inverter stage,
# clock wire, lightest side branch that gets a driver of its own, longest path from the source
# against the direct distance, clearance from the macros
set tap_fanout 12
set tap_load_pf 0.3
set clock_stage_load_pf 0.32
set clock_wire_pf_per_um 0.000215
set side_branch_pf 0.06
# Side branch drivers by the load they take, up to which each serves
set side_drivers {
  0.08 sky130_fd_sc_hd__clkinv_4
  0.15 sky130_fd_sc_hd__clkinv_8
}
set clock_detour 1.2
set macro_clearance 10.0
# Delay each cell adds ahead of a leaf buffer at ss, measured on a built tree
set balance_cells {
  0.20 sky130_fd_sc_hd__clkbuf_2
  0.39 sky130_fd_sc_hd__clkdlybuf4s18_1
  0.57 sky130_fd_sc_hd__clkdlybuf4s25_1
  0.91 sky130_fd_sc_hd__clkdlybuf4s50_1
}
