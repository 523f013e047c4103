source [file join [file dirname [info script]] .. flow bbf setup.tcl]
source [file join [file dirname [info script]] clock_session.tcl]

# CLOCK PATH BY SEGMENT
# Late arrival at every pin of the latest clock path to one sink, so that runs on placement
# estimates and on an extraction of the same database can be compared stage by stage. Without
# CLOCK_PATH_SINK the latest sink of the clock is taken.
set mode [setting CLOCK_PATH_MODE func]
set clock [setting CLOCK_PATH_CLOCK core_clk]
set sink_name [setting CLOCK_PATH_SINK ""]

set errors [missing_inputs]
if {[llength $errors] > 0} {
  puts [join $errors "\n"]
  exit 1
}
load_mode $mode

if {$sink_name eq ""} {
  set latest -1.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set late [lindex [source_rise_arrivals $pin $clock] 1]
    if {$late > $latest} {
      set latest $late
      set sink_name [get_full_name $pin]
    }
  }
}
set sink [get_pins -quiet $sink_name]
if {[llength $sink] != 1} {
  puts "ERROR no single clock pin $sink_name"
  exit 1
}

puts "database $database"
puts "parasitics [expr {$spef eq "" ? "estimate_parasitics -placement" : "SPEF $spef"}]"
puts "$mode $clock sink $sink_name"
set late_pins [lindex [source_rise_arrivals $sink $clock] 2]
if {[llength $late_pins] < 2} {
  puts "ERROR no clock path to $sink_name"
  exit 1
}
foreach pin $late_pins {
  set late [lindex [source_rise_arrivals $pin $clock] 1]
  set cell ""
  if {![$pin is_top_level_port]} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
  }
  set location ""
  if {[$pin is_top_level_port] == 0 && [$pin is_driver]} {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL"} {
      lassign [$inst getLocation] x y
      set location [format "(%.0f, %.0f)" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  puts [format "%8.3f  %-60s %-28s %s" $late [get_full_name $pin] $cell $location]
}
exit 0
