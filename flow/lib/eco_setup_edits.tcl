# Setup edits of the top's ECO clock pass (flow/chamoli_pmu/eco_clock.tcl),
# in a session of its own at one corner in mission mode against the
# sign-off SDC, on the routed database with extracted parasitics, the swaps
# found before (ECO_SWAPS_BASE) and the clock edits so far
# (ECO_CLOCK_EDITS). It never saves its database. Three steps, each tried
# in this session and undone where the path that asked for it did not gain:
# - a register that launches a path under the margin into a clock gate's
#   enable, behind a gated clock net that only buffers part from the gate's
#   output, takes its clock pin onto the gate's output net, so that it
#   launches as early as the gate allows. It must stand within
#   ECO_LAUNCH_REACH um of the gate, launch to and capture from no port,
#   and keep 20 ps over the margin at its data and scan pins;
# - each cell on a path still under the margin into a clock gate's enable,
#   or under ECO_OUTPUT_EDIT_MARGIN into an output port, takes whichever
#   larger drive of its function and flavour (OR5x2 for OR5x1, BUFx12f for
#   BUFx3) gains most on that path, where the library has one with the same
#   pins;
# - a clock gate whose enable is still under the margin takes up to
#   ECO_GATE_DELAY_MAX cells of ECO_GATE_DELAY_CELL before its clock pin,
#   where the registers under it keep the margin on the paths they launch;
#   a gate over port registers takes no more than ECO_GATE_LIMITS allows
#   it, which keeps them within the port target, and no gate more than
#   ECO_GATE_HOLD allows it, which keeps hold under it.
# A pin moved onto another net leaves both nets without parasitics in this
# session, so the figures after a clock move are estimates until the clock
# pass has routed and extracted the edits. It writes to ECO_SETUP_EDITS, one
# Tcl list a line:
#   connect PIN NET: the pin (instance/pin) onto the net
#   resize INSTANCE MASTER: the instance in another master
#   chain PIN COUNT: COUNT delay cells before the clock pin PIN of a gate
#   slack BEFORE AFTER: the worst setup slack (ps) before and after
# On route_twelfth's finished top (6_final, its parasitics, a reach of
# 30 um), this session took the worst setup slack at SS from -43.6 to
# -18.2 ps and every scan output over zero, with two clock pins onto their
# gates' outputs (u_distributor.u_fanout_b.stage_above[7]_reg, 4 um from
# its gate: -43.6 to -31.5 ps at u_stream_b.u_spare_gate.u_icg_split7/ENA;
# stage_keep[2]_reg, 23.9 um away: 1.9 ps more) and 28 larger drives.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set corner $::env(CORNER)
set margin $::env(ECO_SETUP_EDIT_MARGIN)
set output_margin $::env(ECO_OUTPUT_EDIT_MARGIN)
set gate_cell $::env(ECO_GATE_DELAY_CELL)
set gate_max $::env(ECO_GATE_DELAY_MAX)
# Gates with port registers under them, each with the most delay cells that
# keep those registers within the port target (gate name and count, a line)
set gate_limits {}
set channel [open $::env(ECO_GATE_LIMITS)]
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} {
        continue
    }
    if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]]} {
        flow_fail "unread gate limit $line in $::env(ECO_GATE_LIMITS)"
    }
    dict set gate_limits {*}$line
}
close $channel
# Gates with the most delay cells that the hold under them allows (gate name
# and count, a line); a gate not named takes none
set gate_hold {}
set channel [open $::env(ECO_GATE_HOLD)]
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} {
        continue
    }
    if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]]} {
        flow_fail "unread gate hold limit $line in $::env(ECO_GATE_HOLD)"
    }
    dict set gate_hold {*}$line
}
close $channel
if {[dict size $gate_hold] == 0} {
    flow_fail "no gate in $::env(ECO_GATE_HOLD)"
}
# Port registers, as the port step's sessions read them (instance names)
set port_registers {}
set channel [open $::env(ECO_PORT_REGISTERS)]
foreach line [split [string trim [read $channel]] \n] {
    if {$line ne ""} {
        dict set port_registers $line 1
    }
}
close $channel
if {[dict size $port_registers] == 0} {
    flow_fail "no port register in $::env(ECO_PORT_REGISTERS)"
}
set reach [expr {$::env(ECO_LAUNCH_REACH) * 1000}]
set max_moves $::env(ECO_LAUNCH_MAX)
set max_sizes $::env(ECO_SIZE_MAX)
load_mode_session func $corner $::env(ECO_SPEF) $::env(ECO_SWAPS_BASE)
set block [ord::get_db_block]
set out [open $::env(ECO_SETUP_EDITS) w]

# The worst setup slack of any path group, from a path search: after the
# trial cells of step 3 came and went on route_twelfth's routed top, the
# tool's cached worst slack (worst_slack_cmd) read -1,553.9 ps, where the
# same edits made afresh in a session of their own read -34.9 ps
proc worst_slack_ps {} {
    set worst ""
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set value [get_property $path slack]
        if {![string is double -strict $value]} {
            flow_fail "unread slack $value"
        }
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    if {$worst eq ""} {
        flow_fail "no timed path"
    }
    return $worst
}
set before [worst_slack_ps]
puts [format "eco_setup: worst slack %.1f ps at %s before the edits" $before $corner]

# A master's function and flavour: BUFx6f_ASAP7_75t_SL gives BUFx6f and SL
proc master_parts {name} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
        return {}
    }
    return [list $base $flavour]
}

# The gate above a register: its clock net's drivers up through buffers
# alone to a clock gate's output, at most four levels. Returns the gate's
# output net, or "" where another cell or none comes first.
proc gate_above {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || ![string match *DF* [[$inst getMaster] getName]]} {
        return ""
    }
    set net [$pin getNet]
    for {set level 0} {$level < 5 && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            return [list $net $cell]
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

# Launch to or capture from a port: any timed path between them
proc touches_port {inst} {
    set name [$inst getName]
    set data [concat [get_pins -quiet $name/D] [get_pins -quiet $name/SI]]
    if {[llength [find_timing_paths -path_delay max -from [all_inputs] -to $data]] > 0} {
        return 1
    }
    if {[llength [find_timing_paths -path_delay max -from [get_pins $name/CLK] -to [all_outputs]]] > 0} {
        return 1
    }
    return 0
}

proc data_slack {inst} {
    set worst 1e9
    foreach name {D SI} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/$name]
        set value [get_property $pin slack_max]
        if {[string is double -strict $value]} {
            set worst [expr {min($worst, $value)}]
        }
    }
    return $worst
}

proc path_slack {pin} {
    set value [get_property $pin slack_max]
    return [expr {[string is double -strict $value] ? $value : 1e9}]
}

# Step 1: launch registers of clock-gate enables
set tried {}
set moves 0
for {set round 0} {$round < 4 * $max_moves && $moves < $max_moves} {incr round} {
    set chosen ""
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 3 -slack_max $margin] {
        set end [get_property $path endpoint]
        set end_inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
        if {$end_inst eq "NULL" || ![string match ICG* [[$end_inst getMaster] getName]] ||
            [get_property $end lib_pin_name] ne "ENA"} {
            continue
        }
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} {
            continue
        }
        set start_inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
        if {[dict exists $tried [$start_inst getName]]} {
            continue
        }
        set chosen [list $path $end $start_inst]
        break
    }
    if {$chosen eq ""} {
        break
    }
    lassign $chosen path end inst
    set name [$inst getName]
    dict set tried $name 1
    set end_name [get_full_name $end]
    set found [gate_above $inst]
    if {$found eq ""} {
        puts "eco_setup: $name launches into $end_name behind no clock gate that buffers alone reach: left"
        continue
    }
    lassign $found gate_net gate
    set clock_pin [$inst findITerm CLK]
    set old_net [$clock_pin getNet]
    if {$old_net eq $gate_net} {
        puts "eco_setup: $name already on [$gate_net getName]: left"
        continue
    }
    lassign [$inst getLocation] x y
    lassign [$gate getLocation] gx gy
    if {abs($x - $gx) + abs($y - $gy) > $reach} {
        puts "eco_setup: $name stands [format %.1f [expr {(abs($x - $gx) + abs($y - $gy)) / 1000.0}]] um from [$gate getName]: left"
        continue
    }
    if {[touches_port $inst]} {
        puts "eco_setup: $name launches to or captures from a port: left"
        continue
    }
    set end_before [path_slack $end]
    $clock_pin disconnect
    $clock_pin connect $gate_net
    set end_after [path_slack $end]
    set data_after [data_slack $inst]
    if {$end_after <= $end_before || $data_after < $::env(ECO_SETUP_EDIT_MARGIN) + 20} {
        $clock_pin disconnect
        $clock_pin connect $old_net
        puts [format "eco_setup: %s onto %s: %s %.1f to %.1f ps, data pins %.1f ps: undone" \
                  $name [$gate_net getName] $end_name $end_before $end_after $data_after]
        continue
    }
    puts $out [list connect $name/CLK [$gate_net getName]]
    incr moves
    puts [format "eco_setup: %s from %s onto %s, the output of %s: %s %.1f to %.1f ps, data pins %.1f ps" \
              $name [$old_net getName] [$gate_net getName] [$gate getName] $end_name $end_before $end_after $data_after]
}
puts "eco_setup: $moves launch registers onto their gates' outputs"

# Step 2: each cell on a path still under the margin into an output port or
# a clock gate's enable, the two kinds that the ECO stage's swaps left
# under zero on route_twelfth's top, takes the best of the larger drives of
# its function and flavour that have the same pins. Registers, clock gates,
# delay cells, blocks and macros keep theirs.
proc drive_of {text} {
    if {[regexp {^(\d*)p(\d+)$} $text -> whole part]} {
        return [expr {($whole eq "" ? 0 : $whole) + "0.$part"}]
    }
    return $text
}
set sizes_by_function {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![regexp {^(.+)x(\d*p?\d+)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> function drive strong flavour]} {
            continue
        }
        set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
        dict lappend sizes_by_function $function,$flavour [list [drive_of $drive] [$master getName] $pins]
    }
}
proc larger_sizes {master} {
    if {![regexp {^(.+)x(\d*p?\d+)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> function drive strong flavour]} {
        return {}
    }
    if {![dict exists $::sizes_by_function $function,$flavour]} {
        return {}
    }
    set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
    set now [drive_of $drive]
    set found {}
    foreach entry [lsort -real -index 0 [dict get $::sizes_by_function $function,$flavour]] {
        lassign $entry size name other_pins
        if {$size > $now && $other_pins eq $pins} {
            lappend found $name
        }
    }
    return $found
}
# The endpoint and the cells of each path into an output port or a clock
# gate's enable, read at once: a path object is gone with the next search
proc paths_for_sizes {found} {
    set paths {}
    foreach path $found {
        set end [get_property $path endpoint]
        if {![get_property $end is_port] && [get_property $end lib_pin_name] ne "ENA"} {
            continue
        }
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {$inst ne "NULL"} {
                lappend cells $inst
            }
        }
        lappend paths [list $end $cells]
    }
    return $paths
}
set sizes 0
set done {}
set resized {}
for {set round 0} {$round < 4 * $max_sizes && $sizes < $max_sizes} {incr round} {
    set gained 0
    # Each path's cells are read before any edit, which leaves the path
    # objects stale
    set paths [concat [paths_for_sizes [find_timing_paths -path_delay max -group_path_count 100 \
                                            -endpoint_path_count 1 -slack_max $margin]] \
                   [paths_for_sizes [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100 \
                                         -endpoint_path_count 1 -slack_max $output_margin]]]
    foreach entry $paths {
        lassign $entry end cells
        set end_name [get_full_name $end]
        foreach inst $cells {
            if {[dict exists $done [$inst getName]]} {
                continue
            }
            set master [$inst getMaster]
            set old_master [$master getName]
            if {[$master isBlock] || [string match DF* $old_master] || [string match SDF* $old_master] ||
                [string match ICG* $old_master] || [string match HB* $old_master] ||
                [string match DLL* $old_master] || [string match DHL* $old_master] ||
                [$inst isDoNotTouch]} {
                continue
            }
            set candidates [larger_sizes $master]
            if {$candidates eq ""} {
                dict set done [$inst getName] 1
                continue
            }
            # Every larger drive is timed, and the best kept
            set slack_before [path_slack $end]
            set cell [get_cells [$inst getName]]
            set best_slack $slack_before
            set new_master ""
            foreach candidate $candidates {
                replace_cell $cell $candidate
                set value [path_slack $end]
                if {$value > $best_slack} {
                    set best_slack $value
                    set new_master $candidate
                }
            }
            if {$new_master eq "" || $best_slack < $slack_before + 1.0} {
                replace_cell $cell $old_master
                dict set done [$inst getName] 1
                puts [format "eco_setup: %s %s: no larger drive gains for %s (%.1f ps at best): left" \
                          [$inst getName] $old_master $end_name $best_slack]
                continue
            }
            replace_cell $cell $new_master
            set slack_after [path_slack $end]
            dict set done [$inst getName] 1
            dict set resized [$inst getName] $new_master
            puts [format "eco_setup: %s %s to %s for %s: %.1f to %.1f ps" \
                      [$inst getName] $old_master $new_master $end_name $slack_before $slack_after]
            incr sizes
            set gained 1
            break
        }
        if {$gained} {
            break
        }
    }
    if {!$gained} {
        break
    }
}
# Step 3: a clock gate whose enable is still under the margin takes a chain
# of gate_cell before its clock pin, so that it takes its clock later and
# its enable has that much more of the cycle: the fewest cells, up to
# gate_max, that bring the enable to the margin, each kept only where the
# enable gains and every path that the registers under the gate launch keeps
# the margin, and no register under the gate arrives later than the
# domain's latest register did. A gate with anything but buffers and
# registers under it keeps its clock, and none takes more than the hold
# under it allows (ECO_GATE_HOLD); one over port registers takes at most
# the cells that ECO_GATE_LIMITS gives it, and one over a port register
# (ECO_PORT_REGISTERS) that the limits don't name takes none. The hold that the
# later clock takes from the enable and the registers' data pins is the ECO
# stage's hold search's, in every mode and corner.
proc loads_below_gate {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match *DF* $master] && ![[$inst getMaster] isBlock]} {
                lappend registers $inst
            } else {
                return [list 0 $inst]
            }
        }
    }
    return [list 1 $registers]
}
proc launch_slack {registers} {
    set worst 1e9
    foreach inst $registers {
        foreach term {Q QN} {
            set iterm [$inst findITerm $term]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set value [get_property [get_pins [$inst getName]/$term] slack_max]
            if {[string is double -strict $value]} {
                set worst [expr {min($worst, $value)}]
            }
        }
    }
    return $worst
}
# One more cell at the head of the chain before a pin: it takes the net
# that the pin, or the chain's first cell, had
set trial_cells 0
proc chain_one_more {head} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::gate_cell]
    if {$master eq "NULL"} {
        flow_fail "no master $::gate_cell"
    }
    set net [$head getNet]
    lassign [$head getAvgXY] found x y
    set name eco_setup_gate_trial_[incr ::trial_cells]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    $head disconnect
    $head connect $out
    [$inst findITerm Y] connect $out
    [$inst findITerm A] connect $net
    return $inst
}
proc chain_one_less {head inst} {
    set net [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    $head disconnect
    $head connect $net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}
# The latest clock arrival of the domain's registers (the project's clock
# report reads its skew over the die at SS in mission mode): no gate's
# registers are taken past it
proc register_latency {inst} {
    set pin [get_pins [$inst getName]/CLK]
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
        flow_fail "no active clock edge at [$inst getName]/CLK"
    }
    set found [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $found $::gate_clock]} {
        flow_fail "[$inst getName]/CLK is not on $::gate_clock"
    }
    return [expr {[lindex [dict get $found $::gate_clock] 1] * 1e12}]
}
proc latest_below {registers} {
    set latest -1e9
    foreach inst $registers {
        set latest [expr {max($latest, [register_latency $inst])}]
    }
    return $latest
}
set gate_clock $::env(ECO_GATE_CLOCK)
if {[info commands ::clock_arrival::latencies] eq ""} {
    flow_fail "the func SDC does not source the port-budget procedures"
}
set domain_latest -1e9
set found [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $found $gate_clock]} {
    flow_fail "no register on $gate_clock"
}
dict for {pin corners} [dict get $found $gate_clock] {
    set value [lindex $corners 1]
    if {![string is double -strict $value]} {
        flow_fail "unread latency $value at [get_full_name $pin]"
    }
    set domain_latest [expr {max($domain_latest, $value * 1e12)}]
}
puts [format "eco_setup: latest register clock arrival on %s %.1f ps at %s" $gate_clock $domain_latest $corner]

set gates {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port] || [get_property $end lib_pin_name] ne "ENA"} {
        continue
    }
    set gate [sta::sta_to_db_inst [get_cells -of_objects $end]]
    if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]] && [lsearch -exact $gates $gate] < 0} {
        lappend gates $gate
    }
}
set chains 0
foreach gate $gates {
    set name [$gate getName]
    set enable [get_pins $name/ENA]
    set enable_before [path_slack $enable]
    if {$enable_before >= $margin} {
        continue
    }
    lassign [loads_below_gate $gate] plain below
    if {!$plain} {
        puts "eco_setup: $name clocks [$below getName] ([[$below getMaster] getName]), neither buffer nor register: left"
        continue
    }
    set most [expr {[dict exists $gate_hold $name] ? min($gate_max, [dict get $gate_hold $name]) : 0}]
    if {$most == 0} {
        puts "eco_setup: $name: no hold room under it for a delay cell: left"
        continue
    }
    if {[dict exists $gate_limits $name]} {
        set most [expr {min($most, [dict get $gate_limits $name])}]
        if {$most == 0} {
            puts "eco_setup: $name clocks port registers with no room under the port target: left"
            continue
        }
    } else {
        set at_port ""
        foreach inst $below {
            if {[dict exists $port_registers [string map {\\ {}} [$inst getName]]]} {
                set at_port [$inst getName]
                break
            }
        }
        if {$at_port ne ""} {
            puts "eco_setup: $name clocks the port register $at_port, and no limit names the gate: left"
            continue
        }
    }
    set launch_before [launch_slack $below]
    set clock_pin [$gate findITerm CLK]
    set head $clock_pin
    set made {}
    set enable_now $enable_before
    set launch_now $launch_before
    while {[llength $made] < $most} {
        set inst [chain_one_more $head]
        set enable_next [path_slack $enable]
        set launch_next [launch_slack $below]
        if {$enable_next <= $enable_now + 1.0 || $launch_next < $margin || [latest_below $below] > $domain_latest} {
            chain_one_less $head $inst
            break
        }
        lappend made $inst
        set head [$inst findITerm A]
        set enable_now $enable_next
        set launch_now $launch_next
        if {$enable_now >= $margin} {
            break
        }
    }
    if {[llength $made] == 0} {
        puts [format "eco_setup: %s: enable %.1f ps, launch from its %d registers %.1f ps: no delay cell gains: left" \
                  $name $enable_before [llength $below] $launch_before]
        continue
    }
    puts $out [list chain $name/CLK [llength $made]]
    incr chains
    puts [format "eco_setup: %d x %s before %s/CLK: enable %.1f to %.1f ps, launch from its %d registers %.1f to %.1f ps" \
              [llength $made] $gate_cell $name $enable_before $enable_now [llength $below] $launch_before $launch_now]
}
puts "eco_setup: $chains clock gates take a later clock"

# One line an instance, with its last master
dict for {name master} $resized {
    puts $out [list resize $name $master]
}
puts "eco_setup: $sizes size steps on paths under the margin"
set after [worst_slack_ps]
puts [format "eco_setup: worst slack %.1f ps at %s after the edits" $after $corner]
puts $out [list slack [format %.1f $before] [format %.1f $after]]
close $out
