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
set port_dir [file join $build_dir eco_port]
file delete -force $port_dir
file mkdir $port_dir
set jobs {}
foreach corner {SS TT FF} {
    lappend jobs [list "the port-register session at $corner" [file join $build_dir logs eco_port_$corner.log] \
                      eco_port_clock.tcl \
                      [list CORNER=$corner ECO_CLOCK_NAME=core_clk ECO_SPEF=$spef ECO_SWAPS_BASE=$swaps_file \
                           ECO_PORT_OUT=[file join $port_dir $corner.txt] ECO_PORT_CELLS=$port_cell]]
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
set port_inserted 0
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
        # Placed from the driver's input back along its net: each cell
        # takes the pin of the one before, in the order of the lines
        set master_object [[ord::get_db] findMaster $port_cell]
        set load_name ${driver_name}/A
        lassign [[$driver findITerm A] getAvgXY] found x y
        for {set step 0} {$step < $chosen} {incr step} {
            set place [free_place [$master_object getWidth] $x $y]
            if {$place eq ""} {
                flow_fail "no free site for a clock delay buffer near $driver_name"
            }
            lassign $place at row_y orient
            take $at $row_y [expr {$at + [$master_object getWidth]}] [expr {$row_y + $row_height}]
            set name clock_port_eco_[incr port_inserted]
            puts $edits [list insert $name $port_cell $load_name $at $row_y $orient]
            set load_name $name/A
            set x [expr {$at + [$master_object getWidth] / 2}]
            set y [expr {$row_y + $row_height / 2}]
        }
        set delays [lmap corner $port_corners {format "%s %.1f" $corner [expr {$chosen * [dict get $port_delay $corner]}]}]
        set launch [expr {[dict exists $port_launch $net SS] ? [dict get $port_launch $net SS] : "none"}]
        set hold [expr {[dict exists $port_hold $net FF] ? [dict get $port_hold $net FF] : "none"}]
        puts "eco: port registers on $net early ($ranges): $chosen x $port_cell before $driver_name ($delays); launch setup at SS $launch ps, capture hold at FF $hold ps"
        puts $port_report [list $net $ranges "$chosen x $port_cell before $driver_name" $delays "launch setup SS $launch" "capture hold FF $hold"]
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
        }
        puts "eco: port registers on $net late ($ranges): [join $moved {, }] moved beside $beside, [format %.1f [microns $distance]] um from the driver's place"
        puts $port_report [list $net $ranges "[join $moved {, }] moved beside $beside"]
    }
}
close $edits
close $late_nets
close $port_report
set ::env(ECO_CLOCK_EDITS) $clock_edits_file
set applied [apply_clock_edits]
puts "eco: [llength $applied] clock edits for the port registers"

# The late nets' drivers to SLVT, kept where setup at their registers holds
set added [swap_session "the clock swaps for late port registers" eco_clock_swaps.tcl \
               [list ECO_CLOCK_STEP=nets ECO_MODE=func CORNER=SS ECO_CLOCK_NETS=$late_nets_file \
                    ECO_CLOCK_SETUP_MARGIN=5] \
               [file join $build_dir eco_swaps_clock_nets.txt] [file join $build_dir logs eco_swaps_clock_nets.log]]
puts "eco: $added clock drivers to SLVT for late port registers"
