# Placement stage: global placement, scan chains, electrical repair, detailed placement
source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir lib scan.tcl]

load_stage 2_floorplan SS
read_constraints
source [file join $platform_dir setRC.tcl]
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
save_stage 3_1_global

# Scan chains by location
scan_stitch
check_constraints place

# Electrical repair
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $slew_margin

# Detailed placement
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_macros
check_supply 1

estimate_parasitics -placement
report_stage place
save_stage 3_place
