# Parasitics of a routed stage, in a session of its own: extraction drops the
# router's patches from the wires, so its database is never saved.
# EXTRACT_STAGE names the stage database, EXTRACT_SPEF the file written.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extract_rc.tcl]

read_db [file join $build_dir $::env(EXTRACT_STAGE).odb]
read_timing_views SS
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
