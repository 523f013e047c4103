source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/scan.tcl

load_stage floorplan

# TAPS
# Rows are cut at the 5 um halo around each macro before the taps go in, so the gaps get
# taps of their own.
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# SCAN REPLACEMENT
scan_replace_flops

# TIES
set tie_library [get_name [get_property [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/HI

# POWER GRID
source $root/flow/bbf/pdn.tcl
save_stage grid

# GLOBAL PLACEMENT
# Each timing-driven pass runs a full repair_design, which takes minutes at this size, so the
# nets are weighted once, at 20% overflow. The routability iterations end at 30% overflow and
# revert the placement to a snapshot from before them; a timing-driven pass at 30% could fall
# among them, and the snapshot then lacked the buffers that its repair had kept, which spread
# the cells over the die (run k12).
# The placement is also routability-driven: cells are inflated where the estimated routing
# demand exceeds the tracks. Without it the logic above bank 2 and under the link macro, where
# both macros' pin edges face one 185 um channel, left the global route 62 overflowing edges
# after 50 rip-up iterations, and those iterations sent 162 nets on detours of up to 5.5 mm
# around the macros. The global-route estimate read -8.60 ns against +0.05 on placement
# estimates, and the extraction -7.73 ns (run g2). With it, trial t2 routed with no overflow
# and 4 detoured nets, and the estimate read -1.67 ns (run g3).
set_routing_layers -signal $signal_layers
global_placement -timing_driven -routability_driven -timing_driven_net_reweight_overflow {20} \
  -density $place_density -pad_left 1 -pad_right 1

# The partial blockages over the channels steer the global placer only. The detailed placer
# takes them as full blockages and spends many minutes clearing the channels, so they go now.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# SCAN CHAINS
stitch_scan_chains
global_connect

save_stage global
write_def $build_dir/global.def
