source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# The ECO runs twice, one mode a session, because the sign-off SDC is read once a session.
# Shift mode mends hold on the paths that only shift times, and places its buffers. The
# functional session then repairs slew, capacitance, setup and hold, and routes every change.
# A round starts from a routed stage and its extracted parasitics (BBF_ECO_FROM) and writes
# NAME_scan and NAME (BBF_ECO_NAME). The second round starts from the first one's result:
# the first round's new wires differ from what it estimated (run f4, below).
set mode $::env(BBF_ECO_MODE)
set from [expr {[info exists ::env(BBF_ECO_FROM)] ? $::env(BBF_ECO_FROM) : "route"}]
set eco_stage [expr {[info exists ::env(BBF_ECO_NAME)] ? $::env(BBF_ECO_NAME) : "eco"}]
set start [dict get [list scan $from func ${eco_stage}_scan] $mode]
set changed_file $build_dir/${eco_stage}_scan_changed.txt

# DATABASE AND PARASITICS
# The routed design's parasitics come from extract.tcl. Extraction in this session drops the
# router's patches, and the detailed router then stopped on non-orthogonal wires (DRT-1010).
read_technology
read_corners
read_db $build_dir/$start.odb
source $root/flow/bbf/rc.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
# Estimates from placement come first: once set, they stand in for the extracted values on
# every net that a repair changes. Without them such a net had no wire at all (EST-0027), and
# the first round on run f4 reported +0.017 ns where the sign-off extraction of its result read
# -0.966 ns. Estimates from the incremental global route stopped repair_design (RSZ-0074).
#
# The extraction is read only for nets whose pins are still those it lists, so a net that the
# shift-mode session or a repair has rewired keeps its estimate rather than a wire to pins it
# no longer has (STA-1651). The copy is read again after the repairs, because every net of a
# cell that a repair resizes, or only tries to resize, falls back to the estimate. On round eco2
# of run k3 seven of the ten repeater stages on the worst path were left on estimates of 45 to
# 47 fF against 55 to 64 fF extracted (wires that detour in a busy channel), and the round
# reported +0.244 ns where the extraction of its result read +0.018 ns.
proc pins_by_net {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [string map {\\ {}} "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"]
    }
    foreach bterm [$net getBTerms] {
      lappend names [string map {\\ {}} [$bterm getName]]
    }
    dict set pins [string map {\\ {}} [$net getName]] [lsort $names]
  }
  return $pins
}

# Pin of each cell on a net, ports left out, or nothing when a cell has two pins on it
proc pin_of_cell {connections} {
  set result [dict create]
  foreach connection $connections {
    set cut [string last : $connection]
    if {$cut < 0} {
      continue
    }
    set cell [string range $connection 0 [expr {$cut - 1}]]
    if {[dict exists $result $cell]} {
      return {}
    }
    dict set result $cell [string range $connection [expr {$cut + 1}] end]
  }
  return $result
}

# Copies a SPEF with only the nets whose connections match PINS, and returns the names of the
# nets copied. A net whose cells are the same but whose pins were swapped on a cell keeps its
# wire under the new pin names: in trial e4b of round eco2 a swap from B to C on _28067_ left the
# 1.3 mm net of place6589/X on an estimate of 213 fF against 270 fF extracted.
proc unchanged_nets {source target pins} {
  set input [open $source]
  set output [open $target w]
  set names [dict create]
  set copied {}
  set in_net 0
  while {[gets $input line] >= 0} {
    if {!$in_net} {
      if {[string match {\*D_NET *} $line]} {
        set in_net 1
        set key [lindex $line 1]
        set net [string map {\\ {}} [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]]
        set lines [list $line]
        set connections {}
        set tokens [dict create]
        set in_connections 0
        continue
      }
      if {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
        dict set names $key $name
      }
      puts $output $line
      continue
    }
    lappend lines $line
    set head [string range $line 0 1]
    if {$head eq "*C"} {
      set in_connections [string equal $line *CONN]
    } elseif {$in_connections && $head in {*I *P}} {
      set token [lindex [split $line] 1]
      set pin $token
      if {[regexp {^(\*[0-9]+)(:.*)?$} $token -> key rest]} {
        set pin "[dict get $names $key]$rest"
      }
      set pin [string map {\\ {}} $pin]
      lappend connections $pin
      dict set tokens $pin $token
    } elseif {$head eq "*R"} {
      set in_connections 0
    } elseif {$line eq "*END"} {
      set in_net 0
      if {![dict exists $pins $net]} {
        continue
      }
      if {[dict get $pins $net] eq [lsort $connections]} {
        puts $output [join $lines \n]
        puts $output ""
        lappend copied $net
        continue
      }
      set extracted [pin_of_cell $connections]
      set current [pin_of_cell [dict get $pins $net]]
      set ports_extracted [lsort [lsearch -all -inline -not $connections *:*]]
      set ports_current [lsort [lsearch -all -inline -not [dict get $pins $net] *:*]]
      if {$extracted eq "" || $current eq "" || $ports_extracted ne $ports_current
          || [lsort [dict keys $extracted]] ne [lsort [dict keys $current]]} {
        continue
      }
      set renamed [dict create]
      dict for {cell pin} $extracted {
        set token [dict get $tokens $cell:$pin]
        dict set renamed $token "[string range $token 0 [string last : $token]][dict get $current $cell]"
      }
      foreach text $lines {
        puts $output [join [lmap field [split $text] {
          expr {[dict exists $renamed $field] ? [dict get $renamed $field] : $field}
        }]]
      }
      puts $output ""
      lappend copied $net
    }
  }
  close $input
  close $output
  return $copied
}

# read_spef drops every parasitic of its corner first, estimates included, and a net that the
# copy leaves out then has no wire at all. Such nets are estimated again one by one.
proc read_extraction {} {
  set pins [pins_by_net]
  set estimated [dict create]
  dict for {corner name} $::corners {
    set copy $::build_dir/${::eco_stage}_${::mode}_$corner.spef
    set copied [unchanged_nets $::build_dir/${::from}_$corner.spef $copy $pins]
    read_spef -corner $corner $copy
    file delete $copy
    set left_out [dict create {*}[join [lmap net [dict keys $pins] {list $net 1}]]]
    foreach net $copied {
      dict unset left_out $net
    }
    set estimated [dict merge $estimated $left_out]
  }
  # An internal net is found with its brackets escaped, and a port's net (scan_in[9] once a
  # hold buffer sits on it) only by its bus bit.
  foreach net [dict keys $estimated] {
    set sta_net [get_nets -quiet [string map {\[ \\\[ \] \\\]} $net]]
    if {[llength $sta_net] == 0} {
      set sta_net [get_nets -quiet $net]
    }
    if {[llength $sta_net] != 1} {
      error "net $net of the changed nets is not found in the timing graph"
    }
    est::estimate_parasitic_net $sta_net
  }
  puts "extraction of $::from read back, [dict size $estimated] nets on estimates"
}

estimate_parasitics -placement
read_extraction
set ::clock_tree_built 1
read_sdc [dict get [list scan $root/constraints/bbf_scan.sdc func $sdc_func] $mode]
report_worst_slack -max
report_worst_slack -min
report_tns

# CELLS BEFORE THE ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIRS
# No reserves: the incremental global route counts the routed wires as they lie, and with the
# route stage's reserves (30, 30, 20 and 10%) it finished congested on run f4, after which the
# detailed router refused the antenna round's guides (DRT-0352). With none it finished clean.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment met1 0.0
set_global_routing_layer_adjustment met2 0.0
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# FAR CLOCK PINS
# A leaf that clocks registers and a far clock pin also drives the wire to that pin: in run f4
# the link SRAM's clk0 pin, about 430 um from its leaf, gave the 21 registers on that leaf a
# clock edge of 174 ps at typical against 150, and in run k1 rd_b_rdata[22]_reg, 559 um from
# its leaf, had 171 ps. Each SRAM or register clock pin farther than the reach below gets a
# driver of its own, of the leaf's master, on the leaf's input, so that the other registers'
# wire ends at the leaf. An SRAM pin's driver stands beside the leaf, which served every SRAM
# pin in runs e6 and k2. A register's stands halfway between leaf and pin: beside the leaf, it
# left rd_b_rdata[22]_reg at 150.78 ps in run k2, the rest of the edge being the 559 um wire.
set far_clock_reach 200.0
proc split_far_clock_pins {} {
  set leaves {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match sky130_fd_sc_hd__*df* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![string match -nocase clk* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
        continue
      }
      set driver NULL
      set others 0
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver $pin
        } elseif {[$pin getInst] ne $inst && ![string match *__diode* [[[$pin getInst] getMaster] getName]]} {
          incr others
        }
      }
      if {$driver eq "NULL" || $others == 0} {
        continue
      }
      set leaf [$driver getInst]
      set pin_box [$iterm getBBox]
      set leaf_box [$leaf getBBox]
      set distance [expr {(abs([$pin_box xMin] + [$pin_box xMax] - [$leaf_box xMin] - [$leaf_box xMax])
                          + abs([$pin_box yMin] + [$pin_box yMax] - [$leaf_box yMin] - [$leaf_box yMax]))
                          / 2000.0}]
      if {$distance < $::far_clock_reach} {
        continue
      }
      # Only a buffer or inverter can be copied onto its input
      set inputs {}
      foreach pin [$leaf getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
      if {[llength $inputs] != 1} {
        puts "[$inst getName]/[[$iterm getMTerm] getName]: [format %.0f $distance] um from [$leaf getName], which has [llength $inputs] inputs, left on it"
        continue
      }
      set input [lindex $inputs 0]
      set label "[string map {. _ \\ {} \[ _ \] _} [$inst getName]]_[[$iterm getMTerm] getName]"
      set buffer [odb::dbInst_create $::block [$leaf getMaster] "far_clock_$label"]
      set output [odb::dbNet_create $::block "far_clock_net_$label"]
      $output setSigType CLOCK
      if {[$master isBlock]} {
        $buffer setLocation {*}[$leaf getLocation]
      } else {
        $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax] + [$leaf_box xMin] + [$leaf_box xMax]) / 4}] \
          [expr {([$pin_box yMin] + [$pin_box yMax] + [$leaf_box yMin] + [$leaf_box yMax]) / 4}]
      }
      $buffer setPlacementStatus PLACED
      foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
          $pin connect $input
        } elseif {[$pin isOutputSignal]} {
          $pin connect $output
        }
      }
      $iterm disconnect
      $iterm connect $output
      puts "[$inst getName]/[[$iterm getMTerm] getName]: own driver [$buffer getName] for [$leaf getName], [format %.0f $distance] um from the pin ($others other pins on the leaf)"
      lappend leaves [$leaf getName]
    }
  }
  return $leaves
}

# LOADS BEYOND THE EXTRACTED SLEW AND CAPACITANCE LIMITS
# repair_design judges slew at the driver and on its own wire estimate, so nets whose far loads
# pass the limit on the extracted wires stayed (run f4, second ECO round: 276 pins at ss, up to
# 1.89 ns, behind drivers at 1.24 ns; capacitance on 11 pins, SRAM dout1 pins among them). Such
# a net is measured on the extraction before any repair and mended in this order:
# - an SRAM output gives all its loads to a buffer beside its pin;
# - each group of loads farther than the reach gets a chain of repeaters, one a reach. The
#   wire resistance binds there, not the driver: wire10732 (buf_16) reached its one load
#   2.1 mm away at 1.98 ns in the fourth-round trial on run f4;
# - a buffer driver below buf_16 is sized up. Splitting such nets in the third round gave
#   wires longer than the split assumed (place7671/X, 643 fF against 495);
# - any other driver gives its farther half of loads to a buffer beside it. A buffer at their
#   centroid left the driver with the whole wire: on run k1, _51029_/Y (o21ai_4) kept its one
#   load, a buffer about 600 um away, at 171 fF and a 1.83 ns slew after two rounds, and it
#   ended the worst setup path (-0.120 ns).
# Pins whose slack is under the margin, a share of the limit. The report of violators alone
# left out a pin 0.37 fF over (the dout1[18] pin of bank 3 after the fifth round on run f4).
proc violators {check margin} {
  set file $::build_dir/${::eco_stage}_$check.rpt
  report_check_types -$check -corner slow -max_count 100000 -digits 4 > $file
  set input [open $file]
  set pins {}
  foreach line [split [read $input] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin limit slack]
        && $slack < $margin * $limit} {
      lappend pins $pin
    }
  }
  close $input
  return [lsort -unique $pins]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Loads in groups: a load joins the first group whose farthest member lies within the radius.
proc load_groups {origin loads radius} {
  set placed {}
  foreach load $loads {
    set xy [pin_xy $load]
    lappend placed [list $load [distance $xy $origin] $xy]
  }
  set groups {}
  foreach item [lsort -real -decreasing -index 1 $placed] {
    lassign $item load reach xy
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      if {[distance [lindex $group 0] $xy] <= $radius} {
        lset groups $index [list [lindex $group 0] [list {*}[lindex $group 1] $load] [list {*}[lindex $group 2] $xy]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $xy [list $load] [list $xy]]
    }
  }
  set result {}
  foreach group $groups {
    set sx 0.0
    set sy 0.0
    foreach xy [lindex $group 2] {
      set sx [expr {$sx + [lindex $xy 0]}]
      set sy [expr {$sy + [lindex $xy 1]}]
    }
    set count [llength [lindex $group 2]]
    lappend result [list [lindex $group 1] [list [expr {$sx / $count}] [expr {$sy / $count}]]]
  }
  return $result
}

proc repeater_chain {pins origin target reach buffer_cell} {
  set length [distance $origin $target]
  set stages [expr {int(ceil($length / $reach)) - 1}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / ($stages + 1)}]
    set x [expr {[lindex $origin 0] + $fraction * ([lindex $target 0] - [lindex $origin 0])}]
    set y [expr {[lindex $origin 1] + $fraction * ([lindex $target 1] - [lindex $origin 1])}]
    set net [get_nets -of_objects [lindex $pins 0]]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pins -location [list $x $y] \
      -buffer_name "repeater_$::repeaters" -net_name "repeater_net_$::repeaters"
    incr ::repeaters
  }
  return $stages
}

# The next stronger drive of a logic cell, up to _4, or nothing
proc stronger_master {name} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $name -> base drive]} {
    return ""
  }
  foreach candidate {2 4} {
    if {$candidate > $drive && [get_lib_cells -quiet */${base}_$candidate] ne ""} {
      return ${base}_$candidate
    }
  }
  return ""
}

proc split_loads {slew_limit share buffer_cell reach} {
  set ::repeaters 0
  set ::size_up {}
  set stronger {}
  set count 0
  set over_cap [dict create]
  foreach pin [violators max_capacitance 0.05] {
    dict set over_cap $pin 1
  }
  foreach net [get_nets *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] == 0} {
      continue
    }
    set worst 0.0
    foreach load $loads {
      set slew [get_property $load slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $share * $slew_limit && ![dict exists $over_cap [get_full_name $driver]]} {
      continue
    }
    set driver_iterm [sta::sta_to_db_pin $driver]
    if {$driver_iterm eq "NULL" || $driver_iterm eq ""} {
      continue
    }
    set origin [pin_xy $driver]
    set line [format "%s, %d loads, worst load slew %.2f ns" [get_full_name $driver] [llength $loads] $worst]

    if {[[$driver_iterm getInst] isBlock]} {
      insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $loads -location $origin \
        -buffer_name "load_split_$count" -net_name "load_split_net_$count"
      incr count
      puts "load split: $line, all to a buffer beside the pin"
    }

    set chained 0
    foreach group [load_groups $origin $loads [expr {$reach / 4.0}]] {
      lassign $group pins target
      if {[distance $origin $target] > $reach} {
        set stages [repeater_chain $pins $origin $target $reach $buffer_cell]
        puts [format "repeaters: %s, %d loads %.0f um away, %d repeaters" $line [llength $pins] [distance $origin $target] $stages]
        incr chained
      }
    }
    if {$chained || [[$driver_iterm getInst] isBlock]} {
      continue
    }

    set cell [get_cells -of_objects $driver]
    if {[regexp {^sky130_fd_sc_hd__(clk)?buf_([0-9]+)$} [get_property $cell ref_name] -> clock drive] && $drive < 16} {
      puts "size up: $line, [get_property $cell ref_name] to buf_16"
      lappend ::size_up $cell
      continue
    }

    set placed {}
    foreach load $loads {
      lappend placed [list $load [distance [pin_xy $load] $origin] {*}[pin_xy $load]]
    }
    set far [lrange [lsort -real -index 1 $placed] [expr {[llength $placed] / 2}] end]
    set pins {}
    foreach item $far {
      lappend pins [lindex $item 0]
    }
    puts [format "load split: %s, %d to a buffer beside the driver" $line [llength $pins]]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pins -location $origin \
      -buffer_name "load_split_$count" -net_name "load_split_net_$count"
    incr count

    # The driver keeps the wire to its near half, so one over the capacitance limit is also
    # sized up. In run k6, _55830_ (nand2_1) was split in both rounds and still read 94.25 fF
    # at sign-off against its limit of 93.39.
    if {[dict exists $over_cap [get_full_name $driver]]} {
      set master [stronger_master [get_property $cell ref_name]]
      if {$master ne ""} {
        puts "size up: [get_full_name $cell], [get_property $cell ref_name] to $master"
        lappend stronger $cell $master
      }
    }
  }

  # Sized after the splits: a cell replaced among them stopped the next insertion (EST-0104)
  foreach cell $::size_up {
    replace_cell $cell sky130_fd_sc_hd__buf_16
  }
  foreach {cell master} $stronger {
    replace_cell $cell $master
  }
  return "$count split, $::repeaters repeaters, [expr {[llength $::size_up] + [llength $stronger] / 2}] sized up"
}

set split_leaves {}
if {$mode eq "func"} {
  global_route -start_incremental -allow_congestion
  # The report of violators alone, since the full list of slews took 11 minutes (round 6)
  report_check_types -max_slew -violators -corner slow > $build_dir/${eco_stage}_max_slew.rpt
  set slew_report [open $build_dir/${eco_stage}_max_slew.rpt]
  set over [regexp -all -line -inline {^\S+(?=[ \t].*\(VIOLATED\)$)} [read $slew_report]]
  close $slew_report
  puts "slew violators at ss before the round: [llength [lsort -unique $over]]"
  puts "nets mended: [split_loads 1.5 0.95 sky130_fd_sc_hd__buf_8 600.0]"
  # Margins for what the router's detours add to the estimates of the changed nets. The
  # second round on run f4 repaired setup to +0.130 ns with a margin of 0.1 ns, and the
  # extraction of its wires read -0.140 ns.
  repair_design_with_scan_nets -slew_margin 10 -cap_margin 10
  # Each pass is judged on the extraction read back, and the next one repairs what that shows.
  # The passes stop when the read-back setup slack reaches the margin or gains under 5 ps.
  set setup_margin 0.3
  set passes 3
  set slack_before -1e9
  for {set pass 1} {$pass <= $passes} {incr pass} {
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin 0.03
    read_extraction
    set slack [expr {1e9 * [sta::worst_slack_cmd max]}]
    puts [format "repair pass %d: worst setup slack %+.4f ns on the extraction read back" $pass $slack]
    if {$slack >= $setup_margin || $slack < $slack_before + 0.005} {
      break
    }
    set slack_before $slack
  }
  # After the repairs: made before them, the new nets stopped repair_design (EST-0104)
  set split_leaves [split_far_clock_pins]
} else {
  repair_timing -hold -hold_margin 0.03
}

set movable [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set movable $name 1
  }
}
legalize $movable

# The round's own view of its worst paths, which scripts/eco_estimate.tcl compares with the
# extraction of the routed result. The nets that the far clock pins gained have no parasitics
# until estimated, so every net is estimated at its legalized place and the unchanged ones then
# get their extraction back.
if {$mode eq "func"} {
  estimate_parasitics -placement
  read_extraction
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {cap slew input_pins fanout} -digits 4 -format full > $build_dir/${eco_stage}_estimate.rpt
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $name
  }
}
puts "cells new, resized or moved: [llength $changed]"

if {$mode eq "scan"} {
  set output [open $changed_file w]
  puts $output [join $changed \n]
  close $output
  save_stage ${eco_stage}_scan
  exit
}

# WIRES OF THE CHANGED CELLS
# Every net of a new, resized or moved cell of either session is routed again.
set input [open $changed_file]
set changed [lsort -unique [list {*}$changed {*}$split_leaves {*}[split [string trim [read $input]] \n]]]
close $input

set touched 0
foreach name $changed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    incr touched [destroy_wires $inst]
  }
}
puts "wires removed for routing again: $touched"
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/${eco_stage}_congestion.rpt
global_connect

# DETAILED ROUTE AND ANTENNAS (eco_route.tcl)
file delete -force $build_dir/${eco_stage}_retry.odb $build_dir/${eco_stage}_retry.txt
route_round route
