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

# Buffers of up to BUFx12f. On route_tenth, BUFx12f and BUFx16f leaves over
# clusters of ten took the top's leaf inputs to 374.5 ps at SS and its
# register clock pins to 89.8 ps at TT; route_ninth's tree, with these
# buffers, read 61.1 ps at TT. A buffer every clock_buffer_distance um of
# tree wire, where that is over 0 (setup.tcl).
set buffer_distance {}
if {$clock_buffer_distance > 0} {
    set buffer_distance [list -distance_between_buffers $clock_buffer_distance]
}
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -sink_clustering_enable \
    {*}$buffer_distance \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -dont_use_dummy_load \
    -repair_clock_nets

source [file join $flow_dir lib clock_balance.tcl]

# Trunk to the clock muxes
# The tree builder balances the core_clk trunk to the five muxes against the
# core mux's register tree, so it delayed the lane muxes by about 250 ps,
# and the group balance below, which counts each lane from its own mux, then
# put the lanes 150 to 240 ps after the top's flops (global route on
# route_fifth's views). The trunk's delay buffers come out, and the mux
# inputs are balanced among themselves instead.
proc remove_trunk_delay {net} {
    set removed 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            continue
        }
        set out [[$inst findITerm Y] getNet]
        if {[string match delaybuf_* [$inst getName]]} {
            foreach load [$out getITerms] {
                if {[$load isInputSignal]} {
                    $load disconnect
                    $load connect $net
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
            incr removed
            incr removed [remove_trunk_delay $net]
            break
        }
        incr removed [remove_trunk_delay $out]
    }
    return $removed
}
set trunk [[$block findBTerm core_clk] getNet]
puts "clock: [remove_trunk_delay $trunk] delay buffers taken off the core_clk trunk"

# SRAM clocks
# Joined to a register leaf, a skip SRAM's clock pin (25 fF) slowed its leaf
# to 267 ps of slew and put the leaf's flops 87 ps late, which broke hold at
# the SRAM and between those flops. Each SRAM pin gets a leaf buffer of its
# own beside it, on the net above the nearest leaf.
join_nearest_leaf $sram_clocks
foreach {iterm original} $sram_clocks {
    set leaf [$iterm getNet]
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    lassign [$iterm getAvgXY] found x y
    set macro [$iterm getInst]
    set box [$macro getBBox]
    set offset [dbu [expr {$macro_halo + 2.0}]]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $offset}]
    } else {
        set x [expr {[$box xMax] + $offset}]
    }
    set buffer [insert_clock_buffer [list $iterm] [[$leaf_buffer getMaster] getName] \
        clkbuf_sram_[incr ::clock_balance_buffers] $x $y]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    puts "clock: [$macro getName]/clk on its own leaf [$buffer getName]"
}

# Leaf spans
# The router takes a leaf net on the signal layers, and in the band that
# means M2 and M3 around the buses. Leaves that the tree builder left 40 to
# 115 um across were routed 1.5 to 2 times that long there, up to 132.6 ps
# of slew at TT against 60 (signoff_top_third). Any leaf wider than the
# cluster diameter is split by place, and each part gets a copy of the leaf
# buffer at its centre, fed from the same net.
proc split_by_span {loads span} {
    if {[llength $loads] < 2} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lassign $load iterm x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$width + $height <= $span} {
        return [list $loads]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $span] \
                [split_by_span [lrange $sorted $half end] $span]]
}

set leaf_nets {}
foreach net [$block getNets] {
    if {[is_leaf_clock_net $net]} {
        lappend leaf_nets $net
    }
}
set split_leaves 0
set leaf_copies 0
foreach net $leaf_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set loads {}
            break
        }
    }
    set parts [split_by_span $loads [dbu $clock_cluster_diameter]]
    if {[llength $parts] < 2} {
        continue
    }
    set leaf_buffer [$driver getInst]
    $leaf_buffer setLocation {*}[centre_of [lindex $parts 0]]
    foreach part [lrange $parts 1 end] {
        set iterms {}
        foreach load $part {
            lappend iterms [lindex $load 0]
        }
        set copy [insert_clock_buffer $iterms [[$leaf_buffer getMaster] getName] \
            clkbuf_span_[incr ::clock_balance_buffers] {*}[centre_of $part]]
        [$copy findITerm A] disconnect
        [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
        incr leaf_copies
    }
    incr split_leaves
}
puts "clock: $split_leaves leaves wider than $clock_cluster_diameter um split, $leaf_copies leaf buffers added"

# Branch level
# The leaf spans hang their copies on the net above the leaves, so that on
# route_tenth's tree each net of the third level drove 21 to 28 leaf and
# span buffers over up to 170 x 47 um, and read up to 374.5 ps of slew at
# SS at their inputs (the flow SDC allows 60). Every such net gets a level
# of branch buffers: its loads are split by place until each part has at
# most clock_branch_loads of them within clock_branch_span um (width plus
# height), and each part gets a buffer at its middle. All loads of the net
# take the new level, so none of them changes depth against the others.
# Only where clock_branch_loads is over 0 (setup.tcl).
proc branch_parts {loads limit span} {
    if {[llength $loads] < 2} {
        return [list $loads]
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $loads] <= $limit && $width + $height <= $span} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [branch_parts [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                [branch_parts [lrange $sorted $half end] $limit $span]]
}
set branch_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [is_leaf_clock_net $net]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set loads {}
    set repeaters 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set repeaters 0
            break
        }
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
    if {$repeaters && [llength $loads] > 1} {
        lappend branch_nets $net $loads
    }
}
set branched 0
set branch_buffers 0
if {$clock_branch_loads <= 0} {
    set branch_nets {}
}
foreach {net loads} $branch_nets {
    set parts [branch_parts $loads $clock_branch_loads [dbu $clock_branch_span]]
    if {[llength $parts] < 2} {
        continue
    }
    foreach part $parts {
        insert_clock_buffer [lmap load $part {lindex $load 0}] $clock_branch_buffer \
            clkbuf_branch_[incr ::clock_balance_buffers] {*}[centre_of $part]
        incr branch_buffers
    }
    incr branched
}
puts "clock: $branched nets above the leaves branched, $branch_buffers branch buffers added"

# Clock-net slew on the placement estimate at SS, reported: the nets with a
# load pin over clock_slew_target. Copies of a net's driver beside it, in
# rounds until none was over, piled the loads onto the nets above and took
# the worst from 371 ps to 704 ps in a trial on route_tenth's placed top
# (route_eleventh's record); the branch level above took it to 265 ps.
proc clock_nets_over {target} {
    set worst {}
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"
            || [get_property $pin is_hierarchical]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew <= $target} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set name [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? [get_full_name $pin] : [[$iterm getNet] getName]}]
        if {![dict exists $worst $name] || $slew > [dict get $worst $name]} {
            dict set worst $name $slew
        }
    }
    set list {}
    dict for {name slew} $worst {
        lappend list [list $name $slew]
    }
    return [lsort -real -decreasing -index 1 $list]
}
proc report_clock_slew {tag} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set over [clock_nets_over $::clock_slew_target]
    puts "clock: [llength $over] clock nets over $::clock_slew_target ps at SS ($tag)"
    foreach entry [lrange $over 0 9] {
        puts [format "clock:   %s %.1f ps" {*}$entry]
    }
}
report_clock_slew "before the balance"

# Group alignment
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

# Mux inputs first: core_clk must reach the five muxes together
proc mux_inputs {} {
    set inputs {}
    foreach mux {u_clk_mux_core u_clk_mux_lane0 u_clk_mux_lane1 u_clk_mux_lane2 u_clk_mux_lane3} {
        set name u_test_clkgen.$mux.u_mux
        dict set inputs $mux [list [pin_arrival [get_pins $name/A1]] [[cell_of $name] findITerm A1]]
    }
    return $inputs
}
balance_clock_groups {} 1 12e-12 {} mux_inputs

balance_clock_groups {core_clk reg_clk} 0 12e-12 \
    {core_clk u_test_clkgen.u_clk_mux_core.u_mux/Y reg_clk u_test_clkgen.u_clk_mux_reg.u_mux/Y} \
    lane_latencies

report_clock_slew "after the balance"

foreach name $fixed_clock_cells {
    [$block findInst $name] setPlacementStatus PLACED
}

# Branch of scan_en to test_clkgen
# test_clkgen samples scan_en on the falling test_clk edge 0.5 ns after the
# tester changes it, which capture mode times with 300 ps of uncertainty.
# Through the tree built for the scan flops it took 352 ps at SS
# (top_route_first). The flow can't time that path, because test_mode is 0
# in its constraints, so the cells that bring scan_en to the frame and gate
# enable registers get a buffer of their own on the tree's root.
# The tree is followed through buffers only. Followed through inverters too,
# it gave an inverted load the true scan_en, and the top's second route then
# lost three result packets in the gate-level capture test.
proc scan_en_tree {} {
    set root [[[ord::get_db_block] findBTerm scan_en] getNet]
    set nets [dict create [$root getName] $root]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && ![dict exists $nets [$out getName]]} {
                dict set nets [$out getName] $out
                lappend queue $out
            }
        }
    }
    return $nets
}

proc scan_en_loads {iterm tree depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    if {[dict exists $tree [$net getName]]} {
        return [list $iterm]
    }
    set driver [$net getFirstOutput]
    if {$depth == 0 || $driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
        return {}
    }
    set loads {}
    foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} {
            lappend loads {*}[scan_en_loads $input $tree [expr {$depth - 1}]]
        }
    }
    return $loads
}

set scan_en_nets [scan_en_tree]
set branch_loads {}
foreach inst [$block getInsts] {
    if {[regexp {^u_test_clkgen\.(frame_shift_reg|u_group_gate[0-9]\.enable_reg)$} [$inst getName]]} {
        lappend branch_loads {*}[scan_en_loads [$inst findITerm D] $scan_en_nets 4]
    }
}
set branch_loads [lsort -unique $branch_loads]
if {[llength $branch_loads] == 0} {
    flow_fail "no scan_en load found before test_clkgen's frame and gate enable registers"
}
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
if {![string match BUF* [[$port_buffer getMaster] getName]]} {
    flow_fail "scan_en has no port buffer"
}
set placed_loads {}
foreach iterm $branch_loads {
    lassign [$iterm getAvgXY] found x y
    lappend placed_loads [list $iterm $x $y]
}
set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_en_clkgen_buffer]
$branch setLocation {*}[centre_of $placed_loads]
$branch setPlacementStatus PLACED
set branch_net [odb::dbNet_create $block scan_en_clkgen]
foreach iterm $branch_loads {
    $iterm disconnect
    $iterm connect $branch_net
}
[$branch findITerm A] connect [[$port_buffer findITerm Y] getNet]
[$branch findITerm Y] connect $branch_net
puts "clock: scan_en branch to test_clkgen for [llength $branch_loads] loads"
