# Detailed route stage
source [file join [file dirname [info script]] common.tcl]

load_stage_corners 5_1_grt
read_constraints 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The lane's third route stood at 4 to 8 markers, all on M3, from its 20th
# iteration on, while the router's stubborn-tile iterations past the 40th
# took over ten minutes each. The router stops after 25 iterations. Up to 500
# markers are kept for the ECO stage, which lists their nets and leaves them
# as routed, so that sign-off's routing check reports them (the lane's fourth
# route stopped here with 186).
detailed_route \
    -output_drc [file join $report_dir detail_route.drc.rpt] \
    -droute_end_iter 25 \
    -verbose 1
set violations [detailed_route_num_drvs]
puts "detail_route: $violations violations"
if {$violations > 500} {
    flow_fail "$violations routing violations, listed in [file join $report_dir detail_route.drc.rpt]"
}
save_stage 5_2_route
