# ECO swaps of clock drivers to SLVT, in a session of its own at one corner
# and mode, on the routed database with extracted parasitics and the swaps
# found before (ECO_SWAPS_BASE). It writes the swaps that it chose to
# ECO_SWAPS (instance and new master, one a line) and never saves its
# database. A flavour swap keeps the cell's outline, pins and wires.
#
# ECO_CLOCK_STEP slew: every clock-network input pin whose slew passes
# ECO_CLOCK_SLEW_LIMIT (ps) gets its net's driver in SLVT.
# ECO_CLOCK_STEP late: every clock net whose flip-flops all arrive more than
# ECO_CLOCK_LATE (ps) after the mean of the top's own flip-flops on clock
# ECO_CLOCK_NAME gets its driver in SLVT, if setup holds (as below).
# ECO_CLOCK_STEP setup: every endpoint under ECO_CLOCK_SETUP_MARGIN (ps) of
# setup slack, worst first, whose launching register's clock driver is not
# in SLVT: the driver is swapped, and the swap is kept only if the endpoint
# gains and the setup slack at the data pins of the driver's registers,
# whose clock comes earlier too, stays at or above the lower of its figure
# before and the margin. Hold is left to the hold step after it, which
# times every mode and corner.
# ECO_CLOCK_STEP nets: the driver of every clock net that ECO_CLOCK_NETS
# lists, one a line, in SLVT, kept as above.
# ECO_MODE names the mode, CORNER the corner, ECO_SPEF the parasitics.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set step $::env(ECO_CLOCK_STEP)
set mode $::env(ECO_MODE)
set corner $::env(CORNER)
load_mode_session $mode $corner $::env(ECO_SPEF) $::env(ECO_SWAPS_BASE)
set block [ord::get_db_block]

# The SLVT flavour of a standard cell's master, or "" if it has none or is in
# SLVT already
proc slvt_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} new]} {
        return ""
    }
    set master [[ord::get_db] findMaster $new]
    return [expr {$master eq "NULL" ? "" : $master}]
}
# The instance that drives a net, or NULL
proc net_driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc pin_slack {name} {
    set slack [get_property [get_pins $name] slack_max]
    if {$slack eq "INF" || $slack eq "inf" || $slack eq ""} {
        return 1e9
    }
    if {![string is double -strict $slack]} {
        flow_fail "unread setup slack $slack at $name"
    }
    return $slack
}
# Worst setup slack at the data pins of the registers on a clock net
proc clocked_slack {net} {
    set worst 1e9
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach other [$inst getITerms] {
            if {[$other getIoType] eq "INPUT" && $other ne $iterm && [$other getNet] ne "NULL" &&
                [[$other getNet] getSigType] ni {POWER GROUND CLOCK}} {
                set worst [expr {min($worst, [pin_slack [$inst getName]/[[$other getMTerm] getName]])}]
            }
        }
    }
    return $worst
}
# Swap a clock net's driver to its SLVT master, and keep the swap only if the
# setup slack at the data pins of the net's registers stays at or above the
# lower of its figure before and the margin, and, with an endpoint given,
# that endpoint gains at least 1 ps. A kept swap is written to the list.
# Returns the verdict and the slacks before and after: the registers' data
# pins, then the endpoint's (none without one).
proc try_swap {driver master net margin {end ""}} {
    set old [$driver getMaster]
    set before [clocked_slack $net]
    set end_before [expr {$end eq "" ? "none" : [pin_slack $end]}]
    $driver swapMaster $master
    set after [clocked_slack $net]
    set end_after [expr {$end eq "" ? "none" : [pin_slack $end]}]
    if {$after < min($before, $margin) || ($end ne "" && $end_after < $end_before + 1.0)} {
        $driver swapMaster $old
        set verdict undone
    } else {
        puts $::channel [list [$driver getName] [$master getName]]
        incr ::swaps
        set verdict kept
    }
    return [list $verdict $before $after $end_before $end_after]
}

set channel [open $::env(ECO_SWAPS) w]
set swaps 0
switch -- $step {
    slew {
        # Every input pin of the clock network (flip-flop, gate, mux, buffer
        # and SRAM clock pins), read pin by pin, since report_check_types
        # listed none of them under a clock-path limit here
        set limit [expr {double($::env(ECO_CLOCK_SLEW_LIMIT))}]
        set clock_pins {}
        foreach pin [get_pins -hierarchical *] {
            if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"
                && ![get_property $pin is_hierarchical]} {
                lappend clock_pins $pin
            }
        }
        puts "eco_clock: [llength $clock_pins] clock-network input pins"
        if {[llength $clock_pins] == 0} {
            flow_fail "no clock-network input pin"
        }
        proc clock_pins_over {pins limit} {
            set over {}
            foreach pin $pins {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || [[$iterm getInst] getMaster] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
                    continue
                }
                set name [get_full_name $pin]
                set slew [get_property $pin slew_max]
                if {![string is double -strict $slew]} {
                    flow_fail "unread slew $slew at $name"
                }
                if {$slew > $limit} {
                    lappend over [list $name $slew]
                }
            }
            return $over
        }
        set over [clock_pins_over $clock_pins $limit]
        set drivers {}
        foreach entry $over {
            lassign $entry name slew
            set driver [net_driver [[sta::sta_to_db_pin [get_pins $name]] getNet]]
            if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
                continue
            }
            if {![dict exists $drivers [$driver getName]]} {
                dict set drivers [$driver getName] [list $driver $name $slew]
            }
        }
        puts "eco_clock: [llength $over] clock pins over $limit ps at $corner, on [dict size $drivers] drivers"
        dict for {name entry} $drivers {
            lassign $entry driver pin slew
            set master [slvt_master $driver]
            if {$master eq ""} {
                puts "eco_clock: $name ([[$driver getMaster] getName]) has no other flavour, $pin at $slew ps"
                continue
            }
            puts "eco_clock: $name [[$driver getMaster] getName] -> [$master getName], $pin at $slew ps"
            if {![$driver swapMaster $master]} {
                flow_fail "swap of $name refused"
            }
            puts $channel [list $name [$master getName]]
            incr swaps
        }
        set after [clock_pins_over $clock_pins $limit]
        set worst 0
        foreach entry $after {
            set worst [expr {max($worst, [lindex $entry 1])}]
        }
        puts "eco_clock: after the swaps, [llength $after] clock pins over $limit ps, worst [format %.1f $worst] ps"
    }
    late {
        # The top's own flip-flops on the mission clock, their clock
        # arrivals and mean; a clock net whose every flip-flop arrives more
        # than ECO_CLOCK_LATE (ps) after that mean gets its driver in SLVT,
        # kept if the setup slack at those flip-flops' data pins stays at or
        # above the lower of its figure before and ECO_CLOCK_SETUP_MARGIN
        set late [expr {double($::env(ECO_CLOCK_LATE))}]
        set margin [expr {double($::env(ECO_CLOCK_SETUP_MARGIN))}]
        set clock_name $::env(ECO_CLOCK_NAME)
        proc arrivals {clock_name} {
            set found {}
            foreach pin [all_registers -edge_triggered -clock_pins] {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set names [lmap clock [get_property $pin clocks] {get_full_name $clock}]
                if {$names ne [list $clock_name]} {
                    continue
                }
                set time [get_property $pin arrival_max_rise]
                if {![string is double -strict $time]} {
                    flow_fail "unread arrival $time at [get_full_name $pin]"
                }
                dict set found [get_full_name $pin] [list $time [$iterm getNet]]
            }
            return $found
        }
        set times [arrivals $clock_name]
        if {[dict size $times] == 0} {
            flow_fail "no flip-flop on $clock_name"
        }
        set sum 0.0
        set nets {}
        dict for {name entry} $times {
            lassign $entry time net
            set sum [expr {$sum + $time}]
            dict lappend nets [$net getName] $time
        }
        set mean [expr {$sum / [dict size $times]}]
        set all [lsort -real [lmap {name entry} $times {lindex $entry 0}]]
        puts [format "eco_clock: %d flip-flops on %s at %s, arrival %.1f to %.1f ps, mean %.1f ps" \
                  [dict size $times] $clock_name $corner [lindex $all 0] [lindex $all end] $mean]
        dict for {net_name list} $nets {
            set earliest [lindex [lsort -real $list] 0]
            if {$earliest <= $mean + $late} {
                continue
            }
            set net [$block findNet $net_name]
            set driver [net_driver $net]
            if {$driver eq "NULL" || [set master [slvt_master $driver]] eq ""} {
                continue
            }
            set old [[$driver getMaster] getName]
            lassign [try_swap $driver $master $net $margin] verdict before after
            puts [format "eco_clock: %s %s -> %s, %d flip-flops from %.1f ps, their data pins %.1f to %.1f ps, %s" \
                      [$driver getName] $old [$master getName] [llength $list] $earliest \
                      $before $after $verdict]
        }
        set times [arrivals $clock_name]
        set all [lsort -real [lmap {name entry} $times {lindex $entry 0}]]
        puts [format "eco_clock: after the swaps, arrival %.1f to %.1f ps" [lindex $all 0] [lindex $all end]]
    }
    setup {
        set margin [expr {double($::env(ECO_CLOCK_SETUP_MARGIN))}]
        # The path ends are read out first, since a later search frees them
        set ends {}
        foreach end [find_timing_paths -path_delay max -group_path_count 1000 \
                         -endpoint_path_count 1 -slack_max $margin] {
            lappend ends [list [get_full_name [get_property $end startpoint]] \
                              [get_full_name [get_property $end endpoint]] [$end slack]]
        }
        puts "eco_clock: [llength $ends] endpoints under $margin ps of setup slack at $corner"
        set tried {}
        foreach entry $ends {
            lassign $entry start end slack
            # The launching register's clock pin (the path starts at its
            # output), whose net's driver is the candidate
            set start_pin [get_pins -quiet $start]
            if {[llength $start_pin] != 1} {
                continue
            }
            set net NULL
            foreach iterm [[[sta::sta_to_db_pin $start_pin] getInst] getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
            set driver [net_driver $net]
            if {$driver eq "NULL" || [dict exists $tried [$driver getName]]} {
                continue
            }
            dict set tried [$driver getName] 1
            set master [slvt_master $driver]
            if {$master eq ""} {
                continue
            }
            set old [[$driver getMaster] getName]
            lassign [try_swap $driver $master $net $margin $end] verdict clocked_before clocked_after end_before end_after
            puts [format "eco_clock: %s %s -> %s for %s from %s: %.1f to %.1f ps, its registers' data pins %.1f to %.1f ps, %s" \
                      [$driver getName] $old [$master getName] $end $start \
                      $end_before $end_after $clocked_before $clocked_after $verdict]
        }
    }
    nets {
        # The drivers of the clock nets listed in ECO_CLOCK_NETS, one a
        # line, each kept in SLVT if the setup slack at the data pins of the
        # net's registers stays at or above the lower of its figure before
        # and ECO_CLOCK_SETUP_MARGIN
        set margin [expr {double($::env(ECO_CLOCK_SETUP_MARGIN))}]
        set list [open $::env(ECO_CLOCK_NETS)]
        set names [split [string trim [read $list]] \n]
        close $list
        foreach net_name $names {
            if {$net_name eq ""} {
                continue
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                flow_fail "clock net $net_name not found"
            }
            set driver [net_driver $net]
            if {$driver eq "NULL" || [set master [slvt_master $driver]] eq ""} {
                puts "eco_clock: $net_name has no driver with an SLVT flavour"
                continue
            }
            set old [[$driver getMaster] getName]
            lassign [try_swap $driver $master $net $margin] verdict before after
            puts [format "eco_clock: %s %s -> %s for %s, its registers' data pins %.1f to %.1f ps, %s" \
                      [$driver getName] $old [$master getName] $net_name $before $after $verdict]
        }
    }
    default {
        flow_fail "unknown clock step $step"
    }
}
close $channel
puts "eco_clock: $step, $swaps swaps"
