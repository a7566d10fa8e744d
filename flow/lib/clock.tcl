# Clock stage: the block's clock tree, propagated clocks, then its timing repairs
source [file join [file dirname [info script]] common.tcl]

load_stage 3_place SS
read_constraints
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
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

# Repairs
source [file join $level_dir eco.tcl]
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_supply 1

estimate_parasitics -placement
report_stage clock
save_stage 4_cts
