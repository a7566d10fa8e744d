# Clock edits of the top's ECO stage, its clock pass (flow/lib/eco.tcl):
# the edits are routed and extracted before the main pass (eco.tcl) times
# and repairs everything else on them.

# Port registers: sign-off holds the clock arrival at every register that
# captures from an input or launches to an output within 5% of the period
# of the clock's mean arrival at every corner (ASAP7). On route_ninth's
# routed top, after the ECO stage of top_eco_second, the ungated registers'
# tree reached its western subtrees (the splitter, tile control and tile
# queue, whose registers meet the stream inputs) 77 to 81 ps before the
# mean at SS and its eastern end up to 68.5 ps after it at FF
# (lane_rst_n[3]_reg, behind a span buffer at the end of a 186 um branch of
# its parent net, with 290 ps of slew there). A session at each corner
# (eco_port_clock.tcl) reads the port registers' arrivals less the mean,
# by clock net; then
# - a net whose port registers come earlier than the target at some corner
#   gets a chain of delay buffers before its driver's input, the shortest
#   that brings every corner to the target without taking any of them past
#   the target on the late side;
# - a net whose port registers come later than the target at some corner
#   gets its driver in SLVT, kept only if setup at its registers holds
#   (the clock swaps' step "nets", at SS), and
# - a late net whose driver drives nothing but port registers has its
#   driver and those registers moved beside the nearest other load of its
#   input net, so that neither net keeps the long branch. (Route_ninth's
#   lane_rst_n[3]_reg, the end of scan chain 20 and so a port register,
#   read +68.5 ps at FF; with its span buffer alone moved, +53.1 ps, 11 ps
#   of it on the buffer's new 55 um wire.)
# The edits go to a list (eco_clock_edits.txt) that this pass makes in its
# database; the step "nets" times them there without parasitics on their
# new wires, and the main pass of the stage times them after their route
# and extraction, in its swap searches and its hold search in every mode and
# corner.
set port_target 44.0
set port_cell BUFx2_ASAP7_75t_R
set port_max_chain 3
# Register clock pins over this slew (ps) at pin_slew_corner are read by the
# same sessions, for the leaf-driver step below; sign-off's limit there is
# 60 ps
set pin_slew_limit 55.0
set pin_slew_corner TT
set pin_slew {}
set port_dir [file join $build_dir eco_port]
file delete -force $port_dir
file mkdir $port_dir
set jobs {}
foreach corner {SS TT FF} {
    lappend jobs [list "the port-register session at $corner" [file join $build_dir logs eco_port_$corner.log] \
                      eco_port_clock.tcl \
                      [list CORNER=$corner ECO_CLOCK_NAME=core_clk ECO_SPEF=$spef ECO_SWAPS_BASE=$swaps_file \
                           ECO_PORT_OUT=[file join $port_dir $corner.txt] ECO_PORT_CELLS=$port_cell \
                           ECO_PIN_SLEW_LIMIT=$pin_slew_limit]]
}
parallel_sessions $jobs
set port_corners {SS TT FF}
set port_low {}
set port_high {}
set port_nets {}
set port_delay {}
set port_launch {}
set port_hold {}
set port_pins {}
foreach corner $port_corners {
    set channel [open [file join $port_dir $corner.txt]]
    foreach line [split [string trim [read $channel]] \n] {
        switch -- [lindex $line 0] {
            mean {}
            port {
                lassign $line - pin net offset
                if {![dict exists $port_low $net $corner] || $offset < [dict get $port_low $net $corner]} {
                    dict set port_low $net $corner $offset
                }
                if {![dict exists $port_high $net $corner] || $offset > [dict get $port_high $net $corner]} {
                    dict set port_high $net $corner $offset
                }
                dict lappend port_pins $net $pin
            }
            net {
                lassign $line - net driver master input fanout
                dict set port_nets $net [list $driver $master $input $fanout]
            }
            launch {
                dict set port_launch [lindex $line 1] $corner [lindex $line 2]
            }
            capture_hold {
                dict set port_hold [lindex $line 1] $corner [lindex $line 2]
            }
            cell {
                dict set port_delay $corner [lindex $line 2]
            }
            slew {
                lassign $line - pin net driver value
                dict set pin_slew $corner $pin [list $net $driver $value]
            }
            default {
                flow_fail "port-register session at $corner: unread line $line"
            }
        }
    }
    close $channel
    if {![dict exists $port_delay $corner]} {
        flow_fail "port-register session at $corner: no delay of $port_cell"
    }
}

set clock_edits_file [file join $build_dir eco_clock_edits.txt]
set late_nets_file [file join $build_dir eco_clock_late_nets.txt]
set edits [open $clock_edits_file w]
set late_nets [open $late_nets_file w]
init_free_sites
set clock_moved {}
set port_added {}
set port_inserted 0
set early_chains {}
set port_report [open [file join $report_dir eco_port.txt] w]
puts $port_report "# clock net, its port registers' arrival less the mean by corner (ps, earliest and latest), action"
dict for {net entry} $port_nets {
    lassign $entry driver_name master input fanout
    set low [dict get $port_low $net]
    set high [dict get $port_high $net]
    set early 0
    set late 0
    foreach corner $port_corners {
        if {[dict get $low $corner] < -$port_target} {
            set early 1
        }
        if {[dict get $high $corner] > $port_target} {
            set late 1
        }
    }
    set ranges [lmap corner $port_corners {format "%s %.1f %.1f" $corner [dict get $low $corner] [dict get $high $corner]}]
    if {$early && $late} {
        puts "eco: port registers on $net spread past both sides of the target ($ranges): left"
        puts $port_report [list $net $ranges "left: both sides"]
        continue
    }
    set driver [$block findInst $driver_name]
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
        puts "eco: port registers on $net: driver $driver_name is no buffer: left"
        puts $port_report [list $net $ranges "left: no buffer drives it"]
        continue
    }
    if {$early} {
        # The shortest chain that brings every corner to the target
        set chosen 0
        set fits 0
        for {set count 1} {$count <= $port_max_chain} {incr count} {
            set reaches 1
            set within 1
            foreach corner $port_corners {
                set delay [expr {$count * [dict get $port_delay $corner]}]
                if {[dict get $low $corner] + $delay < -$port_target} {
                    set reaches 0
                }
                if {[dict get $high $corner] + $delay > $port_target} {
                    set within 0
                }
            }
            if {!$within} {
                break
            }
            set fits $count
            if {$reaches} {
                set chosen $count
                break
            }
        }
        if {$chosen == 0} {
            set chosen $fits
        }
        if {$chosen == 0} {
            puts "eco: port registers on $net ($ranges): no chain fits"
            puts $port_report [list $net $ranges "left: no chain fits"]
            continue
        }
        set delays [lmap corner $port_corners {format "%s %.1f" $corner [expr {$chosen * [dict get $port_delay $corner]}]}]
        set launch [expr {[dict exists $port_launch $net SS] ? [dict get $port_launch $net SS] : "none"}]
        set hold [expr {[dict exists $port_hold $net FF] ? [dict get $port_hold $net FF] : "none"}]
        dict set early_chains $net [list $chosen $driver_name $ranges $delays $launch $hold]
        dict set port_added $net $chosen
        continue
    }
    if {$late} {
        # A driver of port registers alone goes beside the nearest other
        # load of its input net; any other takes SLVT if setup holds. A
        # driver not in SLVT yet is tried in SLVT in either case.
        set ports_here [llength [lsort -unique [dict get $port_pins $net]]]
        if {![string match *_SL $master]} {
            puts $late_nets $net
            puts "eco: port registers on $net late ($ranges): $driver_name to SLVT if setup holds"
            puts $port_report [list $net $ranges "$driver_name to SLVT if setup holds"]
        }
        if {$ports_here != $fanout} {
            if {[string match *_SL $master]} {
                puts "eco: port registers on $net late ($ranges), $driver_name in SLVT and driving other loads: left"
                puts $port_report [list $net $ranges "left: SLVT driver with other loads"]
            }
            continue
        }
        set in_net [[$driver findITerm A] getNet]
        lassign [$driver getLocation] dx dy
        set nearest {}
        foreach iterm [$in_net getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getInst] eq $driver} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $x $y [[$iterm getInst] getName]]
            }
        }
        if {$nearest eq ""} {
            puts $port_report [list $net $ranges "left: no other load on the input net"]
            continue
        }
        lassign $nearest distance x y beside
        # The driver, then its registers, each in the nearest free site
        set moved {}
        set cluster [list $driver]
        foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend cluster [$iterm getInst]
            }
        }
        foreach inst $cluster {
            set place [free_place [[$inst getMaster] getWidth] $x $y]
            if {$place eq ""} {
                flow_fail "no free site for [$inst getName] beside $beside"
            }
            lassign $place at row_y orient
            take $at $row_y [expr {$at + [[$inst getMaster] getWidth]}] [expr {$row_y + $row_height}]
            puts $edits [list move [$inst getName] $at $row_y $orient]
            lappend moved [$inst getName]
            dict set clock_moved [$inst getName] 1
        }
        puts "eco: port registers on $net late ($ranges): [join $moved {, }] moved beside $beside, [format %.1f [microns $distance]] um from the driver's place"
        puts $port_report [list $net $ranges "[join $moved {, }] moved beside $beside"]
    }
}

# A chain of port_cell before a load pin, placed from the pin back along
# its net: each cell takes the pin of the one before, in the order of the
# lines
proc port_chain {load_name count} {
    set block [ord::get_db_block]
    set master_object [[ord::get_db] findMaster $::port_cell]
    lassign [[$block findITerm $load_name] getAvgXY] found x y
    for {set step 0} {$step < $count} {incr step} {
        set place [free_place [$master_object getWidth] $x $y]
        if {$place eq ""} {
            flow_fail "no free site for a clock delay buffer near $load_name"
        }
        lassign $place at row_y orient
        take $at $row_y [expr {$at + [$master_object getWidth]}] [expr {$row_y + $::row_height}]
        set name clock_port_eco_[incr ::port_inserted]
        puts $::edits [list insert $name $::port_cell $load_name $at $row_y $orient]
        set load_name $name/A
        set x [expr {$at + [$master_object getWidth] / 2}]
        set y [expr {$row_y + $::row_height / 2}]
    }
}

# The clock gate above a net's driver, up through buffers alone, and the
# clock nets under a gate that reach registers, down through buffers alone
proc gate_above_driver {driver_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $driver_name]
    for {set level 0} {$level < 4} {incr level} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {![string match BUF* $master]} {
            return ""
        }
    }
    return ""
}
proc register_nets_below {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                dict set found [$net getName] 1
            }
        }
    }
    return [dict keys $found]
}

# Chains that every register net under one clock gate takes go once before
# the gate's clock pin instead, so that the gate takes its clock as late as
# its registers: its enable then has that much more of the cycle. On
# route_twelfth's top, the port step put a BUFx2 before each of the four
# leaf drivers under each split gate of u_stream_b's spare registers, whose
# enables from u_distributor.u_fanout_b then missed setup by up to 43.6 ps
# at SS against a gate that took its clock 255 ps before those registers.
set hoisted {}
dict for {net entry} $early_chains {
    set gate [gate_above_driver [lindex $entry 1]]
    if {$gate eq "" || [dict exists $hoisted [$gate getName]]} {
        continue
    }
    set below [register_nets_below $gate]
    set count ""
    foreach other $below {
        if {![dict exists $early_chains $other]} {
            set count 0
            break
        }
        set other_count [lindex [dict get $early_chains $other] 0]
        set count [expr {$count eq "" ? $other_count : min($count, $other_count)}]
    }
    if {$count eq "" || $count == 0} {
        continue
    }
    port_chain [$gate getName]/CLK $count
    dict set hoisted [$gate getName] $count
    foreach other $below {
        set other_entry [dict get $early_chains $other]
        dict set early_chains $other [lreplace $other_entry 0 0 [expr {[lindex $other_entry 0] - $count}]]
    }
    puts "eco: $count x $port_cell before [$gate getName]/CLK for its [llength $below] register nets"
    puts $port_report [list [$gate getName] "$count x $port_cell before the gate's clock pin for [join $below {, }]"]
}
dict for {net entry} $early_chains {
    lassign $entry count driver_name ranges delays launch hold
    if {$count > 0} {
        port_chain $driver_name/A $count
    }
    puts "eco: port registers on $net early ($ranges): $count x $port_cell before $driver_name and the chain above its gate, if any ($delays in all); launch setup at SS $launch ps, capture hold at FF $hold ps"
    puts $port_report [list $net $ranges "$count x $port_cell before $driver_name" $delays "launch setup SS $launch" "capture hold FF $hold"]
}

# How many delay cells the setup session may put before the clock pin of a
# gate with port registers under it: as many as keep every one of those
# registers within the port target on the late side at every corner, with
# the chains chosen above
set gate_limits {}
dict for {net entry} $port_nets {
    set gate [gate_above_driver [lindex $entry 0]]
    if {$gate eq ""} {
        continue
    }
    set added [expr {[dict exists $port_added $net] ? [dict get $port_added $net] : 0}]
    foreach corner $port_corners {
        set delay [dict get $port_delay $corner]
        set high [expr {[dict get $port_high $net $corner] + $added * $delay}]
        set cells [expr {max(0, int(floor(($port_target - $high) / $delay)))}]
        set name [$gate getName]
        if {![dict exists $gate_limits $name] || $cells < [dict get $gate_limits $name]} {
            dict set gate_limits $name $cells
        }
    }
}
set gate_limits_file [file join $build_dir eco_clock_gate_limits.txt]
set channel [open $gate_limits_file w]
dict for {name cells} $gate_limits {
    puts $channel [list $name $cells]
}
close $channel
# Every port register that the sessions read, one instance a line
set port_registers_file [file join $build_dir eco_clock_port_registers.txt]
set channel [open $port_registers_file w]
foreach pin [lsort -unique [concat {*}[dict values $port_pins]]] {
    puts $channel [regsub {/[^/]+$} $pin {}]
}
close $channel

# Leaf drivers beside their registers: a clock net with register clock pins
# over pin_slew_limit at pin_slew_corner whose driver, a buffer, stands away
# from those registers has the driver moved to the free site nearest the
# middle of its loads, so that the long wire is the driver's input, which
# has one load, and no longer the net that fans out to the registers. On
# route_thirteenth's top the leaf under u_distributor.u_fanout_b's gate
# u_icg_split4 drove seven registers of g_tap[0] from 65 um away, and sign-off
# read 82.7 ps at TT at their clock pins. Nets of port registers keep their
# drivers, whose arrivals the port step above has set.
set leaf_nets {}
if {[dict exists $pin_slew $pin_slew_corner]} {
    dict for {pin entry} [dict get $pin_slew $pin_slew_corner] {
        lassign $entry net driver_name value
        if {![dict exists $leaf_nets $net] || $value > [lindex [dict get $leaf_nets $net] 1]} {
            dict set leaf_nets $net [list $driver_name $value $pin]
        }
    }
}
set leaf_moves 0
dict for {net_name entry} $leaf_nets {
    lassign $entry driver_name value pin
    set what [format "%s (%.1f ps at %s at %s)" $net_name $value $pin_slew_corner $pin]
    set driver [$block findInst $driver_name]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        puts "eco: leaf $what: driver $driver_name is no buffer: left"
        continue
    }
    if {[dict exists $port_pins $net_name] || [dict exists $clock_moved $driver_name]} {
        puts "eco: leaf $what: a net of port registers, or its driver moved already: left"
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [[$block findNet $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            flow_fail "leaf $net_name: pin [[$iterm getInst] getName] has no place"
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
    }
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    set cx [expr {round($sum_x / $loads)}]
    set cy [expr {round($sum_y / $loads)}]
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance < 10 * [[ord::get_db_tech] getDbUnitsPerMicron]} {
        puts [format "eco: leaf %s: driver %s stands %.1f um from the middle of its %d loads: left" \
                  $what $driver_name [microns $distance] $loads]
        continue
    }
    set place [free_place [[$driver getMaster] getWidth] $cx $cy]
    if {$place eq ""} {
        puts "eco: leaf $what: no free site near the middle of its loads: left"
        continue
    }
    lassign $place at row_y orient
    take $at $row_y [expr {$at + [[$driver getMaster] getWidth]}] [expr {$row_y + $row_height}]
    puts $edits [list move $driver_name $at $row_y $orient]
    dict set clock_moved $driver_name 1
    incr leaf_moves
    puts [format "eco: leaf %s: driver %s moved %.1f um, to the middle of its %d loads" \
              $what $driver_name [microns $distance] $loads]
    puts $port_report [list $net_name "leaf driver $driver_name moved [format %.1f [microns $distance]] um to its loads" \
                           [format "%.1f ps at %s" $value $pin_slew_corner]]
}
puts "eco: $leaf_moves leaf drivers moved to their registers for clock-pin slew"

close $edits
close $late_nets
close $port_report
set ::env(ECO_CLOCK_EDITS) $clock_edits_file
set applied [apply_clock_edits]
puts "eco: [llength $applied] clock edits for the port registers"

# Setup edits, found in a session at SS in mission mode against the
# sign-off SDC (eco_setup_edits.tcl) on the port-register edits, before any
# swap. On route_twelfth's top, after the whole ECO stage, two kinds of path
# still missed at sign-off where threshold-voltage swaps had no more to
# give: the enables of split clock gates in u_stream_b and the
# distributor's taps from u_distributor.u_fanout_b's stage registers
# (-43.6 ps), whose worst launching register took its clock two buffer
# levels below its own gate's output, 4 um away; and the lanes' scan
# outputs to the top's scan_out ports in mission mode (-19.1 ps), over
# chains of BUFx2 to BUFx5 across the die. A larger drive takes the
# threshold voltage that the trial swaps gave its cell. The edits are made
# here and the
# main pass times them on their extracted wires, in its swap and hold
# searches; the clock swaps for late port registers below, which time the
# port-register edits alone, don't see them.
# The edits are chosen on the timing that the main pass's swaps will give:
# a trial swap search of the same kind as its search in func at SS
# (eco_swaps.tcl, 12 ps of margin) comes first, and its list serves only
# the setup session. Without it, on route_twelfth's routed top before any
# swap, the enables read -152.9 ps at SS, and the session moved the clock
# pin of another register and sized cells in the threshold voltage that
# the swaps then change.
set trial_swaps_file [file join $build_dir eco_clock_trial_swaps.txt]
file delete $trial_swaps_file
set log [file join $build_dir logs eco_clock_trial_swaps.log]
if {[catch {exec env SDC_FILE=[file join $flow_dir .. constraints $level func.sdc] ECO_SWAP_CORNER=SS \
        ECO_SETUP_MARGIN=12 ECO_SPEF=$spef ECO_SWAPS_BASE=$swaps_file ECO_SWAPS=$trial_swaps_file \
        ECO_CLOCK_EDITS=$clock_edits_file openroad -exit -no_init -threads $::env(THREADS) \
        [file join $flow_dir lib eco_swaps.tcl] > $log 2>@1} message]} {
    flow_fail "trial swap search: $message (log in $log)"
}
if {![file readable $trial_swaps_file]} {
    flow_fail "the trial swap search wrote no list (log in $log)"
}
# Hold room under every clock gate at FF in each mode (eco_gate_hold.tcl),
# where the delay cells cost most hold, as cells of port_cell that leave
# gate_hold_margin ps of hold at every register under the gate and at its
# enable. On route_twelfth's routed top, the registers under the split gates
# of g_tap[3] and u_stream_b had 18.4 to 21.4 ps of hold at FF in mission
# and capture modes, so one BUFx2 (16.2 ps there) fits and two would have
# left hold to repair at some 30 registers a gate.
set gate_hold_margin 3.0
set gate_hold_dir [file join $build_dir eco_gate_hold]
file delete -force $gate_hold_dir
file mkdir $gate_hold_dir
set jobs {}
foreach mode {func shift capture} {
    lappend jobs [list "the gate hold session in $mode at FF" [file join $build_dir logs eco_gate_hold_$mode.log] \
                      eco_gate_hold.tcl \
                      [list ECO_MODE=$mode CORNER=FF ECO_SPEF=$spef ECO_SWAPS_BASE=$trial_swaps_file \
                           ECO_CLOCK_EDITS=$clock_edits_file ECO_GATE_HOLD_OUT=[file join $gate_hold_dir $mode.txt]]]
}
parallel_sessions $jobs
set gate_hold {}
foreach mode {func shift capture} {
    set channel [open [file join $gate_hold_dir $mode.txt]]
    foreach line [split [string trim [read $channel]] \n] {
        if {[llength $line] != 3 || [lindex $line 0] ne "gate"} {
            flow_fail "gate hold session in $mode: unread line $line"
        }
        lassign $line - name value
        if {![dict exists $gate_hold $name] || $value < [dict get $gate_hold $name]} {
            dict set gate_hold $name $value
        }
    }
    close $channel
}
set gate_hold_file [file join $build_dir eco_clock_gate_hold.txt]
set channel [open $gate_hold_file w]
set hold_delay [dict get $port_delay FF]
dict for {name value} $gate_hold {
    puts $channel [list $name [expr {max(0, int(floor(($value - $gate_hold_margin) / $hold_delay)))}]]
}
close $channel

set setup_edits_file [file join $build_dir eco_clock_setup_edits.txt]
file delete $setup_edits_file
set log [file join $build_dir logs eco_setup_edits.log]
if {[catch {exec env CORNER=SS ECO_SPEF=$spef ECO_SWAPS_BASE=$trial_swaps_file ECO_CLOCK_EDITS=$clock_edits_file \
        ECO_SETUP_EDITS=$setup_edits_file ECO_SETUP_EDIT_MARGIN=10 ECO_LAUNCH_REACH=20 ECO_LAUNCH_MAX=4 \
        ECO_SIZE_MAX=40 ECO_OUTPUT_EDIT_MARGIN=30 ECO_GATE_DELAY_CELL=$port_cell ECO_GATE_DELAY_MAX=3 \
        ECO_GATE_LIMITS=$gate_limits_file ECO_GATE_CLOCK=core_clk \
        ECO_PORT_REGISTERS=$port_registers_file ECO_GATE_HOLD=$gate_hold_file openroad -exit -no_init -threads $::env(THREADS) \
        [file join $flow_dir lib eco_setup_edits.tcl] > $log 2>@1} message]} {
    flow_fail "setup edit session: $message (log in $log)"
}
if {![file readable $setup_edits_file]} {
    flow_fail "the setup edit session wrote no list (log in $log)"
}
set channel [open $setup_edits_file]
set setup_lines [split [string trim [read $channel]] \n]
close $channel
set setup_slack ""
set gate_chains {}
set setup_moves 0
set setup_sizes 0
foreach line $setup_lines {
    switch -- [lindex $line 0] {
        connect {
            if {[llength $line] != 3} {
                flow_fail "setup edit session: unread line $line"
            }
            lassign $line - pin_name net_name
            set pin [$block findITerm $pin_name]
            set net [$block findNet $net_name]
            if {$pin eq "NULL" || $net eq "NULL" || [$pin getNet] eq "NULL"} {
                flow_fail "setup edit $line names no connected pin or no net"
            }
            set old_net [$pin getNet]
            $pin disconnect
            $pin connect $net
            # The ECO stage routes again the nets of every instance that it
            # finds changed against its list from before the edits (eco.tcl).
            # A pin moved to another net changes no instance, so a buffer on
            # each of the two nets leaves that list: the old net's driver
            # and a buffer that the new net drives, whose nets are then
            # routed again with the register's new clock wire.
            set driver [$old_net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                flow_fail "setup edit $line: the old clock net has no buffer driving it"
            }
            dict unset before [[$driver getInst] getName]
            set load ""
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set load [$iterm getInst]
                    break
                }
            }
            if {$load eq ""} {
                flow_fail "setup edit $line: the new clock net drives no buffer"
            }
            dict unset before [$load getName]
            incr setup_moves
            puts "eco: setup edit: $pin_name from [$old_net getName] onto $net_name"
        }
        resize {
            if {[llength $line] != 3} {
                flow_fail "setup edit session: unread line $line"
            }
            lassign $line - name master_name
            set inst [$block findInst $name]
            set master_object [[ord::get_db] findMaster $master_name]
            if {$inst eq "NULL" || $master_object eq "NULL"} {
                flow_fail "setup edit $line names no instance or master"
            }
            # The larger cell goes to the nearest free place, and its nets
            # are routed again (eco.tcl)
            set box [$inst getBBox]
            set place [free_place [$master_object getWidth] [expr {([$box xMin] + [$box xMax]) / 2}] \
                           [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$place eq ""} {
                puts "eco: setup edit: no free site for $name in $master_name: left"
                continue
            }
            lassign $place at row_y orient
            take $at $row_y [expr {$at + [$master_object getWidth]}] [expr {$row_y + $row_height}]
            set old_master [[$inst getMaster] getName]
            if {![$inst swapMaster $master_object]} {
                flow_fail "setup edit $line: $name can't take $master_name"
            }
            $inst setOrient $orient
            $inst setLocation $at $row_y
            $inst setPlacementStatus PLACED
            incr setup_sizes
            puts "eco: setup edit: $name from $old_master to $master_name at ($at, $row_y)"
        }
        chain {
            if {[llength $line] != 3} {
                flow_fail "setup edit session: unread line $line"
            }
            lappend gate_chains [lrange $line 1 2]
        }
        slack {
            set setup_slack [lrange $line 1 2]
        }
        default {
            flow_fail "setup edit session: unread line $line"
        }
    }
}
if {$setup_slack eq ""} {
    flow_fail "setup edit session: no slack line (log in $log)"
}
# Delay cells before the clock pins of gates whose enables miss, in an edit
# list of their own, applied here and then added to the pass's list, which
# the sessions below start from
if {[llength $gate_chains] > 0} {
    set gate_edits_file [file join $build_dir eco_clock_gate_edits.txt]
    set edits [open $gate_edits_file w]
    foreach entry $gate_chains {
        lassign $entry pin_name count
        if {[$block findITerm $pin_name] eq "NULL"} {
            flow_fail "setup edit chain $entry names no pin"
        }
        port_chain $pin_name $count
        puts "eco: setup edit: $count x $port_cell before $pin_name"
    }
    close $edits
    set ::env(ECO_CLOCK_EDITS) $gate_edits_file
    set gate_applied [apply_clock_edits]
    set ::env(ECO_CLOCK_EDITS) $clock_edits_file
    set channel [open $clock_edits_file a]
    foreach line $gate_applied {
        puts $channel $line
    }
    close $channel
}
puts "eco: $setup_moves clock pins, $setup_sizes larger drives and [llength $gate_chains] delayed gates for setup; worst slack at SS in that session [lindex $setup_slack 0] ps before and [lindex $setup_slack 1] ps after"

# The late nets' drivers to SLVT, kept where setup at their registers holds
set added [swap_session "the clock swaps for late port registers" eco_clock_swaps.tcl \
               [list ECO_CLOCK_STEP=nets ECO_MODE=func CORNER=SS ECO_CLOCK_NETS=$late_nets_file \
                    ECO_CLOCK_SETUP_MARGIN=5] \
               [file join $build_dir eco_swaps_clock_nets.txt] [file join $build_dir logs eco_swaps_clock_nets.log]]
puts "eco: $added clock drivers to SLVT for late port registers"
