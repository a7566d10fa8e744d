# Port-register clock arrivals, in a session of its own at one corner in
# mission mode on the routed database with extracted parasitics, the swaps
# found before (ECO_SWAPS_BASE) and any clock edits: the facts that the
# top's port-register step (flow/chamoli_pmu/eco.tcl) decides its clock
# edits from. It never saves its database. It writes to ECO_PORT_OUT, one
# Tcl list a line:
#   mean PS: the mean clock arrival of ECO_CLOCK_NAME's registers, each
#     midway between its early and late arrival, as the SDC's port budgets
#     count it (the mean_clock_arrival of the sign-off's sdc.tcl)
#   port PIN NET PS: a port register's clock pin (a register that captures a
#     path from an input or launches one to an output), its clock net, and
#     its arrival less the mean
#   net NET DRIVER MASTER INPUT_NET FANOUT: each such clock net, its driver,
#     the driver's master and input net, and the net's loads
#   launch NET PS: the worst setup slack of the paths that the net's
#     registers launch
#   capture_hold NET PS: the worst hold slack at the data pins of the net's
#     registers
#   cell MASTER PS: the rise delay, midway between early and late, of each
#     delay cell in ECO_PORT_CELLS, the median over up to 200 of its
#     instances that drive one pin within 5 um, as a cell beside a clock
#     buffer's input does
#   slew PIN NET DRIVER PS: a register clock pin of ECO_CLOCK_NAME whose
#     slew passes ECO_PIN_SLEW_LIMIT (ps), its clock net and that net's
#     driver (only where ECO_PIN_SLEW_LIMIT is set)
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set corner $::env(CORNER)
set clock_name $::env(ECO_CLOCK_NAME)
load_mode_session func $corner $::env(ECO_SPEF) $::env(ECO_SWAPS_BASE)
set block [ord::get_db_block]
if {[info commands ::clock_arrival::latencies] eq ""} {
    flow_fail "the func SDC does not source the port-budget procedures"
}

# Latency of every register of the clock (ps), macros and blocks left out
set latencies {}
set found [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $found {
    # Keyed by the clock's name
    if {$clock ne $clock_name} {
        continue
    }
    dict for {pin corners} $pins {
        set value [lindex $corners 1]
        if {![string is double -strict $value]} {
            flow_fail "unread latency $value at [get_full_name $pin]"
        }
        dict set latencies [get_full_name $pin] [expr {$value * 1e12}]
    }
}
if {[dict size $latencies] == 0} {
    flow_fail "no register on $clock_name"
}
set sum 0.0
foreach value [dict values $latencies] {
    set sum [expr {$sum + $value}]
}
set mean [expr {$sum / [dict size $latencies]}]
puts [format "eco_port: %d registers on %s at %s, mean arrival %.1f ps" [dict size $latencies] $clock_name $corner $mean]

# Port registers: the capturing registers of paths from the inputs that
# are no clock, and the starts of paths to the outputs, by their clock pins
set sources {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        dict set sources [get_full_name $source] 1
    }
}
set inputs {}
foreach port [all_inputs] {
    if {![dict exists $sources [get_full_name $port]]} {
        lappend inputs $port
    }
}
set ports {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $end endpoint]]
    if {[llength $cell] != 1} {
        continue
    }
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin] == 1} {
        dict set ports [get_full_name $clock_pin] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[llength [get_cells -quiet -of_objects $pin]] == 1} {
        dict set ports [get_full_name $pin] 1
    }
}

set channel [open $::env(ECO_PORT_OUT) w]
puts $channel [list mean [format %.2f $mean]]
set nets {}
set count 0
foreach pin_name [dict keys $ports] {
    if {![dict exists $latencies $pin_name]} {
        continue
    }
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    puts $channel [list port $pin_name [$net getName] [format %.2f [expr {[dict get $latencies $pin_name] - $mean}]]]
    dict set nets [$net getName] $net
    incr count
}
puts "eco_port: $count port registers on $clock_name, on [dict size $nets] clock nets"
if {$count == 0} {
    flow_fail "no port register on $clock_name"
}

proc pin_setup {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        return 1e9
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq "inf" || $slack eq ""} {
        return 1e9
    }
    if {![string is double -strict $slack]} {
        flow_fail "unread setup slack $slack at $name"
    }
    return $slack
}
dict for {name net} $nets {
    set driver NULL
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr fanout
        }
    }
    if {$driver eq "NULL"} {
        flow_fail "clock net $name has no driver"
    }
    set input [$driver findITerm A]
    set input_net [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "none" : [[$input getNet] getName]}]
    puts $channel [list net $name [$driver getName] [[$driver getMaster] getName] $input_net $fanout]
    # The paths launched from the net's registers start at their outputs
    set worst 1e9
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set worst [expr {min($worst, [pin_setup [$inst getName]/[[$other getMTerm] getName]])}]
            }
        }
    }
    puts $channel [list launch $name [format %.2f $worst]]
    # Hold at the data pins of the net's registers, which a later clock
    # takes from
    set worst 1e9
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && $other ne $iterm && [$other getNet] ne "NULL" &&
                [[$other getNet] getSigType] ni {POWER GROUND CLOCK}} {
                set pin [get_pins -quiet [$inst getName]/[[$other getMTerm] getName]]
                if {[llength $pin] != 1} {
                    continue
                }
                set slack [get_property $pin slack_min]
                if {[string is double -strict $slack]} {
                    set worst [expr {min($worst, $slack)}]
                }
            }
        }
    }
    puts $channel [list capture_hold $name [format %.2f $worst]]
}

# Delay cells, measured where they drive one pin close by
set near [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach master $::env(ECO_PORT_CELLS) {
    set delays {}
    set seen 0
    foreach inst [$block getInsts] {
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
            set low [get_property $edge delay_min_rise]
            set high [get_property $edge delay_max_rise]
            if {![string is double -strict $low] || ![string is double -strict $high]} {
                flow_fail "unread delay $low $high on $master"
            }
            lappend delays [expr {($low + $high) / 2}]
        }
        if {[incr seen] >= 200} {
            break
        }
    }
    if {[llength $delays] == 0} {
        flow_fail "no instance of $master to measure"
    }
    set delays [lsort -real $delays]
    set median [lindex $delays [expr {[llength $delays] / 2}]]
    puts "eco_port: $master measured on $seen instances, [format %.1f $median] ps"
    puts $channel [list cell $master [format %.2f $median]]
}

# Register clock pins over the slew limit, which sign-off reads at every
# register clock pin
if {[info exists ::env(ECO_PIN_SLEW_LIMIT)] && $::env(ECO_PIN_SLEW_LIMIT) ne ""} {
    set slew_limit [expr {double($::env(ECO_PIN_SLEW_LIMIT))}]
    set over 0
    foreach pin_name [dict keys $latencies] {
        set pin [get_pins $pin_name]
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            flow_fail "unread slew $slew at $pin_name"
        }
        if {$slew <= $slew_limit} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver [$net getFirstOutput]
        set driver_name [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}]
        puts $channel [list slew $pin_name [$net getName] $driver_name [format %.2f $slew]]
        incr over
    }
    puts [format "eco_port: %d register clock pins over %.1f ps at %s" $over $slew_limit $corner]
}
close $channel
