# FLOP QUERIES
# A bus bit is a port of its own once synthesis splits the ports, and its name then keeps
# the escaped brackets.
proc find_port {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set port [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$port eq "NULL"} {
    error "no port $name"
  }
  return $port
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set port [find_port $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc scan_excluded {inst} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc is_flop {master} {
  return [regexp {^sky130_fd_sc_hd__s?e?df} [$master getName]]
}

# The database's own lookup: walking every pin of the unbuffered clock nets for each flop took
# 200 s of chain stitching.
proc net_driver {net} {
  return [$net getFirstOutput]
}

# Source port of the clock that reaches a register through gates, buffers and root muxes.
# The root mux is followed on its functional input.
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK_N]
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {__s?dlclkp} $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {__mux2} $master]} {
      set net [[$cell findITerm A0] getNet]
    } elseif {[regexp {__(clk)?(buf|inv|dlygate)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# SCAN REPLACEMENT
# The scan twin has two more pins, which swapMaster refuses, so the flop is created anew
# under its own name and connections.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set replacement [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$replacement findITerm $pin] connect $net
  }
  return $replacement
}

# The enable pins stay open here and are joined in stitch_scan_chains. On one net of about
# 12,700 loads through global placement, the placer's repair spends its time rebuilding that
# net's Steiner tree after every buffer and never finishes.
proc scan_replace_flops {} {
  set db [ord::get_db]
  set replaced 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__e?df} [$master getName]]} {
      continue
    }
    if {[scan_excluded $inst]} {
      incr kept
      continue
    }
    set twin [$db findMaster [regsub {__(e?df)} [$master getName] {__s\1}]]
    if {$twin eq "NULL"} {
      error "no scan twin for [$inst getName] ([$master getName])"
    }
    replace_master $inst $twin
    incr replaced
  }
  puts "scan: $replaced flops replaced, $kept left out of the chains"
}

# CHAIN STITCHING
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine key: strips of scan_strip um from south to north, alternately west to east
# and east to west.
proc serpentine_key {inst} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [inst_centre $inst] x y
  set strip [expr {int($y / ($::scan_strip * $units))}]
  set along [expr {$strip % 2 ? -$x : $x}]
  return [list $strip $along]
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]

  # Flops by clock domain and edge. A synchronizer's first stage travels with the flop that
  # it drives, so that a chain never ends on it.
  set groups [dict create]
  set follower [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master] || [$inst findITerm SCD] eq "NULL" || [scan_excluded $inst]} {
      continue
    }
    if {[string match $::sync_first_stage [$inst getName]]} {
      set q_net [[$inst findITerm Q] getNet]
      foreach iterm [$q_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
          dict set follower [$inst getName] [$iterm getInst]
        }
      }
    }
  }
  set followers [dict values $follower]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master] || [$inst findITerm SCD] eq "NULL" || [scan_excluded $inst]} {
      continue
    }
    if {$inst in $followers} {
      continue
    }
    set clock [clock_source $inst]
    if {$clock eq ""} {
      error "scan: no clock source found for [$inst getName]"
    }
    set edge [expr {[$inst findITerm CLK_N] eq "NULL" ? "rise" : "fall"}]
    set unit [list $inst]
    if {[dict exists $follower [$inst getName]]} {
      lappend unit [dict get $follower [$inst getName]]
    }
    dict lappend groups "$clock $edge" [list [serpentine_key $inst] $unit]
  }

  # Chains for each group in proportion to its flops
  set total 0
  dict for {group units} $groups {
    set size 0
    foreach unit $units {
      incr size [llength [lindex $unit 1]]
    }
    dict set sizes $group $size
    incr total $size
  }
  foreach group [dict keys $groups] {
    dict set counts $group [expr {max(1, round($::scan_chains * [dict get $sizes $group] / double($total)))}]
  }
  while {[tcl::mathop::+ {*}[dict values $counts]] != $::scan_chains} {
    set over [expr {[tcl::mathop::+ {*}[dict values $counts]] > $::scan_chains}]
    set pick ""
    foreach group [dict keys $counts] {
      set length [expr {[dict get $sizes $group] / double([dict get $counts $group] + ($over ? -1 : 0))}]
      if {$over && [dict get $counts $group] == 1} {
        continue
      }
      if {$pick eq "" || ($over ? $length < $best : $length > $best)} {
        set pick $group
        set best $length
      }
    }
    if {$pick eq ""} {
      error "scan: more clock groups than chains"
    }
    dict incr counts $pick [expr {$over ? -1 : 1}]
  }

  # Cut each group's serpentine into equal chains
  set chains {}
  dict for {group units} $groups {
    set units [lsort -index 0 -command compare_keys $units]
    set left [dict get $sizes $group]
    set count [dict get $counts $group]
    set chain {}
    foreach unit $units {
      lappend chain {*}[lindex $unit 1]
      if {[llength $chain] >= $left / double($count) && $count > 1} {
        lappend chains [list $group $chain]
        set left [expr {$left - [llength $chain]}]
        incr count -1
        set chain {}
      }
    }
    lappend chains [list $group $chain]
  }

  # Ports by position along the south edge, chains by the position of their first flop
  set ordered_chains [lsort -command compare_first_x $chains]
  set ports {}
  for {set index 0} {$index < $::scan_chains} {incr index} {
    set box [[lindex [[find_port "$::scan_in_port\[$index\]"] getBPins] 0] getBBox]
    lappend ports [list $index [$box xMin]]
  }
  set ordered_ports [lsort -integer -index 1 $ports]

  foreach chain $ordered_chains port $ordered_ports {
    lassign $chain group flops
    set index [lindex $port 0]
    set previous [scan_port_net "$::scan_in_port\[$index\]"]
    foreach flop $flops {
      set input [$flop findITerm SCD]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $previous
      set output [$flop findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
        $output connect $previous
      }
    }
    connect_scan_out "$::scan_out_port\[$index\]" $previous
    connect_scan_enable $index $flops
    puts [format "scan: chain %2d  %-16s %5d flops" $index $group [llength $flops]]
  }
}

# SCAN ENABLE TREE
# Each run of scan_enable_group flops along a chain gets a buffer at its centre, and the
# chain's buffers hang on one buffer at their own centre, which the port drives. Detailed
# placement legalizes them and repair_design sizes the short nets that remain.
proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_centre $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc add_buffer {name master input output location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc connect_scan_enable {index flops} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set leaf_master [$db findMaster $::scan_enable_leaf]
  set trunk_master [$db findMaster $::scan_enable_trunk]
  set trunk_net [odb::dbNet_create $block "scan_enable_chain$index"]
  set leaves {}
  for {set start 0} {$start < [llength $flops]} {incr start $::scan_enable_group} {
    set group [lrange $flops $start [expr {$start + $::scan_enable_group - 1}]]
    set name "scan_enable_chain${index}_[expr {$start / $::scan_enable_group}]"
    set net [odb::dbNet_create $block $name]
    foreach flop $group {
      [$flop findITerm SCE] connect $net
    }
    lappend leaves [add_buffer "${name}_buf" $leaf_master $trunk_net $net [centre_of $group]]
  }
  add_buffer "scan_enable_chain${index}_buf" $trunk_master [scan_port_net $::scan_enable] \
    $trunk_net [centre_of $leaves]
}

proc compare_keys {a b} {
  foreach x $a y $b {
    if {$x != $y} {
      return [expr {$x < $y ? -1 : 1}]
    }
  }
  return 0
}

proc compare_first_x {a b} {
  set xa [lindex [inst_centre [lindex $a 1 0]] 0]
  set xb [lindex [inst_centre [lindex $b 1 0]] 0]
  return [expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}]
}

# The scan output ports come out of synthesis tied low. The tie is removed once it drives
# nothing else.
proc connect_scan_out {name net} {
  set port [find_port $name]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    set driver [net_driver $old]
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 && $driver ne "NULL"} {
      set tie [$driver getInst]
      odb::dbNet_destroy $old
      if {[regexp {__conb} [[$tie getMaster] getName]]} {
        set used 0
        foreach iterm [$tie getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
  }
  $port connect $net
}
