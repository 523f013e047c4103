set database $::env(SCAN_DB)
set build_dir [file normalize $::env(SCAN_BUILD)]
set chains 16
set longest_chain 100000 ;# bound on a trace
file mkdir $build_dir

read_db $database
set block [ord::get_db_block]

# CHAIN TRACE
# Placement may put buffers on a chain net (port buffers, repair), so each hop looks past
# buffers to the next SCD pin or to the scan output port.
proc port_name {base index} {
  set block [ord::get_db_block]
  foreach name [list "$base\[$index\]" "$base\\\[$index\\\]"] {
    if {[$block findBTerm $name] ne "NULL"} {
      return $name
    }
  }
  error "no port $base\[$index\]"
}

proc next_stops {net out_port} {
  set stops {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach port [$net getBTerms] {
      if {[$port getName] eq $out_port} {
        lappend stops port
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if {$pin eq "SCD"} {
        lappend stops [$iterm getInst]
      } elseif {$pin eq "A" && [regexp {__(clk)?(buf|dlygate)} [$master getName]]} {
        set output [[$iterm getInst] findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $stops
}

set lengths {}
for {set index 0} {$index < $chains} {incr index} {
  set in_port [port_name scan_in $index]
  set out_port [port_name scan_out $index]
  set net [[$block findBTerm $in_port] getNet]
  set count 0
  while 1 {
    set stops [next_stops $net $out_port]
    if {[llength $stops] != 1} {
      error "chain $index: [llength $stops] scan loads after $count flops"
    }
    set stop [lindex $stops 0]
    if {$stop eq "port"} {
      break
    }
    incr count
    set net [[$stop findITerm Q] getNet]
    if {$net eq "NULL" || $count > $longest_chain} {
      error "chain $index: open at [$stop getName]"
    }
  }
  lappend lengths $count
  puts [format "chain %2d  %5d flops traced" $index $count]
}

set file [open $build_dir/chain_lengths.memh w]
foreach length $lengths {
  puts $file [format "%08x" $length]
}
close $file

write_verilog $build_dir/bbf_scan.v
