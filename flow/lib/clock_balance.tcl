# Clock group balance of the top's clock stage

set clock_balance_buffers 0

# Clock group balance after the tree. A group is the flops behind one clock
# gate or mux, or behind none. Early groups get a buffer at the top of their
# own branches until every group's mean arrival is within the tolerance of
# the latest. Cells that the tree builder names after escaped nets can't be
# found by name, so pins are kept as the timer's objects.

proc is_clock_repeater {master} {
    return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

# {group {timer pins}} of the flops of the given clocks. With by_clock, each
# clock's flops are one group, whatever gates they sit behind.
proc clock_groups {clocks {by_clock 0}} {
    set groups {}
    foreach pin [sta::all_registers -clock_pins] {
        set clock [lindex [get_property $pin clocks] 0]
        if {$clock eq "" || [get_name $clock] ni $clocks} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] ||
            [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        if {$by_clock} {
            dict lappend groups [get_name $clock] $pin
        } else {
            dict lappend groups [clock_gate_above $iterm] $pin
        }
    }
    return $groups
}

# The nearest gate or mux above a clock pin, or the clock port
proc clock_gate_above {iterm} {
    while 1 {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "port:[[lindex [$net getBTerms] 0] getName]"
        }
        set inst [$driver getInst]
        if {![is_clock_repeater [$inst getMaster]]} {
            return [$inst getName]
        }
        set iterm [$inst findITerm A]
    }
}

# Load pins at the top of the branches that lead only to each wanted group's
# flops: {group {load pins}}
proc group_frontiers {groups wanted} {
    set owners {}
    set paths {}
    dict for {key pins} $groups {
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin $pin]
            set path [list $iterm]
            # Through clock gates too, so that a gated group's branch above
            # its gate is never counted as another group's own
            while 1 {
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver eq "NULL"} {
                    break
                }
                set master [[$driver getInst] getMaster]
                if {[is_clock_repeater $master]} {
                    set iterm [[$driver getInst] findITerm A]
                } elseif {[string match ICG* [$master getName]]} {
                    set iterm [[$driver getInst] findITerm CLK]
                } else {
                    break
                }
                lappend path $iterm
            }
            foreach step $path {
                dict set owners $step $key 1
            }
            if {$key in $wanted} {
                dict lappend paths $key $path
            }
        }
    }
    set frontiers {}
    dict for {key key_paths} $paths {
        set frontier {}
        foreach path $key_paths {
            set top [lindex $path 0]
            foreach step $path {
                if {[dict size [dict get $owners $step]] > 1} {
                    break
                }
                set top $step
            }
            dict set frontier $top 1
        }
        dict set frontiers $key [dict keys $frontier]
    }
    return $frontiers
}

# A buffer between the loads and their net, by database edits: insert_buffer
# took 1.5 s a call at the top, with hundreds of branches to balance
proc insert_clock_buffer {loads master name x y} {
    set block [ord::get_db_block]
    set driven [[lindex $loads 0] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$buffer eq "NULL"} {
        flow_fail "clock buffer $name can't be made"
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $driven
    [$buffer findITerm Y] connect $net
    if {[$net getFirstOutput] eq "NULL"} {
        flow_fail "$name drives no net"
    }
    return $buffer
}

proc pin_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        flow_fail "no clock arrives at [get_full_name $pin]"
    }
    return [$path arrival]
}

# Mean arrival of the pins, less the arrival at their clock's reference pin
proc mean_latency {pins references} {
    set sum 0
    foreach pin $pins {
        set sum [expr {$sum + [pin_arrival $pin]}]
    }
    set latency [expr {$sum / [llength $pins]}]
    set clock [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]
    if {[dict exists $references $clock]} {
        set latency [expr {$latency - [pin_arrival [get_pins [dict get $references $clock]]]}]
    }
    return $latency
}

# Mean arrival of every group, less its reference's arrival. extra_command
# returns {group {latency load_iterm}} for hardened blocks.
proc group_latencies {clocks by_clock references extra_command} {
    sta::worst_slack_cmd max
    set groups [clock_groups $clocks $by_clock]
    set latencies {}
    dict for {group pins} $groups {
        dict set latencies $group [mean_latency $pins $references]
    }
    set blocks {}
    if {$extra_command ne ""} {
        set blocks [{*}$extra_command]
        dict for {group entry} $blocks {
            dict set latencies $group [lindex $entry 0]
        }
    }
    return [list $groups $latencies $blocks]
}

# The same for one group, on the flops found before the trial
proc one_group_latency {groups group references extra_command} {
    sta::worst_slack_cmd max
    if {![dict exists $groups $group]} {
        return [lindex [dict get [{*}$extra_command] $group] 0]
    }
    return [mean_latency [dict get $groups $group] $references]
}

# clocks: the clocks balanced together; references: {clock pin}, whose arrival
# is taken off the mean of each group of that clock
proc balance_clock_groups {clocks by_clock tolerance references extra_command} {
    # Sizes tried on the last buffer of a branch. One buffer after a clock
    # mux adds 80 to 90 ps at SS, far more than the tolerance, so the last one
    # is sized to land nearest the target.
    set sizes {
        BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R
        BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    }
    set added 0
    for {set round 0} {$round < 40} {incr round} {
        lassign [group_latencies $clocks $by_clock $references $extra_command] groups latencies blocks
        # The target stays at the first round's latest group, so that a
        # buffer's overshoot never raises it
        if {$round == 0} {
            set latest [tcl::mathfunc::max {*}[dict values $latencies]]
        }
        set summary {}
        dict for {group latency} $latencies {
            append summary [format " %s %.1f" $group [expr {$latency * 1e12}]]
        }
        puts "clock: round $round group latencies (ps):$summary"
        set early {}
        dict for {group latency} $latencies {
            if {$latest - $latency > $tolerance} {
                lappend early $group
            }
        }
        if {[llength $early] == 0} {
            break
        }
        set frontiers [group_frontiers $groups $early]
        foreach group $early {
            if {[dict exists $blocks $group]} {
                dict set frontiers $group [list [lindex [dict get $blocks $group] 1]]
            }
        }
        set last_buffers {}
        foreach group $early {
            set by_net {}
            foreach iterm [dict get $frontiers $group] {
                dict lappend by_net [$iterm getNet] $iterm
            }
            # 30 to 45 ps a buffer at the slow corner, by its load
            set count [expr {max(1, min(10, int(($latest - [dict get $latencies $group]) / 40e-12)))}]
            dict for {net loads} $by_net {
                # Beside the branch's driver, or on the load pin under a port
                set driver [$net getFirstOutput]
                if {$driver ne "NULL"} {
                    lassign [[$driver getInst] getLocation] x y
                } else {
                    lassign [[lindex $loads 0] getAvgXY] found x y
                }
                puts "clock: $count buffers for $group before [llength $loads] loads of [$net getName]"
                for {set step 0} {$step < $count} {incr step} {
                    incr added
                    set buffer [insert_clock_buffer $loads BUFx4_ASAP7_75t_R clkbalance_[incr ::clock_balance_buffers] $x $y]
                }
                # The last one now drives the loads
                dict lappend last_buffers $group $buffer
            }
        }
        estimate_parasitics -placement

        # Last buffer of each branch: the size that lands nearest the target.
        # Every branch tries each size at once, one estimate a size.
        set best {}
        foreach size $sizes {
            dict for {group buffers} $last_buffers {
                foreach buffer $buffers {
                    $buffer swapMaster [[ord::get_db] findMaster $size]
                }
            }
            estimate_parasitics -placement
            dict for {group buffers} $last_buffers {
                set error [expr {abs([one_group_latency $groups $group $references $extra_command] - $latest)}]
                if {![dict exists $best $group] || $error < [lindex [dict get $best $group] 1]} {
                    dict set best $group [list $size $error]
                }
            }
        }
        dict for {group buffers} $last_buffers {
            lassign [dict get $best $group] size error
            foreach buffer $buffers {
                $buffer swapMaster [[ord::get_db] findMaster $size]
            }
            puts [format "clock: %s ends with %s, %.1f ps from the target" $group $size [expr {$error * 1e12}]]
        }
        estimate_parasitics -placement
    }
    puts "clock: $added balance buffers"
}
