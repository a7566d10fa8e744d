# Flat chamoli_pmu in OpenSTA: both levels' netlists, their parasitics and one mode

# Settings come from the environment, so that make variables reach every session
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

# Result lines: a missed limit fails the run, a budget is only reported
set ::failures 0

proc judge {label value limit passed {unit ps}} {
    if {$passed} {
        set verdict pass
    } else {
        set verdict FAIL
        incr ::failures
    }
    puts [format "%-44s %12s %-2s  limit %-14s %s" $label $value $unit $limit $verdict]
}

proc budget {label value limit passed {unit ps}} {
    set verdict [expr {$passed ? "within" : "OVER"}]
    puts [format "%-44s %12s %-2s  budget %-13s %s" $label $value $unit $limit $verdict]
}

proc note {message} {
    puts "note: $message"
}

proc ps {value} {
    return [format %.1f $value]
}

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
cd $project_dir

set mode [setting MODE func]
set corner [setting CORNER SS]
if {$mode ni {func shift capture}} {
    stop "MODE must be func, shift or capture, not '$mode'"
}
if {$corner ni {SS TT FF}} {
    stop "CORNER must be SS, TT or FF, not '$corner'"
}
set top_netlist [setting TOP_NETLIST build/chamoli_pmu/6_final.v]
set lane_netlist [setting LANE_NETLIST build/merge_lane/6_final.v]
set top_spef [setting TOP_SPEF_$corner build/chamoli_pmu/6_final.spef]
set lane_spef [setting LANE_SPEF_$corner build/merge_lane/6_final.spef]
set sdc_dir [setting SDC_DIR constraints/chamoli_pmu]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# The kit's combinational Liberty has timing groups on outputs
suppress_msg 1212

# Kit and macro views, slow or fast; the SRAMs have a typical view only
proc read_views {corner} {
    set directory [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
    foreach vt {RVT LVT SLVT} {
        lappend files $directory/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $directory/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $directory/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $directory/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $directory/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro {fakeram7_128x64 fakeram7_64x256 fakeram_256x128} {
        lappend files $directory/$macro.lib
    }
    foreach file $files {
        if {![file readable $file]} {
            stop "Liberty $file is missing"
        }
        read_liberty $file
    }
}

# Run a command and return what it printed, so that its warnings can be judged
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set log [sta::redirect_string_end]
    if {$failed} {
        puts -nonewline $log
        stop $message
    }
    return $log
}

proc warnings_in {log} {
    return [regexp -all -inline -line {^Warning.*$} $log]
}

proc reject_warnings {log what} {
    set problems [warnings_in $log]
    foreach line [lrange $problems 0 19] {
        puts $line
    }
    # A generated clock that its master does not reach has no source latency,
    # and its registers would be measured from the clock gate, not test_clk
    if {[regexp {Warning 1062} $log]} {
        stop "a generated clock has no path from its master clock, so its arrivals would lack the source latency"
    }
    if {[llength $problems] > 0} {
        stop "[llength $problems] warning(s) while $what"
    }
}

# Physical-only cells have no Liberty and are expected as black boxes
proc is_physical_only {master} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} $master]
}

proc load_flat_design {} {
    foreach file [list $::top_netlist $::lane_netlist] {
        if {![file readable $file]} {
            stop "netlist $file is missing"
        }
    }
    read_views $::corner

    # The lane's netlist is read last, so that it replaces any stub of
    # merge_lane in the top's
    set log [captured {
        read_verilog $::top_netlist
        read_verilog $::lane_netlist
        link_design chamoli_pmu
    }]
    set problems {}
    foreach line [warnings_in $log] {
        if {[regexp {module (\S+) not found} $line -> master] && [is_physical_only $master]} {
            continue
        }
        lappend problems $line
    }
    foreach line [lrange $problems 0 19] {
        puts $line
    }
    if {[llength $problems] > 0} {
        stop "[llength $problems] warning(s) while linking the two netlists"
    }

    # Every leaf cell is timed, the four lanes are whole and alike
    set black_boxes 0
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne ""} {
            continue
        }
        if {![is_physical_only [get_property $cell ref_name]]} {
            puts "no Liberty cell: [get_full_name $cell] ([get_property $cell ref_name])"
            incr black_boxes
        }
    }
    if {$black_boxes > 0} {
        stop "$black_boxes instance(s) without a timing view"
    }
    set sizes {}
    foreach lane $::lanes {
        set cell [get_cells -quiet $lane]
        if {$cell eq "" || [get_property $cell ref_name] ne "merge_lane"} {
            stop "$lane is not an instance of merge_lane in $::top_netlist"
        }
        lappend sizes [llength [get_cells -quiet $lane/*]]
    }
    if {[lindex $sizes 0] == 0 || [llength [lsort -unique $sizes]] != 1} {
        stop "the lane instances hold $sizes cells; the lane netlist was not linked into all four"
    }
    puts "linked: [llength [get_cells -hierarchical *]] instances, [lindex $sizes 0] in each lane"
}

# The top's SPEF, then the lane's under each instance. A set_load read after
# the SPEF is timed wrongly, so all of them are read again after the SDC.
# Reading the top's alone again would cut the nets that cross into a lane.
proc read_parasitics {} {
    if {[setting NO_PARASITICS 0]} {
        note "no parasitics read (NO_PARASITICS=1): wires have no delay, figures are for development only"
        return
    }
    foreach file [list $::top_spef $::lane_spef] {
        if {![file readable $file]} {
            stop "SPEF $file is missing (NO_PARASITICS=1 runs without, for development only)"
        }
    }
    set log [captured {
        read_spef $::top_spef
        foreach lane $::lanes {
            read_spef -path $lane $::lane_spef
        }
    }]
    reject_warnings $log "reading the SPEF files"
}

proc check_annotation {} {
    if {[setting NO_PARASITICS 0]} {
        return
    }
    set log [captured {report_parasitic_annotation}]
    set counts [regexp -all -inline -line {^Found (\d+) .*unannotated drivers} $log]
    if {[llength $counts] == 0} {
        stop "report_parasitic_annotation printed no count that could be read"
    }
    set missing 0
    foreach {line count} $counts {
        incr missing $count
    }
    puts -nonewline $log
    if {$missing > 0} {
        # A driver whose net reaches no load has no wire to extract (the
        # inputs that the design does not read): it is counted apart
        set listing [captured {report_parasitic_annotation -report_unannotated}]
        set unloaded 0
        set shown 0
        foreach line [split [string trim $listing] \n] {
            set name [string trim $line]
            if {$name eq "" || [string match "Found *" $name] || [string match "*:" $name]} {
                continue
            }
            set net ""
            if {[get_ports -quiet $name] ne ""} {
                set net [get_nets -quiet $name]
            } else {
                set pin [get_pins -quiet $name]
                if {$pin ne ""} {
                    set net [get_nets -quiet -of_objects $pin]
                }
            }
            set loads {}
            if {$net ne ""} {
                set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
                set output [get_ports -quiet [get_full_name $net]]
                if {$output ne "" && [get_property $output direction] ne "input"} {
                    lappend loads $output
                }
            }
            if {$net ne "" && [llength $loads] == 0} {
                incr unloaded
                continue
            }
            if {$shown < 12} {
                puts "  $name"
                incr shown
            }
        }
        puts "$unloaded unannotated driver(s) reach no load"
        set missing [expr {$missing - $unloaded}]
    }
    if {$missing > 0} {
        if {[setting PARTIAL_PARASITICS 0]} {
            note "$missing driver(s) without full parasitics, accepted by PARTIAL_PARASITICS=1 for development only"
        } else {
            stop "$missing driver(s) without full parasitics"
        }
    }
}

# The mode's SDC, with the tree taken as built so that port budgets count from
# the mean arrival
proc read_mode {} {
    set file [file join $::sdc_dir $::mode.sdc]
    if {![file readable $file]} {
        stop "SDC $file is missing"
    }
    puts "mode $::mode, corner $::corner, SDC $file"
    set ::clock_tree_built 1
    set log [captured {read_sdc $file}]
    reject_warnings $log "reading $file"
    set_propagated_clock [all_clocks]
    if {![setting NO_PARASITICS 0]} {
        read_parasitics
    }
    hold_gates_open
}

# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, which would
# leave every register behind it unclocked in shift. Its SE is set to 0 here
# instead, which keeps the same clock arcs, and its enable check is cut,
# because the enable does not matter while the gate is held open.
proc hold_gates_open {} {
    set held {}
    foreach cell [get_cells -quiet -hierarchical * -filter "ref_name =~ ICG*"] {
        set enable [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
        set test_enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
        if {[sta::pin_sim_logic_value $enable] eq "1"} {
            stop "[get_full_name $cell] has its ENA held at 1, which the timer passes no rising edge through"
        }
        if {[sta::pin_sim_logic_value $test_enable] eq "1"} {
            lappend held $cell $test_enable
        }
    }
    if {[llength $held] == 0} {
        return
    }
    # The timer warns, once it propagates constants again, that SE now
    # differs from the value scan_en gives it
    captured {
        foreach {cell test_enable} $held {
            set_case_analysis 0 $test_enable
            set_disable_timing -from CLK -to ENA $cell
        }
        sta::pin_sim_logic_value [lindex $held 1]
    }
    note "[expr {[llength $held] / 2}] clock gates held open by scan_en are timed with SE at 0 and no enable check"
}

# Timing from here on

proc update_timing {} {
    set log [captured {sta::worst_slack_cmd max}]
    reject_warnings $log "updating timing"
}

# Both levels with their parasitics in the mode's constraints, timed
proc timed_design {} {
    load_flat_design
    read_parasitics
    read_mode
    check_annotation
    update_timing
}

# The active edge of a register clock pin, empty for clock gates and the like
proc active_edge {pin} {
    set vertex [lindex [$pin vertices] 0]
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} {
            continue
        }
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
    }
    $edges finish
    return $active
}

# {clock {pin arrival}}: propagated arrival of each register's active edge in
# ps, midway between early and late, with the clock's own edge time in it.
# SRAM and clock gate pins are no tree sinks and are left out. Registers that
# no clock reaches, or whose launching edge cannot be found, are listed in
# ::unclocked.
proc register_arrivals {} {
    set found {}
    set ::unclocked {}
    foreach pin [all_registers -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {[string match fakeram* $master] || [string match ICG* $master]} {
            continue
        }
        set edge [active_edge $pin]
        if {$edge eq ""} {
            lappend ::unclocked [get_full_name $pin]
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop} [$path tag] -> clock]} {
                    continue
                }
                set time [expr {[$path arrival] * 1e12}]
                if {![dict exists $times $clock $side]} {
                    dict set times $clock $side $time
                } elseif {$side eq "min"} {
                    dict set times $clock $side [expr {min($time, [dict get $times $clock $side])}]
                } else {
                    dict set times $clock $side [expr {max($time, [dict get $times $clock $side])}]
                }
            }
            $paths finish
        }
        if {[dict size $times] == 0} {
            lappend ::unclocked [get_full_name $pin]
            continue
        }
        dict for {clock sides} $times {
            if {![dict exists $sides min] || ![dict exists $sides max]} {
                stop "[get_full_name $pin] has only one of its early and late arrivals on $clock"
            }
            dict lappend found $clock [get_full_name $pin] \
                [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
        }
    }
    return $found
}

# The level a register belongs to: a lane instance or top
proc owner {pin} {
    if {[regexp {^(u_lane[0-3])/} $pin -> lane]} {
        return $lane
    }
    return top
}

proc statistics {values} {
    set count [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    return [dict create count $count min $low max $high mean $mean skew [expr {$high - $low}]]
}

# Arrivals of one clock, split by owner
proc arrivals_by_owner {arrivals clock} {
    set split {}
    if {![dict exists $arrivals $clock]} {
        return $split
    }
    foreach {pin time} [dict get $arrivals $clock] {
        dict lappend split [owner $pin] $time
    }
    return $split
}

proc finish {} {
    if {$::failures > 0} {
        puts "RESULT FAIL $::mode $::corner: $::failures limit(s) missed"
        exit 1
    }
    puts "RESULT PASS $::mode $::corner"
    exit 0
}
