source [file join [file dirname [info script]] setup.tcl]

read_technology
read_corners
read_verilog $netlist
link_design bbf

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# CORE SIZE
# Flops are counted at the area of their scan twins, which replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    continue
  }
  set scan_twin [$db findMaster [regsub {__(e?df)} [$master getName] {__s\1}]]
  if {[regexp {__e?df} [$master getName]] && $scan_twin ne "NULL"} {
    set master $scan_twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}

# Taps stand every 2 x 14 um in each row, staggered between rows, so they take a fixed share
# of the row area left beside the macros.
set tap_share [expr {0.46 / (2.0 * $tap_distance)}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set site_width 0.46
set row_height 2.72
set core_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
set core_width [expr {$site_width * round($core_height * $aspect / $site_width)}]
# Rows come off until the die is within the outline limit, which raises the starting
# utilization a little above the target.
while {($core_width + 2 * $core_margin_x) * ($core_height + 2 * $core_margin_y) > $max_die_area} {
  set core_height [expr {$core_height - $row_height}]
  set core_width [expr {$site_width * round($core_height * $aspect / $site_width)}]
}
puts [format "cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin_x}]
set die_y1 [expr {$core_y1 + $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

# PLACEMENT GRID
proc site_x {x} {
  return [expr {$::core_x0 + $::site_width * ceil(($x - $::core_x0) / $::site_width - 1e-6)}]
}

proc row_y {row} {
  return [expr {$::core_y0 + $::row_height * $row}]
}

proc sram_row {y_from direction orient height} {
  set row [expr {int(ceil(($y_from - $::core_y0) / $::row_height - 1e-6))}]
  if {$direction < 0} {
    set row [expr {int(floor(($y_from - $::core_y0) / $::row_height + 1e-6))}]
  }
  while {[sram_edge_miss [row_y $row] $orient $height] > 0.2} {
    incr row $direction
  }
  return [row_y $row]
}

proc macro_list {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# BANK ARRAY
# Two rows of four banks: the north row R0 and the south row MX, so that both turn their
# write edge to the centre channel and their read data edge to the outer bands.
set banks [macro_list $bank_master]
if {[llength $banks] != 8} {
  error "expected 8 instances of $bank_master, found [llength $banks]"
}
set bank_master_obj [$db findMaster $bank_master]
set bank_width [expr {[$bank_master_obj getWidth] / double($units)}]
set bank_height [expr {[$bank_master_obj getHeight] / double($units)}]
set bank_step [expr {$site_width * ceil(($bank_width + $bank_gap) / $site_width)}]
set array_width [expr {3 * $bank_step + $bank_width}]
set array_x0 [site_x [expr {$core_x0 + ($core_width - $array_width) / 2.0}]]
set core_y_mid [expr {($core_y0 + $core_y1) / 2.0}]

# Both rows must keep the edge offset, which only some rows do, so the south row is sought
# downwards from its centred position and paired with the first such north row past the
# channel. The narrowest channel wins (127.5 um rather than 120).
set south_start [expr {$core_y_mid - $centre_channel / 2.0 - $bank_height}]
set channel_best ""
for {set try 0} {$try < 60} {incr try} {
  set south_try [sram_row [expr {$south_start - $try * $row_height}] -1 MX $bank_height]
  set north_try [sram_row [expr {$south_try + $bank_height + $centre_channel}] 1 R0 $bank_height]
  set channel [expr {$north_try - $south_try - $bank_height}]
  if {$channel_best eq "" || $channel < $channel_best - 0.01} {
    set channel_best $channel
    set south_y $south_try
    set north_y $north_try
  }
}
set channel_mid [expr {($south_y + $bank_height + $north_y) / 2.0}]

foreach name $banks index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set x [expr {$array_x0 + $column * $bank_step}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX -exact
  }
}

# LINK MACRO
# MX turns its read port to the north read spine. The rows kept above it hold the link
# unit's write side.
set links [macro_list $link_master]
if {[llength $links] != 1} {
  error "expected 1 instance of $link_master, found [llength $links]"
}
set link_master_obj [$db findMaster $link_master]
set link_width [expr {[$link_master_obj getWidth] / double($units)}]
set link_height [expr {[$link_master_obj getHeight] / double($units)}]
set link_x [site_x [expr {$core_x0 + ($core_width - $link_width) / 2.0}]]
set link_y [sram_row [expr {$core_y1 - $link_clearance - $link_height}] -1 MX $link_height]
place_macro -macro_name [lindex $links 0] -location [list $link_x $link_y] -orientation MX -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# CHANNEL BLOCKAGES
# Partial blockages over the gaps and the centre channel leave room for the register slices
# that drive the bank pins, while keeping other logic out of the channel mouths.
for {set column 0} {$column < 3} {incr column} {
  set gap_x0 [expr {$array_x0 + $column * $bank_step + $bank_width + $halo}]
  set gap_x1 [expr {$array_x0 + ($column + 1) * $bank_step - $halo}]
  create_blockage -region [list $gap_x0 $south_y $gap_x1 [expr {$north_y + $bank_height}]] \
    -max_density $channel_density
}
create_blockage -region [list $array_x0 [expr {$south_y + $bank_height + $halo}] \
  [expr {$array_x0 + $array_width}] [expr {$north_y - $halo}]] -max_density $channel_density

# LINK MACRO SIDES
# The link SRAM's side pins and the north banks' read data meet beside and below it, and a
# carrier's reader drawn there by its timing can fill the area past what global routing clears,
# so the area takes the channel density as well.
create_blockage -region [list [expr {$link_x - $link_side}] [expr {$north_y + $bank_height + $halo}] \
  [expr {$link_x + $link_width + $link_side}] [expr {$link_y + $link_height}]] -max_density $channel_density

# PINS
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

proc spread_pins {names side from to} {
  set step [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $side {
      west {set location [list 0 $position]}
      east {set location [list $::die_x1 $position]}
      south {set location [list $position 0]}
    }
    if {$side eq "south"} {
      place_pin -pin_name $name -layer $::pin_layer_vertical -location $location \
        -pin_size {0.28 2.0} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $::pin_layer_horizontal -location $location \
        -pin_size {2.0 0.3} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

set west_pins [port_names {dec_clk dec_rst_n ing_*}]
spread_pins $west_pins west [expr {$channel_mid - 150.0}] [expr {$channel_mid + 150.0}]

set north_east_pins [port_names {moda_clk moda_rst_n cara_*}]
spread_pins $north_east_pins east [expr {$channel_mid + 100.0}] [expr {$channel_mid + 600.0}]

set south_east_pins [port_names {modb_clk modb_rst_n carb_*}]
spread_pins $south_east_pins east [expr {$channel_mid - 600.0}] [expr {$channel_mid - 100.0}]

# The two clocks sit together on the south edge, beside the core root mux, where the farthest
# core register is nearest once the carrier gates' delay is counted as 1.3 mm of trunk.
set x_clock [expr {$die_x1 * $clock_pin_fraction}]
spread_pins {core_clk scan_clk} south [expr {$x_clock - 10.0}] [expr {$x_clock + 10.0}]

# Each scan input stands beside its scan output, and the pairs spread along the south edge.
set scan_pairs {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lappend scan_pairs "scan_in\[$index\]" "scan_out\[$index\]"
}
set half [expr {$scan_chains - 1}]
spread_pins [concat {core_rst_n scan_mode scan_en} [lrange $scan_pairs 0 $half]] south \
  [expr {$core_x0 + 100.0}] [expr {$x_clock - 100.0}]
spread_pins [lrange $scan_pairs [expr {$half + 1}] end] south \
  [expr {$x_clock + 100.0}] [expr {$core_x1 - 100.0}]

save_stage floorplan
