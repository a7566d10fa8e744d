# ECO hold repair on the routed database, sourced by a level's eco.tcl in the
# ECO stage, after the threshold-voltage swaps. The flow repairs hold before
# routing against its mission-mode constraints only, and four ways of
# repairing against the test modes there failed (runs/top_hold_trials.rst).
# Here every mode and corner is searched in a session of its own
# (eco_hold.tcl) on the extracted routed database, and each endpoint under
# the target gets a chain of delay cells before its pin, chosen from the
# cells' delays measured in those sessions, within the setup slack that the
# pin has in every mode and corner less a margin. The cells stand in free
# sites beside the endpoint, off the clock nets' wires on M1 and M2, no other
# cell moves, and the ECO stage routes only the nets that the chains touch and
# those whose wires cross the new cells (eco.tcl, eco_route.tcl). Output ports
# take no chain and are reported. Sign-off times the result.
#
# In a hold pass of the stage (eco.tcl), on the routed result of the pass
# before, the search files, logs and report carry the pass's name
# (eco_tag), and the new cells' numbers follow those of the cells that the
# passes before added.

set hold_modes {func shift capture}
set hold_corners {SS TT FF}
set hold_name [expr {$eco_pass eq "hold" ? $eco_tag : "eco_hold"}]
set hold_dir [file join $build_dir $hold_name]
file delete -force $hold_dir
file mkdir $hold_dir

# Sessions run three at a time: each reads the whole top with one corner's
# views and parasitics
set hold_parallel 3
proc hold_sessions {jobs} {
    set running {}
    set results {}
    set pending $jobs
    while {[llength $pending] > 0 || [llength $running] > 0} {
        while {[llength $pending] > 0 && [llength $running] < $::hold_parallel} {
            set pending [lassign $pending job]
            lassign $job mode corner out pins
            set log [file join $::build_dir logs $::hold_name[expr {$::hold_name eq "eco_hold" ? "" : "_search"}]_${mode}_$corner[expr {$pins eq "" ? "" : "_setup"}].log]
            file delete $out
            set env [list CORNER=$corner ECO_MODE=$mode ECO_HOLD_TARGET=$::eco_hold_target \
                         ECO_HOLD_CELLS=$::eco_hold_cells ECO_SPEF=$::spef ECO_SWAPS=$::swaps_file ECO_HOLD_OUT=$out ECO_HOLD_PINS=$pins \
                         ECO_SLEW_LIMIT=$::eco_slew_limit]
            # The shell writes the session's log, so that the pipe stays empty
            set channel [open |[list sh -c {log=$1; shift; exec "$@" > "$log" 2>&1} sh $log \
                                    env {*}$env openroad -exit -no_init -threads 2 \
                                    [file join $::flow_dir lib eco_hold.tcl]] r]
            lappend running [list $channel $job $log]
        }
        # The oldest session first; the others go on meanwhile
        set running [lassign $running entry]
        lassign $entry channel job log
        lassign $job mode corner out pins
        read $channel
        if {[catch {close $channel} message]} {
            flow_fail "hold search $mode $corner: $message (log in $log)"
        }
        if {![file readable $out]} {
            flow_fail "hold search $mode $corner wrote nothing (log in $log)"
        }
        set reader [open $out]
        set lines [split [string trim [read $reader]] \n]
        close $reader
        if {[lindex $lines 0 0] ne "mode"} {
            flow_fail "hold search $mode $corner: unread header in $out"
        }
        lappend results [list $mode $corner [lrange $lines 1 end]]
    }
    return $results
}

# Hold slack by pin and corner, worst over the modes; delays by cell and corner
set holds {}
set slews {}
set early {}
set late {}
set jobs {}
foreach mode $hold_modes {
    foreach corner $hold_corners {
        lappend jobs [list $mode $corner [file join $hold_dir ${mode}_$corner.txt] ""]
    }
}
foreach result [hold_sessions $jobs] {
    lassign $result mode corner lines
    foreach line $lines {
        switch -- [lindex $line 0] {
            hold {
                lassign $line - pin slack
                if {![dict exists $holds $pin $corner] || $slack < [dict get $holds $pin $corner]} {
                    dict set holds $pin $corner $slack
                }
            }
            cell {
                lassign $line - master low high
                if {![dict exists $early $master $corner] || $low < [dict get $early $master $corner]} {
                    dict set early $master $corner $low
                }
                if {![dict exists $late $master $corner] || $high > [dict get $late $master $corner]} {
                    dict set late $master $corner $high
                }
            }
            slew {
                lassign $line - pin slew
                if {![dict exists $slews $pin] || $slew > [dict get $slews $pin]} {
                    dict set slews $pin $slew
                }
            }
            default {
                flow_fail "hold search $mode $corner: unread line $line"
            }
        }
    }
}

foreach master $eco_hold_cells {
    foreach corner $hold_corners {
        if {![dict exists $early $master $corner]} {
            flow_fail "no delay of $master measured at $corner"
        }
    }
}
puts "eco: [dict size $holds] endpoints under $eco_hold_target ps of hold slack in some mode and corner"

# An output port cannot take a chain here: it is reported and left
set ports {}
dict for {pin corners} $holds {
    if {[llength [get_ports -quiet $pin]] > 0} {
        lappend ports $pin
    }
}
foreach port $ports {
    puts "eco: hold at output port $port [dict get $holds $port] left: no chain at a port"
    dict unset holds $port
}

# Setup slack at those pins, worst over the modes, by corner
set setups {}
if {[dict size $holds] > 0 || [dict size $slews] > 0} {
    set pins_file [file join $hold_dir pins.txt]
    set channel [open $pins_file w]
    puts $channel [join [lsort -unique [concat [dict keys $holds] [dict keys $slews]]] \n]
    close $channel
    set jobs {}
    foreach mode $hold_modes {
        foreach corner $hold_corners {
            lappend jobs [list $mode $corner [file join $hold_dir ${mode}_${corner}_setup.txt] $pins_file]
        }
    }
    foreach result [hold_sessions $jobs] {
        lassign $result mode corner lines
        foreach line $lines {
            lassign $line kind pin slack
            if {$kind ne "setup"} {
                flow_fail "setup search $mode $corner: unread line $line"
            }
            if {$slack eq "none"} {
                continue
            }
            if {![dict exists $setups $pin $corner] || $slack < [dict get $setups $pin $corner]} {
                dict set setups $pin $corner $slack
            }
        }
    }
}

# Chains, shortest first: the first that brings every corner to the target is
# taken if it fits the setup slack at every corner, else the longest that fits
lassign $eco_hold_cells small large
set chains [list [list $small] [list $large] [list $large $small] [list $large $large] \
                [list $large $large $small] [list $large $large $large] \
                [list $large $large $large $small] [list $large $large $large $large]]
proc chain_delay {chain table corner} {
    set sum 0.0
    foreach master $chain {
        set sum [expr {$sum + [dict get $table $master $corner]}]
    }
    return $sum
}

set plan {}
set short 0
set skipped 0
set report [open [file join $report_dir $hold_name.txt] w]
puts $report "# pin, worst hold slack by corner (ps), worst setup slack by corner (ps), chain, result"
dict for {pin corners} $holds {
    set fits {}
    set covers {}
    foreach chain $chains {
        set fit 1
        set cover 1
        foreach corner $hold_corners {
            set need [expr {$eco_hold_target - ([dict exists $corners $corner] ? [dict get $corners $corner] : $eco_hold_target)}]
            if {[chain_delay $chain $early $corner] < $need} {
                set cover 0
            }
            if {[dict exists $setups $pin $corner] &&
                [chain_delay $chain $late $corner] > [dict get $setups $pin $corner] - $eco_setup_margin} {
                set fit 0
            }
        }
        if {$fit} {
            set fits $chain
        }
        if {$cover} {
            set covers $chain
            break
        }
    }
    set setup_text [expr {[dict exists $setups $pin] ? [dict get $setups $pin] : "none"}]
    if {$covers ne "" && $fits eq $covers} {
        dict set plan $pin $covers
        set result repaired
    } elseif {$fits ne ""} {
        dict set plan $pin $fits
        set result "short: the chain that covers hold breaks setup"
        incr short
    } else {
        set result "left: no chain fits the setup slack"
        incr skipped
    }
    puts $report [list $pin $corners $setup_text $fits $result]
    puts "eco: hold $pin $corners, setup $setup_text: $result [expr {[dict exists $plan $pin] ? [dict get $plan $pin] : ""}]"
}
# Slew: a pin over the level's limit that takes no chain gets a buffer of its
# own halfway along the wire from its driver, if its setup slack at every
# corner holds the buffer's delay and the margin
set slew_plan {}
dict for {pin slew} $slews {
    if {[dict exists $plan $pin]} {
        puts "eco: slew $pin $slew ps: its hold chain drives it"
        continue
    }
    set fits 1
    foreach corner $hold_corners {
        if {[dict exists $setups $pin $corner] &&
            [dict get $setups $pin $corner] < [dict get $late $eco_slew_cell $corner] + $eco_setup_margin} {
            set fits 0
        }
    }
    set setup_text [expr {[dict exists $setups $pin] ? [dict get $setups $pin] : "none"}]
    if {$fits} {
        dict set slew_plan $pin $eco_slew_cell
        puts "eco: slew $pin $slew ps, setup $setup_text: buffered"
        puts $report [list $pin slew $slew $setup_text $eco_slew_cell "buffered for slew"]
    } else {
        puts "eco: slew $pin $slew ps, setup $setup_text: left, the buffer breaks setup"
        puts $report [list $pin slew $slew $setup_text {} "left: the buffer breaks setup"]
    }
}
if {[llength [dict keys $plan]] > 0 && [llength [concat {*}[dict values $plan]]] > $eco_hold_max_cells} {
    flow_fail "[llength [concat {*}[dict values $plan]]] delay cells planned, more than $eco_hold_max_cells"
}

# Free sites (eco_common.tcl), with every cell that the stage has added so far
init_free_sites

# A cell of this master placed at (x, y), whose output takes over the load
# pin from its net and whose input joins that net
proc place_before {load net master cell_name net_name x y orient} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block $master $cell_name]
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    take $x $y [expr {$x + [$master getWidth]}] [expr {$y + $::row_height}]
    set out [odb::dbNet_create $block $net_name]
    $load disconnect
    $load connect $out
    [$cell findITerm Y] connect $out
    [$cell findITerm A] connect $net
    return $cell
}

# The highest number that the stage's cells of this prefix carry so far
proc last_number {prefix} {
    set last 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${prefix}(\\d+)\$" [$inst getName] -> number] && $number > $last} {
            set last $number
        }
    }
    return $last
}

# The chains, placed from the endpoint back towards its driver
set inserted 0
set hold_first [last_number hold_eco_]
dict for {name chain} $plan {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        flow_fail "pin $name has no database pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        flow_fail "pin $name has no net"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set load $iterm
    foreach master_name [lreverse $chain] {
        set master [[ord::get_db] findMaster $master_name]
        set place [free_place [$master getWidth] $x $y]
        if {$place eq ""} {
            flow_fail "no free site for a delay cell near $name"
        }
        lassign $place at row_y orient
        set number [expr {$hold_first + [incr inserted]}]
        set cell [place_before $load $net $master hold_eco_$number hold_eco_net_$number $at $row_y $orient]
        set load [$cell findITerm A]
        set x [expr {$at + [$master getWidth] / 2}]
        set y [expr {$row_y + $row_height / 2}]
    }
}

# The slew buffers, halfway between the pin and its net's driver
set slew_buffers 0
set slew_first [last_number slew_eco_]
dict for {name master_name} $slew_plan {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        flow_fail "pin $name has no database pin or net"
    }
    set net [$iterm getNet]
    set driver {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getBBox]
        }
    }
    if {$driver eq ""} {
        foreach port [$net getBTerms] {
            set driver [$port getBBox]
        }
    }
    if {$driver eq ""} {
        flow_fail "the net at $name has no driver"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax] + [$driver xMin] + [$driver xMax]) / 4}]
    set y [expr {([$box yMin] + [$box yMax] + [$driver yMin] + [$driver yMax]) / 4}]
    set master [[ord::get_db] findMaster $master_name]
    set place [free_place [$master getWidth] $x $y]
    if {$place eq ""} {
        flow_fail "no free site for a slew buffer between $name and its driver"
    }
    lassign $place at row_y orient
    set number [expr {$slew_first + [incr slew_buffers]}]
    place_before $iterm $net $master slew_eco_$number slew_eco_net_$number $at $row_y $orient
}
global_connect
foreach port $ports {
    puts $report [list $port {} none {} "left: an output port"]
}
puts $report "# $inserted delay cells at [dict size $plan] pins, $short short of the target, [expr {$skipped + [llength $ports]}] left"
close $report
puts "eco: $inserted delay cells at [dict size $plan] pins, $short short of the hold target, $skipped left; $slew_buffers slew buffers"
