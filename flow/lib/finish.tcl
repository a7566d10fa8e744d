# Finishing stage: fill, final database, netlist, parasitics and reports
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extract_rc.tcl]

load_stage_corners 5_3_eco
read_constraints 1
set_propagated_clock [all_clocks]

# A filler of each flavour, to match the implant of the cells beside each gap
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose
check_supply 1

# The database and DEF go out before extraction, which drops the router's patches
save_stage 6_final
write_def [file join $build_dir 6_final.def]
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R {*}$fillers] \
    [file join $build_dir 6_final.v]

set spef [file join $build_dir 6_final.spef]
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}
report_clock_skew -setup -digits 1 > [file join $report_dir final.skew.txt]
report_clock_skew -hold -digits 1 >> [file join $report_dir final.skew.txt]
report_stage final
