# Clock stage: the level's clock tree, then repairs at both corners
source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir lib clock_tree.tcl]

load_stage_corners 3_place
read_constraints
source [file join $platform_dir setRC.tcl]
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Tree
source [file join $level_dir clock.tcl]
read_constraints 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > [file join $report_dir clock.skew.txt]
report_clock_latency -digits 1 > [file join $report_dir clock.latency.txt]
report_stage clock_tree

# Repairs: setup, then hold at both corners
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_hold
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_supply 1

estimate_parasitics -placement
report_clock_skew -setup -digits 1 > [file join $report_dir clock.skew_repaired.txt]
report_stage clock
save_stage 4_cts
