# Global route stage: routing guides, then repairs on routed wire estimates
source [file join [file dirname [info script]] common.tcl]

load_stage_corners 4_cts
read_constraints 1
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Guides
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 \
    -congestion_report_file [file join $report_dir global_route.congestion.rpt]
estimate_parasitics -global_routing
report_stage global_route_before_repair

# The level's own steps on the guides, ahead of the repairs
set level_steps [file join $level_dir global_route.tcl]
if {[file exists $level_steps]} {
    source $level_steps
}

# Repairs on the guides, then a fresh route. The incremental router stopped
# on the top with GRT-0229 (an edge usage of 65535 in one gcell).
repair_design -slew_margin $slew_margin
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -congestion_iterations 50 \
    -congestion_report_file [file join $report_dir global_route.repaired.rpt]
global_connect
check_placement -verbose
check_supply 1

estimate_parasitics -global_routing
report_stage global_route
save_stage 5_1_grt
