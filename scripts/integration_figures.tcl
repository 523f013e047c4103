source [file join [file dirname [info script]] .. flow bbf setup.tcl]
source [file join [file dirname [info script]] clock_session.tcl]

set report_file [setting INTEGRATION_REPORT $build_dir/integration_figures.rpt]
set data_prefix [file rootname $report_file]

# PORT GROUPS
# Mode, input and output patterns, and the clock that times the group's port registers
set port_groups {
  func ing_* ing_* dec_clk
  func cara_* cara_* moda_clk
  func carb_* carb_* modb_clk
  scan scan_in* scan_out* scan_clk
}

# Late arrival of the rise edge at every register clock pin of a clock, by instance name
proc register_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    lassign [source_rise_arrivals $pin $clock] early late
    dict set arrivals [get_full_name [$pin instance]] $late
  }
  return $arrivals
}

proc summary {values} {
  set count [llength $values]
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count [lindex $sorted 0] [lindex $sorted end] $mean]
}

# MODE SESSION
if {[info exists ::env(INTEGRATION_MODE)]} {
  set mode $::env(INTEGRATION_MODE)
  load_mode $mode
  set results [open $data_prefix.$mode.txt.partial w]

  # PORT REGISTER ARRIVALS
  foreach {group_mode input_pattern output_pattern clock} $port_groups {
    if {$group_mode ne $mode} {
      continue
    }
    set arrivals [register_arrivals $clock]
    set inputs [get_ports -quiet $input_pattern -filter "direction == input"]
    set outputs [get_ports -quiet $output_pattern -filter "direction == output"]
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
      error "$input_pattern has no input or $output_pattern no output port"
    }
    set port_registers {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                   [get_fanin -to $outputs -startpoints_only -flat]] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set name [get_full_name [$pin instance]]
      if {[dict exists $arrivals $name]} {
        dict set port_registers $name [dict get $arrivals $name]
      }
    }
    if {[dict size $port_registers] == 0} {
      error "no register of $clock behind $input_pattern"
    }
    puts $results [list ports $input_pattern $clock {*}[summary [dict values $port_registers]] \
      {*}[summary [dict values $arrivals]]]
  }

  # HALF-CYCLE BANK READ
  # The bank SRAMs launch their read data from the falling edge of core_clk.
  if {$mode eq "func"} {
    set banks [get_cells -quiet -hierarchical -filter "ref_name == $bank_master"]
    set read_pins [get_pins -quiet -of_objects $banks -filter "direction == output"]
    if {[llength $read_pins] == 0} {
      error "no output pin on a $bank_master"
    }
    set paths [find_timing_paths -from $read_pins -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] != 1} {
      error "no timed path from the bank read pins"
    }
    set path_end [lindex $paths 0]
    set read_pin ""
    foreach pin [[$path_end path] pins] {
      if {[lsearch -exact $read_pins $pin] >= 0} {
        set read_pin [get_full_name $pin]
      }
    }
    puts $results [list bank_read [expr {1e9 * [$path_end slack]}] $read_pin [get_full_name [$path_end pin]]]
  }

  # POWER GRID
  # Straps are counted by position, so a met4 strap broken at the macros counts once. Short
  # met5 pieces over the macros are left out, and so are the narrow ends of the pin shapes.
  if {$mode eq "func"} {
    set block [ord::get_db_block]
    set die_width [[$block getDieArea] dx]
    set units [$block getDbUnitsPerMicron]
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "no supply net $net_name"
      }
      set met5_rows {}
      set met4_columns {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            continue
          }
          set layer [[$box getTechLayer] getName]
          if {$layer eq "met5" && [$box getDX] > 0.9 * $die_width} {
            lappend met5_rows [$box yMin]
          } elseif {$layer eq "met4" && [$box getDY] > [$box getDX]} {
            lappend met4_columns [$box xMin]
          }
        }
      }
      set pins 0
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[$box getDX] >= 5 * $units} {
              incr pins
            }
          }
        }
      }
      puts $results [list grid $net_name [llength [lsort -unique $met5_rows]] \
        [llength [lsort -unique $met4_columns]] $pins]
    }
  }

  close $results
  file rename -force $data_prefix.$mode.txt.partial $data_prefix.$mode.txt
  exit 0
}

# INPUTS
set lines [missing_inputs]
set errors [llength $lines]
if {$spef eq ""} {
  lappend lines "ERROR INTEGRATION needs CLOCK_SPEF, the sign-off extraction at ss"
  incr errors
}
file mkdir [file dirname $report_file]
file delete $report_file

# MODE SESSIONS
if {$errors == 0} {
  lappend lines "database $database"
  lappend lines "parasitics SPEF $spef, [dict get $corners slow] with the SDC derates"
  lappend lines [format "%-8s %-9s %9s %8s %8s %8s %9s %8s %8s %8s" \
    ports clock registers min_ns max_ns mean_ns all_regs min_ns max_ns mean_ns]
  foreach mode {func scan} {
    set data $data_prefix.$mode.txt
    set log $data_prefix.$mode.log
    file delete $data
    if {[run_mode [info script] INTEGRATION_MODE $mode $log] != 0 || ![file isfile $data]} {
      lappend lines "ERROR $mode: the timing session failed, see $log"
      incr errors
      continue
    }
    set channel [open $data]
    foreach record [split [string trim [read $channel]] "\n"] {
      switch -- [lindex $record 0] {
        ports {
          lappend lines [format "%-8s %-9s %9d %8.3f %8.3f %8.3f %9d %8.3f %8.3f %8.3f" \
            {*}[lrange $record 1 end]]
        }
        grid {
          lappend lines [format "grid %s: %d met5 straps, %d met4 straps, %d pin shapes" \
            {*}[lrange $record 1 end]]
        }
        bank_read {
          lappend lines [format "bank read half-cycle worst setup slack %.3f ns, %s to %s" \
            {*}[lrange $record 1 end]]
        }
        default {
          lappend lines "ERROR $mode: unparsed result in $data: $record"
          incr errors
        }
      }
    }
    close $channel
  }
}

set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit [expr {$errors > 0}]
