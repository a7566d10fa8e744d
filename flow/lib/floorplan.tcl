# Floorplan stage: outline, macros, pins, taps, power grid, scan flops
source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir lib scan.tcl]

read_physical_views
read_timing_views SS
read_verilog $::env(NETLIST)
link_design $design_name

read_constraints
check_constraints floorplan

# Outline, macros and pins
source [file join $level_dir floorplan.tcl]
check_macros

# Taps
tapcell \
    -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Power grid
source [file join $level_dir pdn.tcl]

# Scan flops
scan_swap
global_connect
check_supply 0

report_stage floorplan
save_stage 2_floorplan
