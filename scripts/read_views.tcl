set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set corner $::env(VIEWS_CORNER)
set corner_name [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
set library_dir $::env(PDK_ROOT)/sky130A/libs.ref
file mkdir $work_dir

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc worst {side args} {
  lindex [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack {*}$args] 0
}

# NETLIST, PARASITICS AND MODE CONSTRAINTS
# sta reads the netlist as a top-level owner times the block flat, with the kit's SRAM views.
if {[info commands ord::get_db] eq ""} {
  set netlist $::env(VIEWS_NETLIST)
  read_liberty $library_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name.lib
  foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $library_dir/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
  }
  read_verilog $views_dir/$netlist
  link_design bbf

  # The physical netlist keeps the supply ports, and its only cells without timing are
  # fill and tap cells.
  if {$netlist eq "bbf_physical.v"} {
    set empty {}
    foreach cell [get_cells *] {
      if {[get_property $cell liberty_cell] eq "NULL"} {
        lappend empty [get_property $cell ref_name]
      }
    }
    set empty [lsort -unique $empty]
    puts "cells [llength [get_cells *]], ports [llength [get_ports *]], without timing: $empty"
    foreach master $empty {
      if {![regexp {^sky130_fd_sc_hd__(fill|tapvpwrvgnd)_\d+$} $master]} {
        fail "$netlist: $master has no timing view"
      }
    }
    foreach port {VDD VSS} {
      if {[llength [get_ports -quiet $port]] == 0} {
        fail "$netlist: no supply port $port"
      }
    }
    exit
  }

  set mode $::env(VIEWS_MODE)
  read_spef $views_dir/bbf_$corner_name.spef
  # Each corner has its own constraints, whose port delays count from its own reference register.
  set sdc [expr {$corner eq "fast" ? "bbf_${mode}_fast.sdc" : "bbf_$mode.sdc"}]
  sta::redirect_string_begin
  read_sdc $views_dir/$sdc
  set warnings [sta::redirect_string_end]
  if {$warnings ne ""} {
    fail "$sdc: [string trim $warnings]"
  }

  # Tie cells, dummy clock loads and the unused SRAM read port drive nothing, and the SPEF
  # leaves their outputs out.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
    set net [[get_pins [string trim $name]] net]
    if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend unannotated [string trim $name]
    }
  }
  puts "parasitics: [lindex [regexp -inline {Found \d+ unannotated drivers} $annotation] 0], [llength $unannotated] of them with a load"
  if {[llength $unannotated] > 0} {
    fail "bbf_$corner_name.spef: no parasitics on [lrange $unannotated 0 4]"
  }
  set setup [expr {[[worst max] slack] * 1e9}]
  set hold [expr {[[worst min] slack] * 1e9}]
  puts [format "flat %s %s: setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
  if {$setup < 0 || $hold < 0} {
    fail "flat timing of the $mode mode at $corner misses"
  }
  exit
}

# ABSTRACT
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $views_dir/bbf.lef
set master [[ord::get_db] findMaster bbf]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  fail "bbf.lef: no block bbf"
}
if {[llength [$master getObstructions]] == 0} {
  fail "bbf.lef: no obstructions"
}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend supplies "[$mterm getSigType] [[$box getTechLayer] getName]"
      }
    }
  } else {
    dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
foreach supply {"POWER met5" "GROUND met5"} {
  if {$supply ni $supplies} {
    fail "bbf.lef: no [lindex $supply 0] pin on [lindex $supply 1]"
  }
}
puts "abstract: [dict size $pins] signal pins, [llength $supplies] supply pin shapes"

# TIMING MODEL
read_liberty $library_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name.lib
read_liberty $views_dir/bbf_$corner.lib
# get_lib_pins lists each bus and each of its bits, so a bus name is left out.
set model_pins [lmap pin [get_lib_pins bbf_$corner/bbf/*] { get_name $pin }]
set model_bits {}
foreach pin $model_pins {
  if {[lsearch -glob $model_pins "$pin\\\[*"] < 0} {
    lappend model_bits $pin
  }
}
if {[lsort $model_bits] ne [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]} {
  fail "bbf_$corner.lib and bbf.lef name different pins"
}

# WRAPPER
set widths {}
dict for {pin direction} $pins {
  regexp {^(\w+)(?:\[(\d+)\])?$} $pin -> name bit
  dict set widths $name direction $direction
  if {$bit ne "" && (![dict exists $widths $name msb] || $bit > [dict get $widths $name msb])} {
    dict set widths $name msb $bit
  }
}
set wrapper [open $work_dir/bbf_wrapper.v w]
puts $wrapper "module bbf_wrapper ([join [dict keys $widths] {, }]);"
dict for {name port} $widths {
  set range [expr {[dict exists $port msb] ? "\[[dict get $port msb]:0\] " : ""}]
  puts $wrapper "  [dict get $port direction] $range$name;"
}
puts $wrapper "  bbf u_bbf ([join [lmap name [dict keys $widths] { string cat .$name ( $name ) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $work_dir/bbf_wrapper.v
link_design bbf_wrapper

# PORT BUDGETS
# The SDC counts each port delay from a register near the mean clock arrival. At the top the
# neighbours' port registers are balanced to the block's insertion, taken here as the middle of
# the model's clock tree paths, so the outside launches that much later and captures that much
# earlier than at the clock pin. The top's tree brings each clock to its pin, so the clock
# ports lose their driving cell. The SRAM derates and the design name stay out, since the model
# stands for the inside of the block.
set source [open $views_dir/bbf_func.sdc]
set constraints [read $source]
close $source
set clock_ports {}
set clock_pattern {^create_clock -name (\w+) -period (\S+) \[get_ports \{(\w+)\}\]$}
foreach {line clock period port} [regexp -all -inline -line $clock_pattern $constraints] {
  create_clock -name $clock -period $period [get_ports $port]
  lappend clock_ports $port
  set periods($clock) $period
}
set_propagated_clock [all_clocks]
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 4
set latency_report [sta::redirect_string_end]
delete_clock [all_clocks]
set edge ""
foreach line [split $latency_report \n] {
  regexp {^Clock (\w+)} $line -> clock
  regexp {^(rise|fall) -> } $line -> edge
  if {$edge eq "rise" && [regexp {^\s*(\S+)\s+(\S+) internal clock latency} $line -> early late]} {
    set insertion($clock) [expr {($early + $late) / 2}]
    puts [format "insertion %s %.3f ns" $clock $insertion($clock)]
  }
}

set delay_pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\](.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$}
set shifted {}
foreach line [split $constraints \n] {
  if {[regexp {^current_design |get_lib_cells \{sky130_sram_} $line]} {
    continue
  }
  if {[regexp {^set_driving_cell .*\[get_ports \{(\w+)\}\]$} $line -> port] && $port in $clock_ports} {
    continue
  }
  if {[regexp $delay_pattern $line -> direction delay clock before after]} {
    if {![info exists insertion($clock)]} {
      fail "bbf_$corner.lib: no clock tree path on $clock"
    }
    if {[regexp -- {-max} $before] && [regexp {\{([^\}]+)\}\]$} $after -> port]} {
      set budgets($port) [format "%g of %g ns" $delay $periods($clock)]
    }
    set delay [expr {$direction eq "input" ? $delay + $insertion($clock) : $delay - $insertion($clock)}]
    set line "set_${direction}_delay $delay -clock \[get_clocks {$clock}\]$before$after"
  }
  lappend shifted $line
}
set wrapper_sdc [open $work_dir/bbf_wrapper.sdc w]
puts $wrapper_sdc [join $shifted \n]
close $wrapper_sdc
read_sdc $work_dir/bbf_wrapper.sdc

# PORT PATHS
foreach {interface prefix} {ingress ing carrier_a cara carrier_b carb} {
  foreach {direction option} {input -from output -to} {
    set ports [get_ports -filter "direction == $direction" ${prefix}_*]
    set line [format "%-10s %-6s" $interface $direction]
    foreach {check side} {setup max hold min} {
      set end [worst $side $option $ports]
      if {$end eq ""} {
        fail "$interface ${direction}s: no $check path through the model"
      }
      set slack [expr {[$end slack] * 1e9}]
      set port [get_full_name [get_property $end [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
      append line [format "  %s %.3f ns (%s%s)" $check $slack $port \
        [expr {$check eq "setup" ? ", $budgets($port)" : ""}]]
      if {$slack < 0} {
        lappend misses "$interface $direction $check"
      }
    }
    puts $line
  }
}
if {[info exists misses]} {
  fail "port budgets missed through the model: [join $misses {, }]"
}

# GDS
set gds_check {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
box = layout.top_cell().dbbox()
print(",".join(cell.name for cell in layout.top_cells()), box.width(), box.height())
}
lassign [exec python3 -c $gds_check $views_dir/bbf.gds] top width height
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set size [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
puts "gds: top cell $top, $width x $height um"
if {$top ne "bbf" || abs($width - [lindex $size 0]) > 0.001 || abs($height - [lindex $size 1]) > 0.001} {
  fail "bbf.gds: top cell $top of $width x $height um, where the abstract has bbf of [join $size { x }] um"
}
