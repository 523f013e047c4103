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
# Every view below is timed on the sign-off extraction, and each is written in a session of its
# own corner: with two corners loaded, a fast view takes the slow corner's delays. The SRAMs are
# read from the kit's own views, as sign-off reads them, so that the SDC views name their
# libraries as the top loads them. A view named slow or fast is a timing model; func and scan
# are a mode's constraints at the slow corner, and func_fast and scan_fast the same at the fast
# corner.
if {[regexp {^(func|scan)_fast$} $view -> mode]} {
  set corner fast
} elseif {$view in {func scan}} {
  set mode $view
  set corner slow
} else {
  set corner $view
}
set corner_name [dict get $corners $corner]
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner_name.lib
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_TT_1p8V_25C.lib
}
read_db $build_dir/final.odb
read_spef $spef_dir/$corner_name.spef
set ::clock_tree_built 1

# CONSTRAINTS OF EACH MODE
# A port delay counts from the clock pin of the register whose arrival is nearest the mean at the
# corner loaded, and that register differs between the corners, so each corner has its own view.
if {[info exists mode]} {
  read_sdc $root/constraints/bbf_$mode.sdc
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
