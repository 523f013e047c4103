source [file join [file dirname [info script]] setup.tcl]

set view $::env(BBF_VIEW)
set views_dir $build_dir/views
set work_dir $build_dir/views_run
set spef_dir $::env(BBF_SPEF_DIR)
file mkdir $views_dir $work_dir

read_technology

# ABSTRACT
if {$view eq "lef"} {
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/bbf.lef
  exit
}

# ONE CORNER
# Every view below is timed on the sign-off extraction. The SDC views take the slow corner,
# where the port budgets bind, and each Liberty view takes its own corner in a session of its
# own: with both loaded, the fast model takes the clock-to-output of the slow one. The SRAMs
# are read from the kit's own views, as sign-off reads them, so that the SDC views name their
# libraries as the top loads them.
set corner [expr {$view in {slow fast} ? $view : "slow"}]
set corner_name [dict get $corners $corner]
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner_name.lib
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_TT_1p8V_25C.lib
}
read_db $build_dir/final.odb
read_spef $spef_dir/$corner_name.spef
set ::clock_tree_built 1

# CONSTRAINTS OF EACH MODE
# The reference pins of the port delays are those that the slow corner picks.
if {$view in {func scan}} {
  read_sdc $root/constraints/bbf_$view.sdc
  report_worst_slack -max
  report_worst_slack -min
  write_sdc -no_timestamp $views_dir/bbf_$view.sdc
  exit
}

# TIMING MODEL
# The SDC's driving cells would be counted into the model's arcs, the clock ports' into every
# one, so the model is written from a copy of the SDC without them. The top supplies its own
# drivers.
set source [open $sdc_func]
set text [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text
set copy [open $work_dir/bbf_model.sdc w]
puts -nonewline $copy $text
close $copy
read_sdc $work_dir/bbf_model.sdc
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name bbf_$corner -cell_name bbf $views_dir/bbf_$corner.lib
