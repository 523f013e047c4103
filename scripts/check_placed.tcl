source [file join [file dirname [info script]] .. flow bbf setup.tcl]

read_technology
read_corners
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "global"}]
read_db $build_dir/$stage.odb
set failures 0

# SDC OBJECTS
tee -quiet -variable sdc_log [list read_sdc $sdc_func]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    puts "unmatched: $line"
    incr failures
  }
}

# TIMING SETUP
# A raw reset into a synchronizer has no clocked arrival, so the timer calls its endpoint
# unconstrained although the reset's set_max_delay bounds it. Only endpoints that no timed
# path reaches count. The seven flags switch on every check of check_setup: no input delay, no
# output delay, multiple clocks, no clock, unconstrained endpoints, loops, generated clocks.
foreach check [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects {}
  foreach name [lrange $check 1 end] {
    if {[string match "*unconstrained endpoints*" [lindex $check 0]]} {
      set paths [find_timing_paths -to [get_pins $name] -path_delay max]
      if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] < 1e20} {
        continue
      }
    }
    lappend objects $name
  }
  if {[llength $objects] > 0} {
    puts "[lindex $check 0] [lrange $objects 0 9]"
    incr failures
  }
}

# MACROS
proc overlaps {box other} {
  return [expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
                [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "macro [$inst getName] is not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro [$inst getName] lies outside the core"
    incr failures
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} {
      puts "macro [$inst getName] overlaps [$other getName]"
      incr failures
    }
  }
}

# Cells reach legal sites only in detailed placement, so a global placement is held to the
# macro rules above and to a supply check that leaves the movable cells out.
set grid_options {}
if {$stage eq "global"} {
  set grid_options -floorplanning
} elseif {[catch {check_placement -verbose} message]} {
  puts "check_placement: $message"
  incr failures
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    puts "check_power_grid $net: $message"
    incr failures
  }
}

puts "[file tail $sdc_func]: $failures failures"
exit [expr {$failures > 0}]
