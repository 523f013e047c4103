# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set database [setting CLOCK_DB $build_dir/final.odb]
set spef [setting CLOCK_SPEF ""]
set mode_sdc [dict create \
  func [setting CLOCK_SDC_FUNC $root/constraints/bbf_func.sdc] \
  scan [setting CLOCK_SDC_SCAN $root/constraints/bbf_scan.sdc]]

# TARGETS
# Mode, insertion limit and skew limit in ns, at ss with the SDC derates
set targets {
  core_clk {func 3.5 0.6}
  dec_clk {func 3.0 0.5}
  moda_clk {func 3.0 0.5}
  modb_clk {func 3.0 0.5}
  scan_clk {scan 3.0 0.5}
}

# INPUTS
# One error line for each missing input, so that a report names them all before any session
# starts.
proc missing_inputs {} {
  global database mode_sdc spef macro_masters build_dir
  set file_names [list $database {*}[dict values $mode_sdc]]
  if {$spef ne ""} {
    lappend file_names $spef
  }
  foreach master $macro_masters {
    lappend file_names $build_dir/macros/${master}_slow.lib $build_dir/macros/$master.lef
  }
  set errors {}
  foreach name $file_names {
    if {![file isfile $name]} {
      lappend errors "ERROR $name not found"
    }
  }
  return $errors
}

# MODE SESSIONS
# Each mode is timed in an openroad session of its own, because the sign-off SDC procedures
# refuse to replace an input delay that has a reference pin, so a second mode can't be read on
# top of the first. The script runs again with the mode in the given environment variable.
proc run_mode {script variable mode log} {
  set ::env($variable) $mode
  set status [catch {exec openroad -no_init -no_splash -exit $script >& $log}]
  unset ::env($variable)
  return $status
}

# Design, slow corner and one mode's SDC with propagated clocks, on the SPEF or else on
# placement estimates
proc load_mode {mode} {
  global corners database mode_sdc spef root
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
}

# Earliest and latest arrival of the clock's rise edge at a clock pin, and the pins of the
# latest path. Both clock reports take their arrivals here, so that they give the same figures.
proc source_rise_arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set early ""
  set late ""
  set late_pins {}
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
          set late_pins [$path pins]
        }
      }
      $paths finish
    }
  }
  if {$early eq "" || $late eq ""} {
    error "no arrival of the $clock rise edge at [get_full_name $pin]"
  }
  return [list $early $late $late_pins]
}
