source [file join [file dirname [info script]] .. flow bbf setup.tcl]

# INPUTS
# RC_FROM is the build folder of a routed and signed-off run, RC_RUN its name in the run table.
# Only the slow corner is timed here, so the fast corner's values are fitted without STA.
set from $::env(RC_FROM)
set run $::env(RC_RUN)
set output [expr {[info exists ::env(RC_OUTPUT)] ? $::env(RC_OUTPUT) : "$root/flow/bbf/rc.tcl"}]
set database $from/final.odb
set spef_dir $from/signoff/parasitics
set spef_files [dict create]
dict for {corner name} $corners {
  dict set spef_files $corner $spef_dir/$name.spef
}
foreach file [list $database {*}[dict values $spef_files]] {
  if {![file readable $file]} {
    error "$file not found"
  }
}
set all_corners $corners
set corners [list slow [dict get $corners slow]]
read_technology
read_corners
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set scene [sta::cmd_scene]

# Names are compared without escapes, which the SPEF and the database place differently.
proc plain {name} {
  return [string map {\\ {}} $name]
}

# ROUTED LENGTH PER LAYER AND VIAS PER CUT
set layers {li1 met1 met2 met3 met4 met5}
set cuts {mcon via via2 via3 via4}
set horizontal_layers {met1 met3 met5}
set cut_above {li1 mcon met1 via met2 via2 met3 via3 met4 via4}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set name [plain [$net getName]]
  set routed($name) 1
  $decoder begin [$net getWire]
  set last {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set layer [[$decoder getLayer] getName]
      if {[lindex $last 0] eq $layer} {
        set step [expr {(abs($x - [lindex $last 1]) + abs($y - [lindex $last 2])) / $units}]
        set length($name,$layer) [expr {[info exists length($name,$layer)] ? $length($name,$layer) + $step : $step}]
      }
      set last [list $layer $x $y]
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      incr vias($name,[dict get $cut_above [[$via getBottomLayer] getName]])
      set last [list [[$decoder getLayer] getName] {*}[lrange $last 1 2]]
    }
  }
}

# STEINER LENGTH PER DIRECTION
# The placement estimate with a capacitance of 1 fF/um in one direction only gives each net's
# Steiner length in that direction, as the flow's estimates see it.
foreach direction {h v} {
  set capacitance [dict create h 1e-12 v 1e-12]
  dict set capacitance $direction 1e-3
  foreach kind {-signal -clock} {
    set_wire_rc $kind -h_resistance 1e-12 -v_resistance 1e-12 \
      -h_capacitance [dict get $capacitance h] -v_capacitance [dict get $capacitance v]
  }
  estimate_parasitics -placement
  foreach net [get_nets *] {
    set steiner([plain [get_full_name $net]],$direction) [expr {[$net wire_capacitance $scene max] * 1e15}]
  }
}

# Clock nets are those whose driver the timer puts in a clock network, as the estimate does.
foreach net [get_nets *] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1 && [sta::is_clock $driver]} {
    set clock_net([plain [get_full_name $net]]) 1
  }
}

# SPEF TOTALS
# Wire capacitance of a net (pF) is its D_NET total, ground and coupling, and its resistance
# (ohm) the sum of its resistors.
proc read_spef_totals {file} {
  set channel [open $file]
  set names [dict create]
  set totals [dict create]
  set section {}
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set fields [split $line]
      switch -- [lindex $fields 0] {
        *NAME_MAP {
          set section map
        }
        *D_NET {
          set key [lindex $fields 1]
          set net [plain [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]]
          set capacitance [lindex $fields 2]
          set resistance 0.0
          set section net
        }
        *RES {
          set section resistors
        }
        *END {
          dict set totals $net [list $capacitance $resistance]
          set section {}
        }
        *CONN - *CAP {
          set section net
        }
        *PORTS - *POWER_NETS - *GROUND_NETS {
          set section {}
        }
        default {
          if {$section eq "map"} {
            dict set names [lindex $fields 0] [lindex $fields 1]
          }
        }
      }
    } elseif {$section eq "resistors" && [llength $line] == 4} {
      set resistance [expr {$resistance + [lindex $line 3]}]
    } elseif {$section eq "resistors" && [string trim $line] ne ""} {
      error "unparsed resistor line in $file: $line"
    }
  }
  close $channel
  if {[dict size $totals] == 0} {
    error "no nets in $file"
  }
  return $totals
}

# LEAST SQUARES
# Each row is {y x1 x2 ...}; the normal equations are solved by elimination.
proc least_squares {rows} {
  set size [expr {[llength [lindex $rows 0]] - 1}]
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j <= $size} {incr j} {
      set a($i,$j) 0.0
    }
  }
  foreach row $rows {
    set y [lindex $row 0]
    set x [lrange $row 1 end]
    for {set i 0} {$i < $size} {incr i} {
      set xi [lindex $x $i]
      if {$xi == 0} {
        continue
      }
      for {set j 0} {$j < $size} {incr j} {
        set a($i,$j) [expr {$a($i,$j) + $xi * [lindex $x $j]}]
      }
      set a($i,$size) [expr {$a($i,$size) + $xi * $y}]
    }
  }
  for {set k 0} {$k < $size} {incr k} {
    set pivot $k
    for {set i $k} {$i < $size} {incr i} {
      if {abs($a($i,$k)) > abs($a($pivot,$k))} {
        set pivot $i
      }
    }
    if {$a($pivot,$k) == 0} {
      error "singular fit"
    }
    for {set j 0} {$j <= $size} {incr j} {
      lassign [list $a($k,$j) $a($pivot,$j)] a($pivot,$j) a($k,$j)
    }
    for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
      set factor [expr {$a($i,$k) / $a($k,$k)}]
      for {set j $k} {$j <= $size} {incr j} {
        set a($i,$j) [expr {$a($i,$j) - $factor * $a($k,$j)}]
      }
    }
  }
  for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
    set sum $a($i,$size)
    for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
      set sum [expr {$sum - $a($i,$j) * $coefficient($j)}]
    }
    set coefficient($i) [expr {$sum / $a($i,$i)}]
  }
  set result {}
  for {set i 0} {$i < $size} {incr i} {
    lappend result $coefficient($i)
  }
  return $result
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# Fitted over extracted value on every row whose extracted value reaches the floor
proc fit_quality {rows coefficients floor} {
  set ratios {}
  foreach row $rows {
    set y [lindex $row 0]
    if {$y < $floor} {
      continue
    }
    set fit 0.0
    foreach coefficient $coefficients x [lrange $row 1 end] {
      set fit [expr {$fit + $coefficient * $x}]
    }
    lappend ratios [expr {$fit / $y}]
  }
  return [format "%d nets, fitted/extracted p10 %.3f median %.3f p90 %.3f" [llength $ratios] \
    [quantile $ratios 0.1] [quantile $ratios 0.5] [quantile $ratios 0.9]]
}

# PLATFORM VALUES
# Layers and cuts that carry no routed signal wire keep the platform's values.
set platform [open $platform_dir/setRC.tcl]
while {[gets $platform line] >= 0} {
  if {[regexp {^set_layer_rc\s+-(layer|via)\s+(\S+)(.*)$} $line -> kind layer options]} {
    regexp -nocase {\-capacitance\s+(\S+)} $options -> platform_capacitance($layer)
    regexp {\-resistance\s+(\S+)} $options -> platform_resistance($layer)
  }
}
close $platform

# LAYERS WITH ROUTED WIRE
# A layer or cut gets values of its own only with enough routed wire or vias to fit them.
set least_wire 1000.0 ;# um
set least_vias 1000
set fitted_layers {}
foreach layer $layers {
  set total 0.0
  foreach key [array names length *,$layer] {
    set total [expr {$total + $length($key)}]
  }
  puts [format "routed %-5s %10.0f um" $layer $total]
  if {$total > $least_wire} {
    lappend fitted_layers $layer
  }
}
set fitted_cuts {}
foreach cut $cuts {
  set total 0
  foreach key [array names vias *,$cut] {
    incr total $vias($key)
  }
  puts [format "routed %-5s %10d vias" $cut $total]
  if {$total > $least_vias} {
    lappend fitted_cuts $cut
  }
}

# DETOUR
# Routed length on the layers of one direction against the Steiner length in that direction
foreach kind {signal clock} {
  foreach direction {h v} {
    set detour_routed($kind,$direction) 0.0
    set detour_steiner($kind,$direction) 0.0
  }
}
foreach name [array names routed] {
  if {![info exists steiner($name,h)]} {
    continue
  }
  set kind [expr {[info exists clock_net($name)] ? "clock" : "signal"}]
  foreach layer $layers {
    if {[info exists length($name,$layer)]} {
      set direction [expr {$layer in $horizontal_layers ? "h" : "v"}]
      set detour_routed($kind,$direction) [expr {$detour_routed($kind,$direction) + $length($name,$layer)}]
    }
  }
  foreach direction {h v} {
    set detour_steiner($kind,$direction) [expr {$detour_steiner($kind,$direction) + $steiner($name,$direction)}]
  }
}
foreach kind {signal clock} {
  foreach direction {h v} {
    set detour($kind,$direction) [expr {$detour_routed($kind,$direction) / $detour_steiner($kind,$direction)}]
    puts [format "detour %s %s: routed %.0f um, Steiner %.0f um, ratio %.3f" $kind $direction \
      $detour_routed($kind,$direction) $detour_steiner($kind,$direction) $detour($kind,$direction)]
  }
}

# FITS PER CORNER
# Nets below the floors (1 fF, 10 ohm) are left out of the fit quality, where a ratio of small
# values says little.
set capacitance_floor 1.0
set resistance_floor 10.0
set most_missing 100
set values [dict create]
dict for {corner file} $spef_files {
  set nets {}
  set missing 0
  dict for {name total} [read_spef_totals $file] {
    if {![info exists routed($name)] || ![info exists steiner($name,h)]} {
      incr missing
      continue
    }
    lassign $total capacitance resistance
    set lengths {}
    foreach layer $fitted_layers {
      lappend lengths [expr {[info exists length($name,$layer)] ? $length($name,$layer) : 0.0}]
    }
    set counts {}
    foreach cut $fitted_cuts {
      lappend counts [expr {[info exists vias($name,$cut)] ? $vias($name,$cut) : 0}]
    }
    lappend nets [list [info exists clock_net($name)] [expr {$capacitance * 1e3}] $resistance \
      $lengths $counts [list $steiner($name,h) $steiner($name,v)]]
  }
  puts "$corner: [llength $nets] nets, $missing of the SPEF not in the database"
  if {$missing > $most_missing} {
    error "$missing nets of $file not found in the database"
  }

  # Layer capacitance (fF/um) and layer and via resistance (ohm/um, ohm) over the signal nets
  set c_rows {}
  set r_rows {}
  foreach net $nets {
    lassign $net clock capacitance resistance lengths counts
    if {!$clock} {
      lappend c_rows [list $capacitance {*}$lengths]
      lappend r_rows [list $resistance {*}$lengths {*}$counts]
    }
  }
  set layer_c [least_squares $c_rows]
  set layer_r [least_squares $r_rows]
  puts "$corner layer capacitance: [fit_quality $c_rows $layer_c $capacitance_floor]"
  puts "$corner layer and via resistance: [fit_quality $r_rows $layer_r $resistance_floor]"
  foreach layer $fitted_layers c $layer_c r [lrange $layer_r 0 [llength $fitted_layers]-1] {
    dict set values $corner layer $layer [list $c $r]
    puts [format "%s %-5s %.4f fF/um %.4f ohm/um" $corner $layer $c $r]
  }
  set via_r [lrange $layer_r [llength $fitted_layers] end]
  foreach cut $fitted_cuts r $via_r {
    dict set values $corner via $cut $r
    puts [format "%s %-5s %.3f ohm" $corner $cut $r]
  }

  # One value per direction. Capacitance is fitted to the whole extracted net, so vias, pin
  # access and detour are in it. Resistance is fitted to the wire's share alone (the total less
  # the fitted via resistance): the estimate has no vias, and a via in series adds almost
  # nothing to the delay of a long net, while on short nets it is most of the total.
  foreach kind {0 1} {
    set c_rows {}
    set r_rows {}
    foreach net $nets {
      lassign $net clock capacitance resistance lengths counts steiner_lengths
      if {$clock != $kind} {
        continue
      }
      set wire_resistance $resistance
      foreach count $counts r $via_r {
        set wire_resistance [expr {$wire_resistance - $count * $r}]
      }
      lappend c_rows [list $capacitance {*}$steiner_lengths]
      lappend r_rows [list $wire_resistance {*}$steiner_lengths]
    }
    set label [expr {$kind ? "clock" : "signal"}]
    set c [least_squares $c_rows]
    set r [least_squares $r_rows]
    dict set values $corner $label [list {*}$c {*}$r]
    puts [format "%s %s per direction h %.4f v %.4f fF/um: %s" $corner $label {*}$c \
      [fit_quality $c_rows $c $capacitance_floor]]
    puts [format "%s %s per direction h %.4f v %.4f ohm/um: %s" $corner $label {*}$r \
      [fit_quality $r_rows $r $resistance_floor]]
  }
}

# ESTIMATE FILE
proc rc_lines {values prefix indent} {
  set lines {}
  foreach layer $::layers {
    if {[dict exists $values layer $layer]} {
      lassign [dict get $values layer $layer] c r
      set c [format %.4e [expr {$c * 1e-3}]]
      set r [format %.4e [expr {$r * 1e-3}]]
    } else {
      set c $::platform_capacitance($layer)
      set r $::platform_resistance($layer)
    }
    lappend lines "${indent}set_layer_rc${prefix} -layer $layer -capacitance $c -resistance $r"
  }
  foreach cut $::cuts {
    if {[dict exists $values via $cut]} {
      set r [format %.4e [expr {[dict get $values via $cut] * 1e-3}]]
    } else {
      set r $::platform_resistance($cut)
    }
    lappend lines "${indent}set_layer_rc${prefix} -via $cut -resistance $r"
  }
  foreach kind {signal clock} {
    set options {}
    foreach option {h_capacitance v_capacitance h_resistance v_resistance} value [dict get $values $kind] {
      append options [format " -%s %.4e" $option [expr {$value * 1e-3}]]
    }
    lappend lines "${indent}set_wire_rc${prefix} -$kind$options"
  }
  return [join $lines "\n"]
}

set unfitted {}
foreach layer [concat $layers $cuts] {
  if {$layer ni $fitted_layers && $layer ni $fitted_cuts} {
    lappend unfitted $layer
  }
}
set file [open $output w]
puts $file "# Generated by scripts/derive_rc.tcl from the routed database and the sign-off extraction of run $run."
puts $file "# Units are pF/um, kohm/um and kohm a cut. [join $unfitted {, }] carry no routed signal wire there and"
puts $file "# keep the platform's values. The slow corner's values apply to every corner that has none of its own."
puts $file ""
puts $file "# SLOW CORNER"
puts $file [rc_lines [dict get $values slow] "" ""]
dict for {corner name} $all_corners {
  if {$corner eq "slow"} {
    continue
  }
  puts $file ""
  puts $file "# [string toupper $corner] CORNER"
  puts $file "if {\[dict exists \$::corners $corner\]} {"
  puts $file [rc_lines [dict get $values $corner] " -corner $corner" "  "]
  puts $file "}"
}
close $file
puts "wrote $output"

# CHECK AGAINST THE EXTRACTION
# Wire capacitance of every signal net, wire delay and slew at every load, worst setup slack
# and slew violations at ss, from the platform's values, from the new file and from the SPEF.
set signal_nets {}
foreach net [get_nets *] {
  set name [plain [get_full_name $net]]
  if {[info exists clock_net($name)] || ![info exists routed($name)]} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $driver] == 1 && [llength $loads] > 0} {
    lappend signal_nets [list $net $driver $loads]
  }
}

proc measure {label} {
  set capacitance {}
  set delay {}
  set slew {}
  foreach item $::signal_nets {
    lassign $item net driver loads
    lappend capacitance [expr {[$net wire_capacitance $::scene max] * 1e15}]
    foreach load $loads {
      set edge [get_timing_edges -from $driver -to $load]
      if {[llength $edge] == 1} {
        lappend delay [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
      } else {
        lappend delay {}
      }
      lappend slew [get_property $load slew_max]
    }
  }
  set slack [expr {1e9 * [sta::worst_slack_cmd max]}]
  set violators [sta::max_slew_violation_count]
  puts [format "%s: worst setup slack %.3f ns, %d pins over the slew limit" $label $slack $violators]
  return [list $capacitance $delay $slew $slack $violators]
}

proc ratio_summary {estimated extracted floor} {
  set ratios {}
  foreach a $estimated b $extracted {
    if {$a ne "" && $b ne "" && $b >= $floor} {
      lappend ratios [expr {$a / $b}]
    }
  }
  return [format "median %.2f p90 %.2f (%d)" [quantile $ratios 0.5] [quantile $ratios 0.9] [llength $ratios]]
}

source $platform_dir/setRC.tcl
estimate_parasitics -placement
set platform_figures [measure "platform values, placement estimate"]
source $output
estimate_parasitics -placement
set new_figures [measure "new values, placement estimate"]
read_spef -corner slow [dict get $spef_files slow]
set extracted_figures [measure "sign-off extraction"]

set row_format "%-12s %-32s %-32s %-32s %10.3f %8d"
lassign $extracted_figures capacitance delay slew
puts [format "%-12s %-32s %-32s %-32s %10s %8s" \
  "Estimate" "Wire capacitance" "Wire delay (over 1 ps)" "Slew at loads" "WNS (ns)" "Slew"]
foreach label {platform new} {
  lassign [set ${label}_figures] estimated_capacitance estimated_delay estimated_slew slack violators
  puts [format $row_format $label \
    [ratio_summary $estimated_capacitance $capacitance $capacitance_floor] \
    [ratio_summary $estimated_delay $delay 0.001] \
    [ratio_summary $estimated_slew $slew 0.0] $slack $violators]
}
puts [format $row_format extracted {} {} {} {*}[lrange $extracted_figures 3 4]]
