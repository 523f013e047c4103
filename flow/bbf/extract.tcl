source [file join [file dirname [info script]] setup.tcl]

# PARASITICS OF THE ROUTED DESIGN
# One corner a session, since extraction changes the database that it reads. The cut layers
# have no resistance in the technology LEF, so they get the values per cut that the sign-off
# extraction gives them (the platform's via3 of 0.377 ohm was a tenth of its 3.41).
# BBF_EXTRACT_STAGE names the routed stage: route, or an ECO round.
set corner $::env(BBF_EXTRACT_CORNER)
set stage [expr {[info exists ::env(BBF_EXTRACT_STAGE)] ? $::env(BBF_EXTRACT_STAGE) : "route"}]
set rules [dict get {slow max fast min} $corner]
read_technology
read_db $build_dir/$stage.odb
dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $build_dir/${stage}_$corner.spef
