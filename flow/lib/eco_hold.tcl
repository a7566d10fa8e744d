# ECO hold search, in a session of its own for one mode and one corner: the
# routed database with its threshold-voltage swaps and extracted parasitics,
# timed with the mode's sign-off constraints at one corner alone (with
# several corners loaded, a generated clock took the slow corner's latency
# against the fast corner's data and capture hold read -256.0 ps where the
# fast corner alone read -36.7 ps, runs/top_hold_trials.rst). It never saves
# its database.
# Without ECO_HOLD_PINS it writes every endpoint whose hold slack is under
# ECO_HOLD_TARGET (ps) and the delays of the delay cells that the ECO stage
# may insert, measured on their instances here. With ECO_HOLD_PINS, a file
# of pin names, it writes the setup slack at each of those pins instead.
# ECO_HOLD_CELLS names the delay cells, ECO_MODE the mode, CORNER the corner, ECO_SPEF the parasitics,
# ECO_SWAPS the swaps and ECO_HOLD_OUT the file written.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set mode $::env(ECO_MODE)
set corner $::env(CORNER)
set target [expr {double($::env(ECO_HOLD_TARGET))}]
# With the swaps that the ECO stage applies first
load_mode_session $mode $corner $::env(ECO_SPEF) $::env(ECO_SWAPS)

set channel [open $::env(ECO_HOLD_OUT) w]
puts $channel [list mode $mode corner $corner target $target]

if {[info exists ::env(ECO_HOLD_PINS)] && $::env(ECO_HOLD_PINS) ne ""} {
    # Setup slack at the listed pins; a pin that no setup path reaches
    # writes none
    set list [open $::env(ECO_HOLD_PINS)]
    set names [split [string trim [read $list]] \n]
    close $list
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            flow_fail "pin $name not found"
        }
        set setup [get_property $pin slack_max]
        if {$setup eq "INF" || $setup eq "inf"} {
            set setup none
        } elseif {$setup eq "" || ![string is double $setup]} {
            flow_fail "no setup slack read at $name ($setup)"
        } else {
            set setup [format %.2f $setup]
        }
        puts $channel [list setup $name $setup]
    }
    close $channel
    puts "eco_hold: $mode $corner, setup slack at [llength $names] pins"
    exit 0
}

# Endpoints under the target, one path each. The path ends are read out
# before anything else, since a later search frees them.
set found {}
foreach end [find_timing_paths -path_delay min -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max $target] {
    lappend found [list [get_full_name [[$end vertex] pin]] [expr {[$end slack] * 1e12}]]
}
foreach entry $found {
    lassign $entry name hold
    puts $channel [list hold $name [format %.2f $hold]]
}
set count [llength $found]

# Slew: with ECO_SLEW_LIMIT (ps), every pin of a standard cell whose slew
# passes it (the level sets it under the kit's limit), at SS alone
set slews 0
if {[info exists ::env(ECO_SLEW_LIMIT)] && $::env(ECO_SLEW_LIMIT) ne "" && $corner eq "SS"} {
    set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    foreach line [split $text \n] {
        if {![string match "*VIOLATED*" $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)$} [string trim $line] -> name limit slew slack]} {
            flow_fail "unread slew line: $line"
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            # An output port
            continue
        }
        # Only input pins of standard cells, at the limit set here (a clock
        # pin has the clock-path limit of the SDC); a driver's own pin is
        # listed too, and a buffer there would fight it
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || abs($limit - $::env(ECO_SLEW_LIMIT)) > 0.01 ||
            ![$iterm isInputSignal] ||
            [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
            continue
        }
        puts $channel [list slew $name [format %.2f $slew]]
        incr slews
    }
    if {[string trim $text] ne "" && ![string match "*max slew*" $text]} {
        flow_fail "unread slew report: [string range $text 0 200]"
    }
}

# Delay of each delay cell on its instances here: the tenth percentile of
# the early delays for hold and the ninetieth of the late ones for setup,
# over rise and fall, from up to 200 instances that drive one pin within
# 5 um, as a chain cell beside its endpoint does. (Over all of the design's
# BUFx2, on route_ninth's top, the late figure read 91.2 ps at SS, far above
# a BUFx2 at such a load, and three endpoints with 62.8 to 87.0 ps of setup
# slack took no chain.)
set near [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach master $::env(ECO_HOLD_CELLS) {
    set early {}
    set late {}
    set seen 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set output [$inst findITerm Y]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        if {$net eq "NULL"} {
            continue
        }
        set sinks [lsearch -all -inline -not -exact [$net getITerms] $output]
        if {[llength $sinks] != 1 || [llength [$net getBTerms]] > 0} {
            continue
        }
        lassign [$inst getLocation] x0 y0
        lassign [[lindex $sinks 0] getAvgXY] found x1 y1
        if {!$found || abs($x1 - $x0) + abs($y1 - $y0) > $near} {
            continue
        }
        foreach edge [get_timing_edges -from [get_pins [$inst getName]/A] -to [get_pins [$inst getName]/Y]] {
            foreach property {delay_min_rise delay_min_fall} {
                lappend early [get_property $edge $property]
            }
            foreach property {delay_max_rise delay_max_fall} {
                lappend late [get_property $edge $property]
            }
        }
        if {[incr seen] >= 200} {
            break
        }
    }
    puts "eco_hold: $master measured on $seen instances"
    if {$seen == 0 || [llength $early] == 0} {
        flow_fail "no instance of $master to measure"
    }
    foreach value [concat $early $late] {
        if {![string is double -strict $value]} {
            flow_fail "unread delay $value on $master"
        }
    }
    set early [lsort -real $early]
    set late [lsort -real $late]
    set low [lindex $early [expr {int(0.1 * [llength $early])}]]
    set high [lindex $late [expr {int(0.9 * ([llength $late] - 1))}]]
    puts $channel [list cell $master [format %.2f $low] [format %.2f $high]]
}
close $channel
puts "eco_hold: $mode $corner, $count endpoints under $target ps, $slews pins over the slew limit"
