source [file join [file dirname [info script]] .. flow bbf setup.tcl]

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set database [setting PIN_ORDER_DB $build_dir/final.odb]
set sdc_dir [setting PIN_ORDER_SDC_DIR $build_dir/views]
set document [setting PIN_ORDER_DOC $root/doc/pin_order.rst]
set run $::env(PIN_ORDER_RUN)

# CLOCK OF EACH PORT
# The SDC views name every port on its own line, so each port's clock in each mode is read
# from its clock, port delay or case analysis there.
foreach mode {func scan} {
  set source [open $sdc_dir/bbf_$mode.sdc]
  set constraints [read $source]
  close $source
  set found 0
  foreach line [split $constraints \n] {
    if {[regexp {^create_clock -name (\w+) .*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
      dict set clocks $port $mode "$clock (source)"
    } elseif {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
      if {![dict exists $clocks $port $mode]} {
        dict set clocks $port $mode $clock
      }
    } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]$} $line -> port]} {
      dict set held $port $mode 1
    } else {
      continue
    }
    incr found
  }
  if {$found == 0} {
    error "no clocks, port delays or case analysis in $sdc_dir/bbf_$mode.sdc"
  }
}

proc port_clock {port} {
  if {[dict exists $::clocks $port func]} {
    return [dict get $::clocks $port func]
  }
  if {[dict exists $::clocks $port scan]} {
    return "[dict get $::clocks $port scan], scan mode"
  }
  if {[dict exists $::held $port func] && [dict exists $::held $port scan]} {
    return "static"
  }
  return "asynchronous"
}

# PINS BY EDGE
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edges {west {} east {} south {} north {}}
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  }
  return ""
}
set supply_edges {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_edges [edge_of $box] [[$box getTechLayer] getName] 1
      }
    }
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$box eq ""} {
    error "$name has no pin shape"
  }
  set side [edge_of $box]
  if {$side eq ""} {
    error "$name lies on no edge of the die"
  }
  if {$side in {west east}} {
    set along [expr {([$box yMin] + [$box yMax]) / 2.0}]
  } else {
    set along [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
  set direction [string tolower [$bterm getIoType]]
  set layer [[$box getTechLayer] getName]
  dict lappend edges $side [list [expr {$along / $units}] $name $direction [port_clock $name] $layer]
}

# DOCUMENT
set width [expr {([$die xMax] - [$die xMin]) / double($units)}]
set height [expr {([$die yMax] - [$die yMin]) / double($units)}]
set rows {}
dict for {side pins} $edges {
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin along name direction clock layer
    lappend rows [list $name $direction $clock $side $layer [format "%.3f" $along]]
  }
}
set header {Pin Direction Clock Side Layer {Position (um)}}
set sizes {}
for {set index 0} {$index < [llength $header]} {incr index} {
  set size [string length [lindex $header $index]]
  foreach row $rows {
    set size [expr {max($size, [string length [lindex $row $index]])}]
  }
  lappend sizes $size
}
set rule [join [lmap size $sizes { string repeat = $size }] "  "]

proc table_line {sizes values} {
  return [string trimright [join [lmap size $sizes value $values { format "%-*s" $size $value }] "  "]]
}

proc and_list {words} {
  if {[llength $words] < 2} {
    return [join $words]
  }
  return "[join [lrange $words 0 end-1] {, }] and [lindex $words end]"
}

proc paragraph {out text} {
  set line ""
  foreach word [split $text " "] {
    if {$line ne "" && [string length "$line $word"] > $::text_width} {
      puts $out $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  puts $out $line
  puts $out ""
}

set signal_sides {}
set supply_sides {}
set supply_layers {}
dict for {side pins} $edges {
  if {[llength $pins] > 0} {
    lappend signal_sides $side
  }
  if {[dict exists $supply_edges $side]} {
    lappend supply_sides $side
    lappend supply_layers {*}[dict keys [dict get $supply_edges $side]]
  }
}
set supply_layers [lsort -unique $supply_layers]

set text_width 95
set out [open $document w]
puts $out "Korimako-BBF pin order"
puts $out "======================"
puts $out ""
paragraph $out [format "The die of ``bbf`` is %.2f by %.2f um. Its %d signal pins lie on the %s edges, and its\
  supply pins on %s at the %s edges. Each signal pin is listed below by edge, in order of its\
  position, which is the distance of its centre along the edge from the lower-left corner of\
  the die. The clock is the one that the port's delay refers to in the functional SDC, or in\
  the scan SDC for the scan ports." $width $height [llength $rows] [and_list $signal_sides] \
  [and_list $supply_layers] [and_list $supply_sides]]
paragraph $out "The table is written by ``scripts/pin_order.tcl`` (``make pin-order``) from the final\
  database and the SDC views of run $run, so it is regenerated rather than edited."
puts $out $rule
puts $out [table_line $sizes $header]
puts $out $rule
foreach row $rows {
  puts $out [table_line $sizes $row]
}
puts $out $rule
close $out
puts "[llength $rows] pins written to $document"
