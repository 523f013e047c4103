# DETAILED ROUTE OF AN ECO ROUND, WITH ITS ANTENNA REPAIRS
# eco.tcl sources this file for its procedures, and its functional session calls route_round
# once the round's changes have their global route.
#
# The detailed router can stop on a pin that has lost its access point (DRT-1231), on a net
# that the round did not touch: on run h1 every detailed route of the routed database stopped
# on head_word_flat[95]_reg/RESET_B at about 70% of its first iteration. A second attempt in the
# same session starts from the stopped attempt's routes, which the router keeps in its own state
# and never writes to the database: on run h1 the retries began at 1,727 and then 4,063
# markers, which 60 iterations did not lower. So a stopped session removes the wires of the
# stopping pin's cell (and of the diodes of the antenna round it was routing), saves the
# database as NAME_retry with the step it stopped in, and exits with code 3.
# flow/bbf/eco_sessions.sh then runs this file in a session of its own (BBF_ECO_MODE=route),
# which routes from the saved database and its global-route guides and goes on from that step.

if {$::env(BBF_ECO_MODE) eq "route"} {
  source [file join [file dirname [info script]] setup.tcl]
  set eco_stage [expr {[info exists ::env(BBF_ECO_NAME)] ? $::env(BBF_ECO_NAME) : "eco"}]
}

proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    set bterm [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
    set box [$bterm getBBox]
  } else {
    set box [$iterm getBBox]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc destroy_wires {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# LEGALIZATION OF THE NEW CELLS
# Other cells are locked, so that only new and resized cells move and the routed wires of the
# rest stay orthogonal.
proc legalize {movable} {
  set locked {}
  set wanted [dict create]
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $movable [$inst getName]]} {
      dict set wanted [$inst getName] [$inst getLocation]
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_cell_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  keep_pins_off_grid_lines [dict keys $movable]

  # A repeater moved far from its spot serves its wire less
  set units [$::block getDbUnitsPerMicron]
  dict for {name location} $wanted {
    lassign [[$::block findInst $name] getLocation] x y
    set moved [expr {(abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])) / double($units)}]
    if {$moved > 20.0} {
      puts [format "moved by legalization: %s %.1f um" $name $moved]
    }
  }

  # Legality only, since the locked cells keep the spacing that the route stage gave them
  set_placement_padding -global -left 0 -right 0
  set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 0 -right 0
  check_placement -verbose
}

# One detailed route. STEP names what is being routed and CELLS the cells whose wires a stop
# leaves unrouted besides the stopping pin's cell.
proc route_changes {step cells} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::build_dir/${::eco_stage}_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$message ne "DRT-1231" || $pins eq ""} {
    error "detailed route stopped: $message"
  }
  set removed 0
  foreach {line pin} $pins {
    set inst_name [file dirname $pin]
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$::block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "no cell $inst_name for pin $pin"
    }
    set count [destroy_wires $inst]
    puts "$step: $pin has no access point, $count wires removed"
    incr removed $count
  }
  foreach name $cells {
    incr removed [destroy_wires [$::block findInst $name]]
  }
  set ::stops [expr {$step eq $::stopped_step ? $::stops + 1 : 1}]
  puts "$step: the detailed route stopped (DRT-1231), stop $::stops in this step; $removed wires removed, database saved as ${::eco_stage}_retry"
  set output [open $::build_dir/${::eco_stage}_retry.txt w]
  puts $output [list $step $::stops]
  close $output
  write_db $::build_dir/${::eco_stage}_retry.odb
  exit 3
}

# Pins that the diode rounds leave in violation get a buf_16 beside them, whose gate (1.49 um2,
# against 0.74 for a buf_8 and 0.16 for a flop's data input) takes the long wire. On the fourth
# round of run f4 a buf_8 input behind an 855 um net stayed at 494 against 400 on met2 after
# three rounds of diodes.
proc antenna_pins {file} {
  set input [open $file]
  set pins {}
  set pin ""
  foreach line [split [read $input] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match "*VIOLATED*" $line] && $pin ne ""} {
      lappend pins $pin
    }
  }
  close $input
  return [lsort -unique $pins]
}

proc antenna_check {} {
  return [check_antennas -report_file $::build_dir/${::eco_stage}_antennas.rpt]
}

# The steps are route (the round's changes), "antenna N" (the diodes of antenna round N) and
# buffers (the antenna buffers). A session started after a stop in STEP routes what that step
# left unrouted and goes on with the steps after it.
proc route_round {step} {
  if {$::stops >= $::stops_before_full_route} {
    set removed 0
    foreach net [$::block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    puts "$step: $::stops stops in this step; every signal wire removed ($removed nets), routed again from the guides"
  }
  route_changes $step {}
  set antenna_nets [antenna_check]
  if {[regexp {^antenna ([0-9]+)$} $step -> done]} {
    set round [expr {$done + 1}]
  } elseif {$step eq "buffers"} {
    set round 4
  } else {
    set round 1
  }
  for {} {$round <= 3 && $antenna_nets > 0} {incr round} {
    puts "antenna round $round: $antenna_nets nets"
    set before [dict create]
    foreach inst [$::block getInsts] {
      dict set before [$inst getName] 1
    }
    # One iteration a round: on a detailed route the repair warns against more (GRT-0121), and
    # the second round on run f4 put 22 more diodes on the same nets in each of its last three.
    repair_antennas -iterations 1 -ratio_margin 30
    set diodes {}
    foreach inst [$::block getInsts] {
      if {![dict exists $before [$inst getName]]} {
        lappend diodes [$inst getName]
      }
    }
    route_changes "antenna $round" $diodes
    set antenna_nets [antenna_check]
  }

  # The functional session has read the earlier extraction back, and after its antenna rounds
  # the incremental global route refused to start on that state (EST-0104, first round of run
  # k5). The buffers are placed on estimates from placement, as before the read-back. Should
  # the global route still refuse, the database is saved and the buffers are placed in a
  # session of its own, which reads no parasitics.
  if {$step ne "buffers" && $antenna_nets > 0} {
    estimate_parasitics -placement
    if {[catch {global_route -start_incremental -allow_congestion} message]} {
      if {$::env(BBF_ECO_MODE) eq "route"} {
        error "antenna buffers: the incremental global route did not start: $message"
      }
      puts "antenna buffers: the incremental global route did not start ($message), database saved as ${::eco_stage}_retry"
      set output [open $::build_dir/${::eco_stage}_retry.txt w]
      puts $output [list "antenna 3" $::stops]
      close $output
      write_db $::build_dir/${::eco_stage}_retry.odb
      exit 3
    }
    set movable [dict create]
    foreach pin [antenna_pins $::build_dir/${::eco_stage}_antennas.rpt] {
      set load [get_pins $pin]
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $load -location [pin_xy $load] \
        -buffer_name antenna_buffer -net_name antenna_net
      set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]]
      puts "antenna buffer: [get_full_name $buffer] beside $pin"
      dict set movable [get_full_name $buffer] 1
    }
    legalize $movable
    foreach name [dict keys $movable] {
      destroy_wires [$::block findInst $name]
    }
    global_route -end_incremental -allow_congestion
    route_changes buffers {}
    set antenna_nets [antenna_check]
  }

  set drc_report [open $::build_dir/${::eco_stage}_drc.rpt]
  set drc_markers [regexp -all -line {^\s*violation type:} [read $drc_report]]
  close $drc_report

  save_stage $::eco_stage
  set report [open $::build_dir/$::eco_stage.rpt a]
  puts $report "drc_markers $drc_markers"
  puts $report "antenna_nets $antenna_nets"
  close $report
}

# The step of the last stop and the stops in it. After four in one step, every signal wire is
# removed and the step routes from the guides alone, as the detailed route stage does. On run
# h1's database (trial t4) the first round stopped twice, on head_word_flat[95]_reg/RESET_B and
# then on head_page_flat[38]_reg/RESET_B, and the third session's route went from 2,844
# markers after its first iteration to 0 after its eighth.
set stopped_step ""
set stops 0
set stops_before_full_route 4

# A SESSION OF ITS OWN AFTER A STOP
if {$::env(BBF_ECO_MODE) eq "route"} {
  read_technology
  read_corners
  read_db $build_dir/${eco_stage}_retry.odb
  source $root/flow/bbf/rc.tcl
  set_dont_use $dont_use
  set block [ord::get_db_block]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer 0.0
  }
  set input [open $build_dir/${eco_stage}_retry.txt]
  lassign [string trim [read $input]] step stops
  close $input
  set stopped_step $step
  puts "routing session from ${eco_stage}_retry after stop $stops, in step: $step"
  route_round $step
}
