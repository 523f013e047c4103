source [file join [file dirname [info script]] .. flow bbf setup.tcl]
source [file join [file dirname [info script]] clock_session.tcl]

set report_file [setting CLOCK_REPORT $build_dir/clock_targets.rpt]
set data_prefix [file rootname $report_file]

# MODE SESSION
proc buffered {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set name [get_full_name $net]
  if {![info exists ::leaf_buffered($name)]} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set ::leaf_buffered($name) 0
    if {[llength $driver] == 1} {
      set cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
      set ::leaf_buffered($name) [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
    }
  }
  return $::leaf_buffered($name)
}

if {[info exists ::env(CLOCK_MODE)]} {
  set mode $::env(CLOCK_MODE)
  load_mode $mode

  # SINK ARRIVALS
  set results [open $data_prefix.$mode.txt.partial w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks {}
    set unbuffered 0
    foreach pin [all_registers -clock $name -clock_pins] {
      lassign [source_rise_arrivals $pin $name] early late
      lappend sinks [list $early $late [get_full_name $pin]]
      if {![buffered $pin]} {
        incr unbuffered
      }
    }
    set latest {}
    foreach sink [lrange [lsort -real -decreasing -index 1 $sinks] 0 4] {
      lappend latest [lrange $sink 1 2]
    }
    set earliest {}
    # Skew is the spread of late arrivals, since the OCV derates are already in the timing
    # checks and would count twice here.
    foreach sink [lrange [lsort -real -index 1 $sinks] 0 4] {
      lappend earliest [list [lindex $sink 1] [lindex $sink 2]]
    }
    puts $results [list $name [llength $sinks] $unbuffered $latest $earliest]
  }
  close $results
  file rename -force $data_prefix.$mode.txt.partial $data_prefix.$mode.txt
  exit 0
}

# INPUTS
set lines [missing_inputs]
set errors [llength $lines]

proc write_report {} {
  set channel [open $::report_file w]
  puts $channel [join $::lines "\n"]
  close $channel
  puts [join $::lines "\n"]
  puts "[file tail $::report_file]: $::misses misses, $::errors errors"
  exit [expr {$::misses + $::errors > 0}]
}

set misses 0
file mkdir [file dirname $report_file]
file delete $report_file
if {$errors > 0} {
  write_report
}

# UTILIZATION
# Fill and decap cells carry no signal pin and are left out, taps and macros count.
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$signal_pins > 0 || [$master getType] eq "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set measured_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_line [format \
  "utilization %.2f%% (cells %.0f um2 and macros %.0f um2 over the core %.0f um2, plan start %.0f%%)" \
  $measured_utilization $cell_area $macro_area $core_area [expr {100.0 * $utilization}]]

# MEASUREMENT BY MODE
lappend lines "database $database"
lappend lines "parasitics [expr {$spef eq "" ? "estimate_parasitics -placement" : "SPEF $spef"}]"
lappend lines [join [list "arrivals of the rise edge at the source port, at [dict get $corners slow] with the SDC derates:" \
  "insertion is the latest late arrival, skew its distance from the earliest late one"]]
lappend lines [format "%-4s %-8s %6s %12s %10s %8s %10s %11s  %s" \
  mode clock sinks insertion_ns target_ns skew_ns target_ns earliest_ns result]
set measured {}
foreach mode [dict keys $mode_sdc] {
  set data $data_prefix.$mode.txt
  set log $data_prefix.$mode.log
  file delete $data
  set status [run_mode [info script] CLOCK_MODE $mode $log]
  if {$status != 0 || ![file isfile $data]} {
    lappend lines "ERROR $mode: the timing session failed, see $log"
    incr errors
    if {[file isfile $log]} {
      puts [exec tail -n 20 $log]
    }
    continue
  }
  set channel [open $data]
  set records [split [string trim [read $channel]] "\n"]
  close $channel
  foreach record $records {
    if {[catch {llength $record} count] || $count != 5 || ![string is integer -strict [lindex $record 1]]} {
      lappend lines "ERROR $mode: unparsed result in $data: $record"
      incr errors
      continue
    }
    lassign $record clock sinks unbuffered latest earliest
    dict set measured $mode $clock $sinks
    if {![dict exists $targets $clock] || [lindex [dict get $targets $clock] 0] ne $mode} {
      lappend lines "ERROR $mode: $clock has no target in this mode"
      incr errors
      continue
    }
    lassign [lrange [dict get $targets $clock] 1 2] insertion_limit skew_limit
    if {$sinks == 0} {
      lappend lines "ERROR $mode: $clock reaches no sequential clock pin"
      incr errors
      continue
    }
    set insertion [lindex $latest 0 0]
    set first [lindex $earliest 0 0]
    if {![string is double -strict $insertion] || ![string is double -strict $first]} {
      lappend lines "ERROR $mode: unparsed arrivals of $clock in $data"
      incr errors
      continue
    }
    set skew [expr {$insertion - $first}]
    set result [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "MISS"}]
    if {$unbuffered > 0} {
      set result "ERROR no tree, $unbuffered sinks on a net that no buffer or inverter drives"
      incr errors
    } elseif {$result eq "MISS"} {
      incr misses
    }
    lappend lines [format "%-4s %-8s %6d %12.3f %10.3f %8.3f %10.3f %11.3f  %s" \
      $mode $clock $sinks $insertion $insertion_limit $skew $skew_limit $first $result]

    # WORST SINKS
    foreach {label worst} [list latest $latest earliest $earliest] {
      puts "$mode $clock $label sinks"
      foreach sink $worst {
        puts [format "  %8.3f ns %s" {*}$sink]
      }
    }
  }
}

# CLOCKS AND SCAN REACH
dict for {clock target} $targets {
  set mode [lindex $target 0]
  if {[file isfile $data_prefix.$mode.txt] && ![dict exists $measured $mode $clock]} {
    lappend lines "ERROR $mode: $clock is not a clock of [dict get $mode_sdc $mode]"
    incr errors
  }
}
# The scan clock must reach every sink of the functional clocks, which it does only through all
# four root muxes.
set functional_sinks 0
if {[dict exists $measured func]} {
  set functional_sinks [tcl::mathop::+ {*}[dict values [dict get $measured func]]]
}
if {[dict exists $measured scan scan_clk] && [dict get $measured scan scan_clk] != $functional_sinks} {
  lappend lines "ERROR scan: scan_clk reaches [dict get $measured scan scan_clk] sinks, the functional clocks $functional_sinks"
  incr errors
}

lappend lines $utilization_line
write_report
