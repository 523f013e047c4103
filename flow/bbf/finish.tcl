source [file join [file dirname [info script]] setup.tcl]

# The ECO database once the ECO stage routes clean, else the routed one
load_stage $::env(BBF_FINISH_FROM)

# CELLS WITH FLOATING INPUTS
# A cell whose inputs all sit on undriven nets and whose outputs drive nothing is a dummy load
# that the clock stage left behind when it took away the level above it (28 in run f4, fixed in
# flow/bbf/clock.tcl since). It goes, with its nets, before the fill closes the gaps.
proc driven {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}
proc loaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set inputs 0
  set dead 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      incr inputs
      if {$net ne "NULL" && [driven $net]} {
        set dead 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [loaded $net]} {
      set dead 0
    }
  }
  if {$inputs > 0 && $dead} {
    lappend floating $inst
  }
}
foreach inst $floating {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [$iterm getNet]
    }
  }
  puts "removed [$inst getName] ([[$inst getMaster] getName]), its inputs undriven and its outputs unloaded"
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "cells with floating inputs removed: [llength $floating]"

# FILL GUARD
# conb_1 and and2_0 break npc.2 beside some cells. Their placement padding keeps logic cells a
# site away, but the filler closed that site with a decap cell, whose nitride poly cut then stood
# too close (one npc.2 marker in the GDS of run f4). A fill_1, which has no poly, takes each free
# site beside them before the filler runs.
set block [ord::get_db_block]
set guard_master [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
set site_w [$guard_master getWidth]
set edges [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [$guard_master getHeight]} {
    dict set edges "$y,[$box xMax],r" 1
    dict set edges "$y,[$box xMin],l" 1
  }
}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc in_row {rows y x0 x1} {
  if {![dict exists $rows $y]} {
    return ""
  }
  foreach row [dict get $rows $y] {
    lassign $row rx0 rx1 orient
    if {$x0 >= $rx0 && $x1 <= $rx1} {
      return $orient
    }
  }
  return ""
}
set guards 0
foreach inst [$block getInsts] {
  if {[lsearch -exact {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  foreach {x side} [list [expr {[$box xMin] - $site_w}] r [$box xMax] l] {
    set edge [expr {$side eq "r" ? [$box xMin] : [$box xMax]}]
    if {[dict exists $edges "$y,$edge,$side"]} {
      continue
    }
    set orient [in_row $rows $y $x [expr {$x + $site_w}]]
    if {$orient eq ""} {
      continue
    }
    set guard [odb::dbInst_create $block $guard_master "npc_guard_$guards"]
    $guard setOrient $orient
    $guard setLocation $x $y
    $guard setPlacementStatus FIRM
    dict set edges "$y,[expr {$x + $site_w}],r" 1
    dict set edges "$y,$x,l" 1
    incr guards
  }
}
puts "npc guards placed: $guards"

# FILL
# The filler takes the widest master that fits, so decap cells fill every gap of three sites or
# more and the narrow fill cells close what is left.
filler_placement {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
check_placement -verbose
global_connect

# DATABASE AND HAND-OFF FILES
# The logic netlist leaves out the cells without function, and the physical one keeps every
# cell with its supply pins for layout against schematic at the top.
save_stage final
write_def $build_dir/final.def

set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(decap|fill|tap)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_physical.v

# CONSTRAINTS FOR THE BUILT TREE
# Extraction drops the router's patches from the database, so it follows the writes above.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $sdc_func
report_worst_slack -max
report_worst_slack -min
write_sdc $build_dir/final.sdc

# PICTURE
# The picture is for the records only, so a renderer fault is reported and does not stop the stage.
set ::env(QT_QPA_PLATFORM) offscreen
if {[catch {
  save_image -width 900 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/Welltap} false} \
    $build_dir/final.png
} message]} {
  puts "picture not written: $message"
}
