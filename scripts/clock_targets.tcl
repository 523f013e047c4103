source [file join [file dirname [info script]] .. flow bbf setup.tcl]

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set database [setting CLOCK_DB $build_dir/final.odb]
set spef [setting CLOCK_SPEF ""]
set report_file [setting CLOCK_REPORT $build_dir/clock_targets.rpt]
set mode_sdc [dict create \
  func [setting CLOCK_SDC_FUNC $root/constraints/bbf_func.sdc] \
  scan [setting CLOCK_SDC_SCAN $root/constraints/bbf_scan.sdc]]
set data_prefix [file rootname $report_file]

# TARGETS
# Mode, insertion limit and skew limit in ns, at ss with the SDC derates
set targets {
  core_clk {func 3.5 0.6}
  dec_clk {func 3.0 0.5}
  moda_clk {func 3.0 0.5}
  modb_clk {func 3.0 0.5}
  scan_clk {scan 3.0 0.5}
}

# MODE SESSION
proc source_rise_arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set early ""
  set late ""
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\d+ \S+ [\^v](min|max) (\S+) ([\^v]) \(clock (\w+)\)} [$path tag] -> tag_side tag_clock source_edge kind]} {
          error "unparsed tag at [get_full_name $pin]: [$path tag]"
        }
        if {$tag_clock ne $clock || $source_edge ne "^"} {
          continue
        }
        if {$kind ne "prop"} {
          error "$clock is not propagated at [get_full_name $pin]"
        }
        set time [expr {1e9 * [$path arrival]}]
        if {$tag_side eq "min" && ($early eq "" || $time < $early)} {
          set early $time
        }
        if {$tag_side eq "max" && ($late eq "" || $time > $late)} {
          set late $time
        }
      }
      $paths finish
    }
  }
  if {$early eq "" || $late eq ""} {
    error "no arrival of the $clock rise edge at [get_full_name $pin]"
  }
  return [list $early $late]
}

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
  set corners [list slow [dict get $corners slow]]
  read_technology
  read_corners
  read_db $database

  set ::clock_tree_built 1
  read_sdc [dict get $mode_sdc $mode]
  set_propagated_clock [all_clocks]

  # PARASITICS
  if {$spef eq ""} {
    source $root/flow/bbf/rc.tcl
    estimate_parasitics -placement
  } else {
    # A flat extraction can name its divider other than the slash, so it is taken from the header.
    set divider /
    set channel [open $spef]
    while {[gets $channel line] >= 0 && ![string match "*D_NET*" $line]} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
      }
    }
    close $channel
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
  }

  # TIMING
  sta::worst_slack_cmd max

  # CLOCK NET PARASITICS
  # Tie cells, port nets and the unloaded balance cells of the tree may go without parasitics, but no
  # loaded driver on a clock net may.
  if {$spef ne ""} {
    tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
    set annotation_lines [split [string trim $annotation] "\n"]
    set unannotated -1
    set partial -1
    regexp {^Found (\d+) unannotated drivers} [lindex $annotation_lines 0] -> unannotated
    regexp {^Found (\d+) partially unannotated drivers} [lindex $annotation_lines $unannotated+1] -> partial
    if {$unannotated < 0 || $partial < 0 || [llength $annotation_lines] != $unannotated + $partial + 2} {
      error "unparsed annotation report: [lindex $annotation_lines 0]"
    }
    set bare_clock_drivers {}
    foreach name [concat [lrange $annotation_lines 1 $unannotated] [lrange $annotation_lines $unannotated+2 end]] {
      set pin [get_pins -quiet [string trim $name]]
      if {$pin ne "" && ([$pin net] eq "NULL" || [llength [get_pins -of_objects [$pin net]]] < 2)} {
        continue
      }
      if {$pin eq "" || [sta::is_clock $pin]} {
        lappend bare_clock_drivers [string trim $name]
      }
    }
    if {[llength $bare_clock_drivers] > 0} {
      error "[llength $bare_clock_drivers] clock drivers have no parasitics in $spef: [lrange $bare_clock_drivers 0 4]"
    }
  }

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
set errors 0
set lines {}
set file_names [list $database {*}[dict values $mode_sdc]]
if {$spef ne ""} {
  lappend file_names $spef
}
foreach master $macro_masters {
  lappend file_names $build_dir/macros/${master}_slow.lib $build_dir/macros/$master.lef
}
foreach name $file_names {
  if {![file isfile $name]} {
    lappend lines "ERROR $name not found"
    incr errors
  }
}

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
  # Each mode is timed in an openroad session of its own, because the sign-off SDC procedures refuse to
  # replace an input delay that has a reference pin, so a second mode can't be read on top of
  # the first.
  set ::env(CLOCK_MODE) $mode
  set status [catch {exec openroad -no_init -no_splash -exit [info script] >& $log}]
  unset ::env(CLOCK_MODE)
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
