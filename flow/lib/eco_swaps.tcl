# ECO swap search, in a session of its own: setup repair by threshold-voltage
# swaps on the routed database with extracted parasitics. It writes the swaps
# that it chose (instance and new master, one a line) to ECO_SWAPS and never
# saves its database: inside the global router's incremental mode, every net
# at a cell that the resizer tried lost its detailed wires (55 signal nets on
# the lane's third route), so the ECO stage applies the swaps to the routed
# database in another session.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# ECO_SWAP_CORNER, if set, times one corner alone (a test mode's generated
# clocks mix the corners' latencies in a session of several), and
# ECO_SWAPS_BASE names swaps found before, which are applied first and not
# written again.
set swap_corner [expr {[info exists ::env(ECO_SWAP_CORNER)] ? $::env(ECO_SWAP_CORNER) : ""}]
# The ECO pass's database (eco.tcl)
set base [expr {[info exists ::env(ECO_BASE)] && $::env(ECO_BASE) ne "" ? $::env(ECO_BASE) : "5_2_route"}]
if {$swap_corner eq ""} {
    load_stage_corners $base
} else {
    load_stage $base $swap_corner
}
read_constraints 1
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
set block [ord::get_db_block]
if {[info exists ::env(ECO_SWAPS_BASE)] && $::env(ECO_SWAPS_BASE) ne ""} {
    apply_swaps $::env(ECO_SWAPS_BASE)
}
# The clock edits of the top's port-register step, if any (eco_common.tcl)
apply_clock_edits
# SLVT cells, barred ahead of routing, are free for the swaps here: the
# specification allows up to 32% of the cells in SLVT, and the flow uses none
# before this stage.
set_dont_use [lsearch -all -inline -not -exact $dont_use_cells *_SL]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The resizer works on a routed database only inside the global router's
# incremental mode, on guides of its own: without them every resize crashed
# in the router's database callback (addDirtyNet, from swapMaster).
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
global_route -start_incremental
if {$swap_corner eq ""} {
    foreach corner {SS FF} {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
} else {
    read_spef $::env(ECO_SPEF)
}
report_stage eco_before

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# A cell and its other flavours share their outline and pins (their LEFs
# differ only in the implant layers), so the wires can stay as they are and
# the extracted parasitics still hold. The swaps aim 5 ps above zero unless
# ECO_SETUP_MARGIN says otherwise. Buffers
# or new sizes would need new wires, and their nets' guides failed the
# resizer's incremental route (RSZ-0074).
# The resizer counts an HB delay cell and a buffer of the same footprint as
# flavours of one cell: on the lane's third route it turned three hold cells
# (HB4xp67) into BUFx4 in SLVT, new pins and less delay. Delay cells keep
# their masters.
set delay_cells {}
foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
        lappend delay_cells [get_cells [$inst getName]]
    }
}
if {[llength $delay_cells] > 0} {
    set_dont_touch $delay_cells
}
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne "" ? $::env(ECO_SETUP_MARGIN) : 5}]
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -repair_tns 100
report_stage eco_search

# Only swaps to another flavour of the same cell, in place, are listed, one
# Tcl list a line (escaped names carry backslashes). The resizer also sized
# a few cells up in the top's search (BUFx2 to BUFx3), which would need new
# wires: those are left out, and the ECO stage reports the timing of the
# swaps that it applies.
set channel [open $::env(ECO_SWAPS) w]
set swaps 0
set left_out 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        flow_fail "the swap search added $name ([[$inst getMaster] getName])"
    }
    lassign [dict get $before $name] master location
    set new [[$inst getMaster] getName]
    if {$new eq $master} {
        continue
    }
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
    regsub {_ASAP7_75t_(R|L|SL)$} $new {} new_base
    if {$location ne [$inst getLocation]} {
        flow_fail "the swap search moved $name from $location to [$inst getLocation]"
    }
    if {$base ne $new_base} {
        puts "eco_swaps: left out $name $master -> $new"
        incr left_out
        continue
    }
    puts $channel [list $name $new]
    puts "eco_swaps: $name $master -> $new"
    incr swaps
}
close $channel
if {[dict size $before] != [llength [$block getInsts]]} {
    flow_fail "the swap search removed cells"
}
puts "eco_swaps: $swaps swaps, $left_out other changes left out"
