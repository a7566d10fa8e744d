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

# buffer_ports leaves out ports held by case analysis (test_frame at the top)
proc port_buffered {bterm} {
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] != 1 || [llength $iterms] != 1} {
        return 0
    }
    return [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]
}

set core_box [[ord::get_db_block] getCoreArea]
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] == 0 ||
        [$bterm getIoType] ni {INPUT OUTPUT} || [port_buffered $bterm]} {
        continue
    }
    set port [get_ports [$bterm getName]]
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax])}]
    if {[$bterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] > 1} {
        flow_fail "output [$bterm getName] shares its net with logic"
    }
    puts "place: port buffer for [$bterm getName]"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
        -location [list [microns $x] [microns $y]] -buffer_name port_[$bterm getName]
}

# Synthesis leaves one tie cell of each kind for the whole level. Each
# constant input gets its own, beside it.
foreach tie {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
    repair_tie_fanout -separation $tie_separation $tie
}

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
