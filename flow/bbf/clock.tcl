source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/scan.tcl

load_stage place
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inside_core {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set margin 20000
  return [list [expr {max([$core xMin], min([$core xMax] - $margin, $x))}] \
               [expr {max([$core yMin], min([$core yMax] - $margin, $y))}]]
}

proc distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ROOT MUXES
# Every tree starts at its root mux, so scan_clk reaches the registers through the same trees
# as the functional clocks. The mux is the largest mux2 and sits at its functional clock port.
set roots {}
foreach inst [$block getInsts] {
  if {![regexp {__mux2_} [[$inst getMaster] getName]]} {
    continue
  }
  set select_a1 [[$inst findITerm A1] getNet]
  if {$select_a1 eq "NULL" || [$select_a1 getName] ne $scan_clock_port} {
    continue
  }
  set port [[lindex [[[$inst findITerm A0] getNet] getBTerms] 0] getName]
  $inst swapMaster [$db findMaster $root_mux_master]
  dict set roots $port $inst
}
if {[dict size $roots] != 4} {
  error "expected 4 root muxes on $scan_clock_port, found [dict size $roots]"
}

# CLOCK GATES
# The carrier core gates leave the root net while the trees are built, so that the tree builder
# does not hang them on a short macro tree of their own. They return to the root net, ahead of
# the register tree's first buffer, which balances the gate's delay against that buffer.
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {__s?dlclkp} [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster $clock_gate_master]
    set pin [$inst findITerm CLK]
    lappend gates $pin [$pin getNet]
    $pin disconnect
  }
}

set clock_nets {}
dict for {port inst} $roots {
  lappend clock_nets [[[$inst findITerm X] getNet] getName]
}
foreach {pin net} $gates {
  lappend clock_nets [[[[$pin getInst] findITerm GCLK] getNet] getName]
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own and clock them well ahead
# of the registers that capture their data. They are taken off the tree here and joined to
# the nearest register leaf once it is built.
set parked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend parked $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# TREES
clock_tree_synthesis -clk_nets [join $clock_nets " "] \
  -root_buf $clock_buffer \
  -buf_list [list $clock_buffer] \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -apply_ndr none

# CORE CLOCK DISTRIBUTION
# The tree builder spans the core registers with a binary tree of clkbuf_16 over the whole die,
# and its branch points fall on the banks, so its buffers end up far from their loads and the
# latest register sat eight buffer stages from the port. The core tree keeps only the builder's
# leaves. Above them a Steiner tree from the source reaches a tap at the middle of each group of
# leaves, with clkinv_16 repeaters wherever a stage would pass its load limit. An inverter stage
# driving a millimetre of wire is about 0.33 ns at ss, a clkbuf_16 stage 0.57.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {__s?e?df} [$master getName]]}]
}

proc is_tree_cell {inst} {
  return [regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]
}

proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc xy {inst} {
  return [$inst getLocation]
}

# Leaf buffers below a net, the buffers above them, and the registers that hang on those
# upper nets
proc tree_cells {net} {
  set leaves {}
  set upper {}
  set loose {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [input_loads $current] {
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend loose $iterm
        continue
      }
      if {![is_tree_cell $inst]} {
        continue
      }
      set output [cell_output $inst]
      set below [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      if {$below eq "NULL" || [llength [input_loads $below]] == 0} {
        lappend upper $inst
        continue
      }
      set branches 0
      foreach load [input_loads $below] {
        set next [cell_output [$load getInst]]
        if {[is_tree_cell [$load getInst]] && $next ne "NULL" && [$next getNet] ne "NULL" && [llength [input_loads [$next getNet]]] > 0} {
          incr branches
        }
      }
      if {$branches > 0} {
        lappend upper $inst
        lappend pending $below
      } else {
        lappend leaves $inst
      }
    }
  }
  return [list $leaves $upper $loose]
}

# Lloyd clustering of points by Manhattan distance, started from points spread along x
proc clusters {points count} {
  set total [llength $points]
  if {$count >= $total} {
    set groups {}
    for {set i 0} {$i < $total} {incr i} {
      lappend groups [list $i]
    }
    return $groups
  }
  set order [lsort -integer -indices [lmap point $points {lindex $point 0}]]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $points [lindex $order [expr {int(($k + 0.5) * $total / $count)}]]]
  }
  for {set pass 0} {$pass < 25} {incr pass} {
    set members [lrepeat [llength $centres] {}]
    for {set i 0} {$i < $total} {incr i} {
      lassign [lindex $points $i] x y
      set best 0
      set best_distance -1
      set k 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      lset members $best [concat [lindex $members $best] $i]
    }
    set groups {}
    set centres {}
    foreach group $members {
      if {[llength $group] == 0} {
        continue
      }
      lappend groups $group
      lappend centres [centroid [lmap i $group {lindex $points $i}]]
    }
  }
  return $groups
}

proc centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  return [list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]]
}

# Groups of at most size points whose wires from their centroid, with the loads' pins, fit one
# stage. Each split halves a group along the longer side of its box, so that no group passes
# the size as the centroid clusters can.
proc balanced_groups {points size pin_pf} {
  set members {}
  for {set i 0} {$i < [llength $points]} {incr i} {
    lappend members $i
  }
  return [halve_group $points $members $size $pin_pf]
}

proc halve_group {points members size pin_pf} {
  set count [llength $members]
  set centre [centroid [lmap i $members {lindex $points $i}]]
  set load [expr {$count * $pin_pf}]
  foreach i $members {
    set load [expr {$load + [manhattan $centre [lindex $points $i]] * $::clock_wire_pf_per_um / [[ord::get_db_block] getDbUnitsPerMicron]}]
  }
  set straddles 0
  set tap_point [free_point {*}$centre]
  foreach i $members {
    if {[path_blocked $tap_point [lindex $points $i]]} {
      set straddles 1
      break
    }
  }
  if {$count == 1 || ($count <= $size && $load <= $::tap_load_pf && !$straddles)} {
    return [list $members]
  }
  set xs [lsort -integer [lmap i $members {lindex $points $i 0}]]
  set ys [lsort -integer [lmap i $members {lindex $points $i 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -command [list compare_axis $points $axis] $members]
  set groups [expr {max(2, int(ceil($count / double($size))))}]
  set first [expr {max(1, int(round($count * double($groups / 2) / $groups)))}]
  return [concat [halve_group $points [lrange $sorted 0 $first-1] $size $pin_pf] \
                 [halve_group $points [lrange $sorted $first end] $size $pin_pf]]
}

proc compare_axis {points axis a b} {
  return [expr {[lindex $points $a $axis] - [lindex $points $b $axis]}]
}

# Nearest point off the macros and inside the core
proc free_point {x y} {
  set block [ord::get_db_block]
  set margin [expr {round($::macro_clearance * [$block getDbUnitsPerMicron])}]
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend ::macro_boxes [$inst getBBox]
      }
    }
  }
  foreach box $::macro_boxes {
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set core [$block getCoreArea]
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
  set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
  return [list $x $y]
}

# First macro that a straight wire between two points passes through, or an empty string
proc segment_blocked {x0 y0 x1 y1} {
  free_point $x0 $y0
  foreach box $::macro_boxes {
    if {$y0 == $y1 && $y0 > [$box yMin] && $y0 < [$box yMax] \
        && max($x0, $x1) > [$box xMin] && min($x0, $x1) < [$box xMax]} {
      return $box
    }
    if {$x0 == $x1 && $x0 > [$box xMin] && $x0 < [$box xMax] \
        && max($y0, $y1) > [$box yMin] && min($y0, $y1) < [$box yMax]} {
      return $box
    }
  }
  return ""
}

# Whether both L-shaped wires between two points pass through a macro, as when a group of
# loads lies on two sides of a bank
proc path_blocked {a b} {
  lassign $a ax ay
  lassign $b bx by
  set across_first [expr {[segment_blocked $ax $ay $bx $ay] ne "" || [segment_blocked $bx $ay $bx $by] ne ""}]
  set upright_first [expr {[segment_blocked $ax $ay $ax $by] ne "" || [segment_blocked $ax $by $bx $by] ne ""}]
  return [expr {$across_first && $upright_first}]
}

proc place_cell {master name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[free_point {*}$location]
  $inst setPlacementStatus PLACED
  return $inst
}

# Cell and net for a driver of the given input pins
proc drive_with {master inputs name location} {
  set inst [place_cell $master $name $location]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [cell_output $inst] connect $net
  foreach iterm $inputs {
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}

# Point of the L-shaped edge from a child (across first, then up or down to its parent) that is
# nearest to x y, with its distance
proc nearest_on_edge {child parent x y} {
  lassign $child cx cy
  lassign $parent px py
  set hx [expr {max(min($cx, $px), min(max($cx, $px), $x))}]
  set best [list [expr {abs($hx - $x) + abs($cy - $y)}] $hx $cy]
  set vy [expr {max(min($cy, $py), min(max($cy, $py), $y))}]
  set vertical [expr {abs($px - $x) + abs($vy - $y)}]
  if {$vertical < [lindex $best 0]} {
    set best [list $vertical $px $vy]
  }
  return $best
}

# The smallest clock inverter that drives a side branch within the stage load, so that the stage
# on the long path carries as little of it as it can
proc side_driver {load} {
  foreach {limit master} $::side_drivers {
    if {$load <= $limit} {
      return $master
    }
  }
  return $::clock_inverter
}

proc build_distribution {source_net source taps name} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]

  # Steiner tree over the taps
  # Each tap joins the nearest point of the tree built so far, taps nearest the source first,
  # unless its path from the source would then be longer than the detour limit allows.
  # Node: location, parent index, tap index or -1, path length from the source.
  set nodes [list [list $source -1 -1 0]]
  lassign $source sx sy
  set order [lsort -integer -indices [lmap tap $taps {
    lassign [lindex $tap 0] x y
    expr {abs($x - $sx) + abs($y - $sy)}
  }]]
  foreach t $order {
    lassign [lindex $taps $t 0] x y
    set direct [expr {abs($x - $sx) + abs($y - $sy)}]
    set best [list $direct $sx $sy]
    set edge -1
    for {set n 1} {$n < [llength $nodes]} {incr n} {
      lassign [lindex $nodes $n] location parent
      lassign [lindex $nodes $parent 0] px py
      set candidate [nearest_on_edge $location [list $px $py] $x $y]
      lassign $candidate distance bx by
      set path [expr {[lindex $nodes $parent 3] + abs($bx - $px) + abs($by - $py) + $distance}]
      if {$distance < [lindex $best 0] && $path <= $::clock_detour * $direct} {
        set best $candidate
        set edge $n
      }
    }
    set attach 0
    if {$edge >= 0} {
      lassign $best distance bx by
      set parent [lindex $nodes $edge 1]
      if {[list $bx $by] eq [lindex $nodes $edge 0]} {
        set attach $edge
      } elseif {[list $bx $by] eq [lindex $nodes $parent 0]} {
        set attach $parent
      } else {
        lassign [lindex $nodes $parent 0] px py
        lappend nodes [list [list $bx $by] $parent -1 [expr {[lindex $nodes $parent 3] + abs($bx - $px) + abs($by - $py)}]]
        set attach [expr {[llength $nodes] - 1}]
        lset nodes $edge 1 $attach
      }
    }
    lassign [lindex $nodes $attach 0] ax ay
    lappend nodes [list [list $x $y] $attach $t [expr {[lindex $nodes $attach 3] + abs($x - $ax) + abs($y - $ay)}]]
  }

  # Edges around the macros
  # An edge runs across from its child and then up or down to its parent. Where either leg
  # would cross a macro, which the router must go round, a corner is added beside the macro
  # so that the repeaters below are spaced on the wire that will be drawn.
  # Branch points that the tree put on a macro move off it first.
  set clearance [expr {round($::macro_clearance * $units)}]
  for {set n 1} {$n < [llength $nodes]} {incr n} {
    lset nodes $n 0 [free_point {*}[lindex $nodes $n 0]]
  }
  set corners 0
  set first_corner [llength $nodes]
  for {set n 1} {$n < [llength $nodes]} {incr n} {
    if {$corners > 2 * $first_corner} {
      error "$name: no way round the macros after $corners corners"
    }
    for {set step 0} {$step < 4} {incr step} {
      lassign [lindex $nodes $n] location parent
      lassign $location cx cy
      lassign [lindex $nodes $parent 0] px py
      set box [segment_blocked $cx $cy $px $cy]
      if {$box ne ""} {
        set below [expr {[$box yMin] - $clearance}]
        set above [expr {[$box yMax] + $clearance}]
        set y [expr {abs($cy - $below) + abs($py - $below) <= abs($cy - $above) + abs($py - $above) ? $below : $above}]
        set corner [list $cx $y]
      } else {
        set box [segment_blocked $px $cy $px $py]
        if {$box eq ""} {
          break
        }
        set left [expr {[$box xMin] - $clearance}]
        set right [expr {[$box xMax] + $clearance}]
        set x [expr {abs($cx - $left) + abs($px - $left) <= abs($cx - $right) + abs($px - $right) ? $left : $right}]
        set corner [list $x $py]
      }
      lappend nodes [list $corner $parent -1 [expr {[lindex $nodes $parent 3] + [manhattan $corner [list $px $py]]}]]
      lset nodes $n 1 [expr {[llength $nodes] - 1}]
      incr corners
    }
  }

  # Repeaters
  # From the taps towards the source, an inverter is placed wherever the load on the net above
  # would pass the limit. At a branch point the branch that leads to the farthest tap goes on,
  # and every other branch heavier than a few inputs gets a driver of its own there, so that a
  # stage on the long path drives its wire and the next stages only. The last inverter sits at
  # the source, so that a mux drives only one short load.
  set children [lrepeat [llength $nodes] {}]
  for {set n 1} {$n < [llength $nodes]} {incr n} {
    set parent [lindex $nodes $n 1]
    lset children $parent [concat [lindex $children $parent] $n]
  }
  set wire_pf [expr {$::clock_wire_pf_per_um / $units}]
  set input_pf [get_property [lindex [get_lib_pins */$::clock_inverter/A] 0] capacitance]
  set limit $::clock_stage_load_pf
  # Driver: location and the tap or driver indices it drives, as {tap i} or {driver i}
  set drivers {}
  set order [list 0]
  for {set i 0} {$i < [llength $order]} {incr i} {
    lappend order {*}[lindex $children [lindex $order $i]]
  }
  set pending [lrepeat [llength $nodes] {}]
  set load [lrepeat [llength $nodes] 0.0]
  set reach [lrepeat [llength $nodes] 0]
  foreach n [lreverse $order] {
    lassign [lindex $nodes $n] location parent tap
    set items {}
    set total 0.0
    if {$tap >= 0} {
      lappend items [list tap $tap]
      set total [lindex $taps $tap 2]
    }
    set branches {}
    foreach child [lindex $children $n] {
      lassign [lindex $nodes $child 0] cx cy
      lassign $location px py
      set current [lindex $load $child]
      set carried [lindex $pending $child]
      # Across from the child, then up or down to this node
      foreach {ax ay bx by} [list $cx $cy $px $cy $px $cy $px $py] {
        set length [expr {abs($bx - $ax) + abs($by - $ay)}]
        set done 0.0
        while {$length - $done > 0 && $current + ($length - $done) * $wire_pf > $limit} {
          set done [expr {$done + max(0.0, ($limit - $current) / $wire_pf)}]
          set fraction [expr {$done / $length}]
          lappend drivers [list [list [expr {round($ax + ($bx - $ax) * $fraction)}] [expr {round($ay + ($by - $ay) * $fraction)}]] $carried]
          set carried [list [list driver [expr {[llength $drivers] - 1}]]]
          set current $input_pf
        }
        set current [expr {$current + ($length - $done) * $wire_pf}]
      }
      lappend branches [list $current $carried [expr {[lindex $reach $child] + abs($cx - $px) + abs($cy - $py)}]]
    }
    set branches [lsort -integer -decreasing -index 2 $branches]
    foreach branch [lrange $branches 1 end] {
      lassign $branch current carried
      if {$current > $::side_branch_pf} {
        set master [side_driver $current]
        lappend drivers [list $location $carried $master]
        set carried [list [list driver [expr {[llength $drivers] - 1}]]]
        set current [get_property [lindex [get_lib_pins */$master/A] 0] capacitance]
      }
      set total [expr {$total + $current}]
      lappend items {*}$carried
    }
    if {[llength $branches] > 0} {
      lassign [lindex $branches 0] current carried far
      if {$total + $current > $limit && [llength $branches] > 1} {
        lappend drivers [list $location $carried]
        set carried [list [list driver [expr {[llength $drivers] - 1}]]]
        set current $input_pf
      }
      set total [expr {$total + $current}]
      lappend items {*}$carried
      lset reach $n $far
    }
    lset pending $n $items
    lset load $n $total
  }
  lappend drivers [list [list [expr {$sx + 5 * $units}] [expr {$sy + 5 * $units}]] [lindex $pending 0]]

  # Inversions from the source
  set root [expr {[llength $drivers] - 1}]
  set inversions [lrepeat [llength $drivers] 0]
  set tap_inversions [lrepeat [llength $taps] 0]
  lset inversions $root 1
  for {set d $root} {$d >= 0} {incr d -1} {
    foreach item [lindex $drivers $d 1] {
      lassign $item kind index
      if {$kind eq "driver"} {
        lset inversions $index [expr {[lindex $inversions $d] + 1}]
      } else {
        lset tap_inversions $index [lindex $inversions $d]
      }
    }
  }

  # Cells
  # A tap is an inverter or a buffer, whichever makes the inversions on its path even.
  set tap_cells {}
  set index 0
  foreach tap $taps count $tap_inversions {
    lassign $tap location inputs
    set master [expr {$count % 2 ? $::clock_inverter : $::clock_buffer}]
    lappend tap_cells [drive_with $master $inputs ${name}_tap_$index $location]
    incr index
  }
  set driver_cells [lrepeat [llength $drivers] ""]
  for {set d 0} {$d <= $root} {incr d} {
    lassign [lindex $drivers $d] location items
    set inputs {}
    foreach item $items {
      lassign $item kind index
      set cell [expr {$kind eq "driver" ? [lindex $driver_cells $index] : [lindex $tap_cells $index]}]
      lappend inputs [$cell findITerm A]
    }
    set master [lindex $drivers $d 2]
    lset driver_cells $d [drive_with [expr {$master eq "" ? $::clock_inverter : $master}] $inputs ${name}_trunk_$d $location]
  }
  [[lindex $driver_cells $root] findITerm A] connect $source_net
  set depth [tcl::mathfunc::max {*}$inversions]
  puts [format "%s: %d taps and gate copies, %d inverters, at most %d on a path, %d corners round macros" \
    $name [llength $taps] [llength $drivers] $depth $corners]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A copy of a carrier gate that drives the given leaf inputs
proc clone_gate {gate inputs name location} {
  set clone [place_cell [[$gate getMaster] getName] $name $location]
  foreach pin {GATE SCE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  foreach iterm $inputs {
    $iterm disconnect
    $iterm connect $net
  }
  return $clone
}

# Core root
set core_root_net [lindex $gates 1]
set core_mux ""
dict for {port inst} $roots {
  if {[[[$inst findITerm X] getNet] getName] eq [$core_root_net getName]} {
    set core_mux $inst
    set core_port $port
  }
}
if {$core_mux eq ""} {
  error "no root mux drives the carrier clock gates"
}
$core_mux setLocation {*}[inside_core {*}[port_location $core_port]]
lassign [$core_mux getLocation] mux_x mux_y

set sources [list $core_root_net ${core_port}_tree]
foreach {pin net} $gates {
  set gate [$pin getInst]
  lappend sources [[$gate findITerm GCLK] getNet] [regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]_tree
}

# LEAVES
set leaf_sets {}
foreach {net name} $sources {
  lassign [tree_cells $net] leaves upper loose
  puts "$name: [llength $leaves] leaves and [llength $upper] upper cells from the tree builder, [llength $loose] registers above the leaves"
  foreach leaf $leaves {
    [$leaf findITerm A] disconnect
  }

  # Registers on upper nets join the nearest leaf, or get leaves of their own when none is near.
  set far {}
  foreach iterm $loose {
    lassign [xy [$iterm getInst]] x y
    set best ""
    set best_distance -1
    foreach leaf $leaves {
      lassign [xy $leaf] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne "" && $best_distance <= 3 * $cluster_diameter * $units} {
      $iterm disconnect
      $iterm connect [[$best findITerm X] getNet]
    } else {
      lappend far $iterm
    }
  }
  set loose $far
  set points [lmap iterm $loose {xy [$iterm getInst]}]
  set index 0
  foreach group [clusters $points [llength $loose]] {
    set leaf [place_cell $clock_buffer ${name}_leaf_$index [centroid [lmap i $group {lindex $points $i}]]]
    set leaf_net [odb::dbNet_create $block ${name}_leaf_${index}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    foreach i $group {
      set iterm [lindex $loose $i]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    lappend leaves $leaf
    incr index
  }

  # The tree builder's dummy loads on these levels drive nothing and go with them: left in,
  # 28 kept a floating input (run f4). Some are clock inverters and stand in the upper list
  # too, so they are removed by name once the list is done.
  set below_nets {}
  foreach inst $upper {
    set output [cell_output $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend below_nets [[$output getNet] getName]
    }
    odb::dbInst_destroy $inst
  }
  set block [ord::get_db_block]
  set dummies {}
  foreach net_name $below_nets {
    set below [$block findNet $net_name]
    if {$below eq "NULL"} {
      continue
    }
    foreach iterm [$below getITerms] {
      set load [$iterm getInst]
      set load_output [cell_output $load]
      if {![[$load getMaster] isBlock] && ($load_output eq "NULL" || [$load_output getNet] eq "NULL")} {
        lappend dummies [$load getName]
      }
    }
  }
  foreach dummy_name [lsort -unique $dummies] {
    set dummy [$block findInst $dummy_name]
    if {$dummy ne "NULL"} {
      $dummy setDoNotTouch 0
      odb::dbInst_destroy $dummy
    }
  }
  foreach net_name $below_nets {
    set below [$block findNet $net_name]
    if {$below ne "NULL" && [llength [$below getITerms]] == 0 && [llength [$below getBTerms]] == 0} {
      odb::dbNet_destroy $below
    }
  }
  if {[llength $dummies] > 0} {
    puts "$name: [llength [lsort -unique $dummies]] dummy loads removed with the upper levels"
  }
  lappend leaf_sets $leaves
}

# Each SRAM clock pin gets a leaf buffer of its own beside it.
set index 0
foreach {iterm root} $parked {
  lassign [$iterm getAvgXY] found x y
  set leaf [place_cell $clock_buffer ${core_port}_tree_macro_leaf_$index [list $x $y]]
  set leaf_net [odb::dbNet_create $block ${core_port}_tree_macro_leaf_${index}_net]
  $leaf_net setSigType CLOCK
  [$leaf findITerm X] connect $leaf_net
  $iterm connect $leaf_net
  lset leaf_sets 0 [concat [lindex $leaf_sets 0] $leaf]
  incr index
}

# GATE COPIES AND TAPS
# Each gated leaf gets a copy of its carrier's gate beside it, in place of the single gate at the
# root, so that a gated register is one cell further from the pin than a free one, not a whole
# gate stage and a trunk of its own. Every copy takes the gate's enable and scan enable. Leaves,
# and copies, are then grouped under taps.
set inverter_pf [get_property [lindex [get_lib_pins */$clock_inverter/A] 0] capacitance]
set buffer_pf [get_property [lindex [get_lib_pins */$clock_buffer/A] 0] capacitance]
set copy_pf [get_property [lindex [get_lib_pins */$clock_gate_master/CLK] 0] capacitance]
foreach leaves $leaf_sets gate [concat [list ""] [lmap {pin net} $gates {$pin getInst}]] {
  set inputs [lmap leaf $leaves {$leaf findITerm A}]
  set points [lmap leaf $leaves {xy $leaf}]
  if {$gate ne ""} {
    set index 0
    set inputs [lmap leaf $leaves {
      set copy [clone_gate $gate [list [$leaf findITerm A]] [$gate getName]_copy_[incr index] [xy $leaf]]
      $copy findITerm CLK
    }]
  }
  set taps {}
  foreach group [balanced_groups $points $tap_fanout [expr {$gate eq "" ? $buffer_pf : $copy_pf}]] {
    lappend taps [list [free_point {*}[centroid [lmap i $group {lindex $points $i}]]] [lmap i $group {lindex $inputs $i}] $inverter_pf]
  }
  set name [expr {$gate eq "" ? "${core_port}_tree" : "[regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]_tree"}]
  build_distribution $core_root_net [list $mux_x $mux_y] $taps $name
}

# The carrier gates' own instances drive nothing now.
foreach {pin net} $gates {
  set gate [$pin getInst]
  set output_net [[$gate findITerm GCLK] getNet]
  odb::dbInst_destroy $gate
  if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0} {
    odb::dbNet_destroy $output_net
  }
}
global_connect

# ROOTS BACK AT THE PORTS
# The tree builder moves each root mux to the middle of its sinks, which leaves the port to
# drive the long wire from the die edge. Back at the port, the mux drives that wire, and a
# clock buffer beside the mux takes it when it is longer than a buffer stage.
estimate_parasitics -placement
dict for {port inst} $roots {
  $inst setLocation {*}[inside_core {*}[port_location $port]]
  set output [$inst findITerm X]
  set far 0.0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      set far [expr {max($far, [distance_um [$inst getLocation] [[$iterm getInst] getLocation]])}]
    }
  }
  if {$far > $clock_stage_um} {
    lassign [$inst getLocation] x y
    insert_buffer -net [[$output getNet] getName] -buffer_cell $clock_buffer \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units) + 5.0}]] \
      -buffer_name ${port}_root_buffer
  }
}

# SCAN CLOCK
# One scan_clk port feeds the four root muxes across the die. A buffer at the port drives the
# near mux and one branch buffer for each far mux, and each branch has a repeater half way.
set scan_location [inside_core {*}[port_location $scan_clock_port]]
set scan_x [expr {[lindex $scan_location 0] / double($units)}]
set scan_y [expr {[lindex $scan_location 1] / double($units)}]
insert_buffer -net $scan_clock_port -buffer_cell $clock_buffer -location [list $scan_x $scan_y] \
  -buffer_name ${scan_clock_port}_port_buffer
set scan_net [[[[lindex [[[$block findBTerm $scan_clock_port] getNet] getITerms] 0] getInst] findITerm X] getNet]
set index 0
foreach iterm [$scan_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set location [[$iterm getInst] getLocation]
  if {[distance_um $location $scan_location] <= $clock_stage_um} {
    continue
  }
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set x [expr {([lindex $location 0] / double($units) + $scan_x) / 2.0}]
  set y [expr {([lindex $location 1] / double($units) + $scan_y) / 2.0}]
  insert_buffer -load_pins [list $pin] -buffer_cell $clock_buffer -location [list $x $y] \
    -buffer_name ${scan_clock_port}_repeater_$index
  set repeater_output [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  set repeater [get_full_name [get_cells -of_objects $repeater_output]]
  insert_buffer -load_pins [list $repeater/A] -buffer_cell $clock_buffer \
    -location [list $scan_x [expr {$scan_y + 5.0 * ($index + 1)}]] \
    -buffer_name ${scan_clock_port}_branch_$index
  incr index
}

# The core mux takes scan_clk from the port itself, ahead of the port buffer, because the core
# tree sets the latest scan_clk arrival.
set scan_port_net [[$block findBTerm $scan_clock_port] getNet]
set core_scan_pin [$core_mux findITerm A1]
$core_scan_pin disconnect
$core_scan_pin connect $scan_port_net

write_db $build_dir/tree.odb

# LEAF BALANCING
# Each leaf buffer whose registers are clocked well ahead of the latest leaf of its clock gets
# a delay cell on its input. Only early leaves move, so the insertion delay stays as it is and
# the skew and the hold repair both shrink.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc leaf_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$arrival eq "" || [llength $driver] != 1} {
      continue
    }
    set leaf [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $arrivals $leaf] || $arrival > [dict get $arrivals $leaf]} {
      dict set arrivals $leaf $arrival
    }
  }
  return $arrivals
}

# A leaf drives clock pins of registers and macros only, besides the tree builder's dummy
# loads, so a delay on its input moves no other branch.
proc pure_leaf {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {![regexp {__clkbuf} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] || [regexp {__s?e?df} [[$load getMaster] getName]]} {
      continue
    }
    set output [$load findITerm [expr {[$load findITerm X] ne "NULL" ? "X" : "Y"}]]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# Registers hung on a branch net further up get a leaf buffer of their own, which the
# balancing passes can then delay. The buffer sits among its registers: placed at the branch
# buffer, one drove a register 1.75 mm away with a 3.3 ns edge at typical (run f2).
proc split_registers {name} {
  set inst [[ord::get_db_block] findInst $name]
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isOutputSignal] && ([[$load getMaster] isBlock] || [regexp {__s?e?df} [[$load getMaster] getName]])} {
      lappend pins [$load getName]/[[$iterm getMTerm] getName]
      lassign [$load getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  insert_buffer -load_pins $pins -buffer_cell $::clock_buffer \
    -location [list [expr {$sum_x / $count / $units}] [expr {$sum_y / $count / $units}]] \
    -buffer_name clock_split
}

for {set pass 0} {$pass < 4} {incr pass} {
  set moved 0
  foreach clock [all_clocks] {
    set arrivals [leaf_arrivals $clock]
    if {[dict size $arrivals] == 0} {
      continue
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    dict for {leaf arrival} $arrivals {
      if {![regexp {__clkbuf} [get_property [get_cells $leaf] ref_name]]} {
        continue
      }
      set delay_cell ""
      foreach {delay cell} $balance_cells {
        if {$latest - $arrival >= $delay} {
          set delay_cell $cell
        }
      }
      if {$delay_cell eq ""} {
        continue
      }
      if {![pure_leaf $leaf]} {
        split_registers $leaf
        incr moved
        continue
      }
      lassign [[$block findInst $leaf] getLocation] x y
      insert_buffer -load_pins [list $leaf/A] -buffer_cell $delay_cell \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name clock_balance_${pass}_$moved
      incr moved
    }
  }
  estimate_parasitics -placement
  puts "leaf balancing pass $pass: $moved delay cells"
  if {$moved == 0} {
    break
  }
}

# SCAN CLOCK BALANCE
# In shift every tree hangs on scan_clk, and the port domains' short trees would clock their
# chain ends well ahead of the core registers. Delay cells ahead of each short tree's scan
# input bring the mean arrivals together. The functional input of the mux is not touched.
set domain_pins [dict create]
dict for {port inst} $roots {
  dict set domain_pins $port [all_registers -clock $port -clock_pins]
}
unset_case_analysis [get_ports [list $scan_mode_port $scan_clock_port]]
set_case_analysis 1 [get_ports $scan_mode_port]
create_clock -name scan_balance -period 40.0 [get_ports $scan_clock_port]
set_propagated_clock [get_clocks scan_balance]
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no scan_clk arrival at [llength $pins] register clock pins"
  }
  return [expr {$sum / $count}]
}
set means [dict create]
dict for {port pins} $domain_pins {
  dict set means $port [mean_arrival $pins]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
dict for {port inst} $roots {
  set need [expr {$target - [dict get $means $port]}]
  set index 0
  while {$need >= [lindex $balance_cells 0]} {
    set delay_cell ""
    foreach {delay cell} $balance_cells {
      if {$need >= $delay} {
        set delay_cell $cell
        set step $delay
      }
    }
    lassign [$inst getLocation] x y
    insert_buffer -load_pins [list [$inst getName]/A1] -buffer_cell $delay_cell \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units) + 5.0}]] \
      -buffer_name ${port}_scan_delay_$index
    set need [expr {$need - $step}]
    incr index
  }
  puts [format "%s: mean scan_clk arrival %.2f ns, %d delay cells to %.2f ns" \
    $port [dict get $means $port] $index $target]
}
estimate_parasitics -placement
dict for {port pins} $domain_pins {
  puts [format "%s: mean scan_clk arrival after balance %.2f ns" $port [mean_arrival $pins]]
}
delete_clock [get_clocks scan_balance]
unset_case_analysis [get_ports $scan_mode_port]

# PORT BUFFERS
# Every input port but the clocks drives one buffer beside it. The placement stage's
# buffer_ports leaves out the clocks and the ports under case analysis (scan_mode, scan_en,
# scan_in), whose nets otherwise run from the die edge to several loads or to a chain head far
# inside. A clock port drives only its root mux 20 um away, and a clkbuf_16 there cost 0.26 ns
# of insertion (run e6).
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {__(clk)?buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [$port getName]
  if {[dict exists $roots $name] || $name eq $scan_clock_port} {
    continue
  }
  lassign [inside_core {*}[port_location $name]] x y
  insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name [regsub -all {[^A-Za-z0-9_]+} $name _]port_buffer
  puts "port buffer on $name ([llength $loads] loads)"
}

# REPAIR AFTER THE TREE
# Port budgets count from the mean clock arrival, so the SDC is read again once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# Each carrier gate's enable and scan enable now reach a few hundred gate copies over the
# carrier's area, so those nets are buffered before the timing repair.
repair_design_with_scan_nets
repair_timing -setup -hold -hold_margin 0.05
set_cell_padding
detailed_placement
check_placement -verbose

save_stage clock
