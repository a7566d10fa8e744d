# Top clock trees: core_clk to the top's flops and the four lane pins,
# reg_clk, and test_clk to the frame counter and the five group gates

# Clock wire RC fitted to the extraction of top_route_first (runs/rc_fit.rst).
# With M5's own values the tree's estimate put the core_clk flops' mean 79 ps
# early, since the trunks detour to 1.5 to 2.2 times their Steiner length.
set_wire_rc -clock -resistance 3.39E-02 -capacitance 1.95E-01
set block [ord::get_db_block]

proc cell_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        flow_fail "clock cell $name not found"
    }
    return $inst
}

proc move_cell {name x y} {
    set inst [cell_of $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

proc pin_centre {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [$bterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Clock cells
# Each lane's mux and its group gate sit in the band under the lane's clk pin,
# and group 0's gate beside the core and reg muxes at the core_clk pin. test_clk
# then reaches the five gates as sinks of one balanced tree, and every gate
# drives only a short net to its mux.
set clock_cells u_test_clkgen
for {set index 0} {$index < 4} {incr index} {
    set lane [cell_of u_lane$index]
    set pin [$lane findITerm clk]
    set box [$pin getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {[microns [$box yMin]] - $macro_halo - 2.0}]
    move_cell $clock_cells.u_clk_mux_lane$index.u_mux $x $y
    move_cell $clock_cells.u_group_gate[expr {$index + 1}].u_icg [expr {$x + 1.5}] $y
}
# Group 0's gate stands between its core and reg muxes, so that both take
# the test clock at the same time
lassign [pin_centre core_clk] x y
move_cell $clock_cells.u_group_gate0.u_icg $x [expr {$y + 3.0}]
move_cell $clock_cells.u_clk_mux_core.u_mux [expr {$x - 1.5}] [expr {$y + 3.0}]
move_cell $clock_cells.u_clk_mux_reg.u_mux [expr {$x + 1.5}] [expr {$y + 3.0}]
detailed_placement

# In top_route_first the clock stage moved the core mux 37 um and the reg mux
# 264 um away from group 0's gate, and the long test-clock wire to the reg mux
# put group 0's reg_clk flops about 360 ps after its core_clk flops in test
# mode. The clock muxes and gates stay fixed while the trees are built and
# balanced. Held through the repairs, they stopped the buffering of the gates'
# enables (RSZ-3006 at global route), so they are released after the balance
# and the global-route stage puts any moved mux back beside its gate.
set fixed_clock_cells {}
foreach inst [$block getInsts] {
    if {[string match $clock_cells.* [$inst getName]] &&
        [regexp {^(AO22|ICG)} [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
        lappend fixed_clock_cells [$inst getName]
    }
}
puts "clock: [llength $fixed_clock_cells] clock muxes and gates fixed"

# Left on the clock, the skip SRAMs would get a macro tree of their own
set sram_clocks [take_off_clock $macro_masters clk]

# In top_first a gate's clock arrived about 290 ps before its flops' behind
# gates of 260 flops spread over up to 190 um, and enables from the tile
# control and the distributor missed by 20 to 316 ps. Gates are split by
# place to at most clock_gate_max_loads flops each.
split_clock_gates $clock_gate_max_loads {u_test_clkgen.*}
global_connect
detailed_placement

clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -sink_clustering_enable \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -dont_use_dummy_load \
    -repair_clock_nets

join_nearest_leaf $sram_clocks

# Group alignment
source [file join $flow_dir lib clock_balance.tcl]
# Every group's flops must arrive the same time after its mux, so that the
# lanes meet the top's flops in mission mode and every group keeps its slot
# in test. Each lane counts the insertion delay of its own view.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc lane_insertion {} {
    set channel [open [dict get [lindex $::hardened_blocks 1] SS]]
    set text [read $channel]
    close $channel
    if {![regexp {pin\("clk"\).*?max_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
        flow_fail "the lane view has no clock tree path on clk"
    }
    return [expr {$value * 1e-12}]
}
set insertion [lane_insertion]
puts [format "clock: lane insertion delay %.1f ps" [expr {$insertion * 1e12}]]

proc lane_latencies {} {
    set latencies {}
    for {set index 0} {$index < 4} {incr index} {
        set pin [[cell_of u_lane$index] findITerm clk]
        dict set latencies lane$index [list \
            [expr {[pin_arrival [get_pins u_lane$index/clk]] + $::insertion \
                - [pin_arrival [get_pins u_test_clkgen.u_clk_mux_lane$index.u_mux/Y]]}] $pin]
    }
    return $latencies
}

balance_clock_groups {core_clk reg_clk} 1 12e-12 \
    {core_clk u_test_clkgen.u_clk_mux_core.u_mux/Y reg_clk u_test_clkgen.u_clk_mux_reg.u_mux/Y} \
    lane_latencies

foreach name $fixed_clock_cells {
    [$block findInst $name] setPlacementStatus PLACED
}
