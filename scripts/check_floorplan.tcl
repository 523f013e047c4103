source [file join [file dirname [info script]] .. flow bbf setup.tcl]
source $root/flow/lib/scan.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "global"}]
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$build_dir/$stage.odb"}]
set grid_layout $build_dir/grid.odb
set misses 0

proc miss {text} {
  puts "MISS $text"
  incr ::misses
}

proc pass {text} {
  puts "ok   $text"
}

proc microns {value} {
  return [expr {$value / double($::units)}]
}

proc off_grid {value step} {
  return [expr {abs($value / $step - round($value / $step)) > 0.001}]
}

foreach path [list $layout $grid_layout] {
  if {![file exists $path]} {
    puts "MISS $path not found"
    exit 1
  }
}

# UTILIZATION AT FLOORPLAN
# Cells, taps and macros over the core, as the floorplan left them for placement.
set grid_db [odb::dbDatabase_create]
odb::read_db $grid_db $grid_layout
set grid_block [[$grid_db getChip] getBlock]
set units [$grid_block getDbUnitsPerMicron]
set area 0.0
foreach inst [$grid_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$grid_block getCoreArea]
set grid_utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
set utilization_tolerance 1.5 ;# percentage points
if {abs($grid_utilization - 100.0 * $utilization) > $utilization_tolerance} {
  miss [format "utilization at floorplan %.1f%%, target %.0f%%" $grid_utilization [expr {100.0 * $utilization}]]
} else {
  pass [format "utilization at floorplan %.1f%%" $grid_utilization]
}
odb::dbDatabase_destroy $grid_db

# LAYOUT
if {[file extension $layout] eq ".def"} {
  read_technology
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect_measured [expr {double([$core dx]) / [$core dy]}]
set aspect_tolerance 0.02
if {abs($aspect_measured - $aspect) > $aspect_tolerance} {
  miss [format "core aspect %.3f, target %.2f" $aspect_measured $aspect]
} else {
  pass [format "core %.1f x %.1f um, aspect %.3f" [microns [$core dx]] [microns [$core dy]] $aspect_measured]
}

# MACROS
set north {}
set south {}
set links {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$name eq $bank_master} {
    if {[$inst getOrient] eq "R0"} {
      lappend north [list [microns [$box xMin]] $inst]
    } else {
      lappend south [list [microns [$box xMin]] $inst]
    }
    if {[$inst getOrient] ni {R0 MX}} {
      miss "[$inst getName] orientation [$inst getOrient]"
    }
  } elseif {$name eq $link_master} {
    lappend links $inst
  }
}
set north [lsort -real -index 0 $north]
set south [lsort -real -index 0 $south]
if {[llength $north] != 4 || [llength $south] != 4} {
  miss "bank rows hold [llength $north] R0 and [llength $south] MX banks, expected 4 and 4"
} else {
  pass "bank rows: 4 R0 and 4 MX"
}

set gap_tolerance 1.0 ;# um above the planned gap
set gap_misses $misses
foreach row [list $north $south] {
  set previous ""
  foreach entry $row {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    if {$previous ne ""} {
      set gap [microns [expr {[$box xMin] - [$previous xMax]}]]
      if {$gap < $bank_gap || $gap > $bank_gap + $gap_tolerance} {
        miss [format "gap of %.2f um west of %s, target %.0f um" $gap [$inst getName] $bank_gap]
      }
    }
    set previous $box
  }
}
if {$misses == $gap_misses} {
  pass "bank gaps within [format %.0f $gap_tolerance] um above $bank_gap um"
}
if {[llength $north] == 4 && [llength $south] == 4} {
  set north_box [[lindex $north 0 1] getBBox]
  set south_box [[lindex $south 0 1] getBBox]
  set channel [microns [expr {[$north_box yMin] - [$south_box yMax]}]]
  set channel_tolerance 10.0 ;# um above the planned channel
  if {$channel < $centre_channel || $channel > $centre_channel + $channel_tolerance} {
    miss [format "centre channel %.2f um, target %.0f um" $channel $centre_channel]
  } else {
    pass [format "centre channel %.2f um" $channel]
  }
  foreach upper $north lower $south {
    if {abs([lindex $upper 0] - [lindex $lower 0]) > 0.01} {
      miss "banks [[lindex $upper 1] getName] and [[lindex $lower 1] getName] are not in one column"
    }
  }
}

if {[llength $links] != 1} {
  miss "[llength $links] link macros, expected 1"
} else {
  set link [lindex $links 0]
  set box [$link getBBox]
  set top_of_banks ""
  if {[llength $north] > 0} {
    set top_of_banks [[lindex $north 0 1] getBBox]
  }
  if {[$link getOrient] ne "MX"} {
    miss "link macro orientation [$link getOrient], expected MX"
  }
  if {$top_of_banks ne "" && [$box yMin] < [$top_of_banks yMax]} {
    miss "link macro is not in the north band"
  }
  set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set middle_tolerance 0.1 ;# share of the core width
  if {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle) > $middle_tolerance * [$core dx]} {
    miss "link macro is not near the middle"
  }
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set site_height [microns [$site getHeight]]
set edge_tolerance 0.2 ;# um
set macros {}
set macro_misses $misses
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set x [microns [expr {[$box xMin] - [$core xMin]}]]
  set y [microns [expr {[$box yMin] - [$core yMin]}]]
  if {[off_grid $x $site_width] || [off_grid $y $site_height]} {
    miss "[$inst getName] is off the placement grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "[$inst getName] placement status [$inst getPlacementStatus]"
  }
  set height [microns [$box getDY]]
  set edge_error [sram_edge_miss [microns [$box yMin]] [$inst getOrient] $height]
  if {$edge_error > $edge_tolerance} {
    miss [format "%s output edge %.2f um off the routed offset" [$inst getName] $edge_error]
  }
}
if {$misses == $macro_misses} {
  pass "[llength $macros] macros on the placement grid with the routed edge offset"
}

# KEEP-OUTS
# No row may reach into a macro's halo. Cells stand on rows only after detailed placement,
# so a global placement is not held cell by cell.
set listed_misses 5

proc within_halo {box keep} {
  set halo_dbu [expr {round($::halo * $::units) - 1}]
  return [expr {[$box xMax] > [$keep xMin] - $halo_dbu && [$box xMin] < [$keep xMax] + $halo_dbu &&
                [$box yMax] > [$keep yMin] - $halo_dbu && [$box yMin] < [$keep yMax] + $halo_dbu}]
}

# The message is a format of the object's name, the halo and the macro's name.
proc count_intruders {objects message} {
  set intruders 0
  foreach object $objects {
    foreach macro $::macros {
      if {[within_halo [$object getBBox] [$macro getBBox]]} {
        incr intruders
        if {$intruders <= $::listed_misses} {
          miss [format $message [$object getName] $::halo [$macro getName]]
        }
      }
    }
  }
  return $intruders
}

if {[count_intruders [$block getRows] "row %s reaches within %s um of %s"] == 0} {
  pass "no row within $halo um of a macro"
}

if {$stage ne "global"} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  if {[count_intruders $cells "%s lies within %s um of %s"] == 0} {
    pass "no cell within $halo um of a macro"
  }
}

# PINS
set y_middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
set ingress_reach [expr {[$die dy] / 6.0}] ;# middle third of the west edge
set x_clock [expr {[$die xMin] + $clock_pin_fraction * [$die dx]}]
set clock_pin_tolerance 25 ;# um
set pin_misses 0
foreach port [$block getBTerms] {
  set name [$port getName]
  set pins [$port getBPins]
  if {[llength $pins] == 0} {
    miss "port $name has no pin"
    continue
  }
  if {[$port getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "met5" ||
            ([$box xMin] != [$die xMin] && [$box xMax] != [$die xMax])} {
          miss "supply pin of $name is not on met5 at the west or east edge"
        }
      }
    }
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set side west
  set nearest [expr {$x - [$die xMin]}]
  foreach {edge distance} [list east [expr {[$die xMax] - $x}] south [expr {$y - [$die yMin]}] \
                               north [expr {[$die yMax] - $y}]] {
    if {$distance < $nearest} {
      set side $edge
      set nearest $distance
    }
  }
  if {$layer ni {met2 met3}} {
    miss "pin $name on $layer"
  }
  if {[regexp {^(ing_|dec_clk|dec_rst_n)} $name]} {
    set expected [expr {$side eq "west" && abs($y - $y_middle) < $ingress_reach}]
    set where "west edge at mid height"
  } elseif {[regexp {^(cara_|moda_)} $name]} {
    set expected [expr {$side eq "east" && $y > $y_middle}]
    set where "upper half of the east edge"
  } elseif {[regexp {^(carb_|modb_)} $name]} {
    set expected [expr {$side eq "east" && $y < $y_middle}]
    set where "lower half of the east edge"
  } elseif {$name in {core_clk scan_clk}} {
    set expected [expr {$side eq "south" && abs($x - $x_clock) < $clock_pin_tolerance * $units}]
    set where "south edge at [format %.0f [expr {$x_clock / $units}]] um"
  } elseif {[regexp {^(scan_|core_rst_n)} $name]} {
    set expected [expr {$side eq "south"}]
    set where "south edge"
  } else {
    set expected 0
    set where "a known side"
  }
  if {!$expected} {
    miss "pin $name is on the $side edge, expected $where"
    incr pin_misses
  }
}
if {$pin_misses == 0} {
  pass "[llength [$block getBTerms]] pins on their sides"
}

# ROUTING LAYERS
# Supply shapes on met2 and met3 are the landing pads of the via stacks from met1 to met4.
if {$signal_layers ne "met1-met4"} {
  miss "signal layers set to $signal_layers"
}
set top_routing [$block getMaxRoutingLayer]
if {$top_routing > 0} {
  set top_layer [[[$block getTech] findRoutingLayer $top_routing] getName]
  if {$top_layer ne "met4"} {
    miss "the database routes signals up to $top_layer"
  }
}
set shortest_strap 10 ;# um
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        set strap [expr {max([$box getDX], [$box getDY]) > $shortest_strap * $units}]
        if {![$box isVia] && $strap && [[$box getTechLayer] getName] ni {met1 met4 met5}} {
          miss "supply strap of [$net getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  } else {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
          miss "special wire of signal net [$net getName] on met5"
        }
      }
    }
  }
}
pass "signal layers $signal_layers, supply wires on met1, met4 and met5"

# SCAN CHAINS
# The next stage of a chain is found through any buffers that placement added on the way.
# A search stops at a few loads, since one load is all that counts.
proc scan_successors {net end_name} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0 && [llength $found] < 8} {
    set pending [lassign $pending current]
    foreach port [$current getBTerms] {
      if {[$port getName] eq $end_name} {
        lappend found $port
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found $cell
      } elseif {$pin eq "A" && [regexp {__(clk)?(dly)?buf} [[$cell getMaster] getName]]} {
        set output [$cell findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

set longest_chain 100000 ;# bound on a trace
set on_chain [dict create]
set lengths [dict create]
for {set index 0} {$index < $scan_chains} {incr index} {
  set port [find_port "$scan_in_port\[$index\]"]
  set end_name [[find_port "$scan_out_port\[$index\]"] getName]
  set net [$port getNet]
  set flops {}
  set ended 0
  while {$net ne "NULL" && [llength $flops] <= $longest_chain} {
    set next [scan_successors $net $end_name]
    if {[llength $next] != 1} {
      break
    }
    if {[string match "*dbBTerm" $next]} {
      set ended 1
      break
    }
    if {[dict exists $on_chain [$next getName]]} {
      miss "chain $index reaches [$next getName] a second time"
      break
    }
    lappend flops $next
    dict set on_chain [$next getName] $index
    set net [[$next findITerm Q] getNet]
  }
  if {!$ended} {
    miss "chain $index does not reach $end_name ([llength $flops] flops traced)"
    continue
  }
  if {[llength $flops] == 0} {
    miss "chain $index is empty"
    continue
  }
  set domains {}
  foreach flop $flops {
    set source [clock_source $flop]
    if {$source ni $domains} {
      lappend domains $source
    }
    if {[scan_excluded $flop]} {
      miss "chain $index holds [$flop getName], which must stay out of the chains"
    }
  }
  set last [lindex $flops end]
  if {[string match $sync_first_stage [$last getName]]} {
    miss "chain $index ends on the synchronizer first stage [$last getName]"
  }
  if {[llength $domains] != 1} {
    miss "chain $index mixes clock domains: $domains"
  }
  dict lappend lengths [lindex $domains 0] [llength $flops]
  puts [format "     chain %2d  %-10s %5d flops" $index [lindex $domains 0] [llength $flops]]
}

# Chains of one domain may differ by two flops and 5% of the longest.
dict for {domain counts} $lengths {
  set shortest [tcl::mathfunc::min {*}$counts]
  set longest [tcl::mathfunc::max {*}$counts]
  if {$longest - $shortest > 2 + 0.05 * $longest} {
    miss "chains of $domain range from $shortest to $longest flops"
  }
}

set unchained 0
foreach inst [$block getInsts] {
  if {![is_flop [$inst getMaster]] || [scan_excluded $inst]} {
    continue
  }
  if {![dict exists $on_chain [$inst getName]]} {
    incr unchained
    if {$unchained <= $listed_misses} {
      miss "flop [$inst getName] is on no chain"
    }
  }
}
if {$unchained == 0} {
  pass "[dict size $on_chain] flops on $scan_chains chains"
}

if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
exit 0
