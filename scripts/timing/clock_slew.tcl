# Clock-tree slew of the flat chamoli_pmu against the SDCs' clock-path limits
source [file join [file dirname [info script]] flat_design.tcl]

# {value clock_patterns} for each clock-path limit in an SDC file
proc clock_slew_limits {file} {
    if {![file readable $file]} {
        stop "SDC $file is missing"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set limits {}
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        if {[regexp {^\s*set_max_transition\s} $command] && [regexp -- {-clock_path} $command]} {
            set flat [string map {\\\n " "} $command]
            if {![regexp {set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)} $flat -> value]} {
                stop "$file: cannot read the limit in: [string trim $flat]"
            }
            if {[regexp {\[all_clocks\]} $flat]} {
                set patterns *
            } elseif {[regexp {\[get_clocks\s+\{?([^\]\}]+)\}?\]} $flat -> names]} {
                set patterns [string trim $names]
            } else {
                stop "$file: cannot read the clocks in: [string trim $flat]"
            }
            lappend limits [list $value $patterns]
        }
        set command ""
    }
    return $limits
}

# A limit binds the tree in every mode, whichever of the level's SDC files
# sets it (the flow's SDC sets the top's)
proc level_limits {directory} {
    set files [lsort [glob -nocomplain -directory $directory *.sdc]]
    if {[llength $files] == 0} {
        stop "no SDC file in $directory"
    }
    set limits {}
    foreach file $files {
        foreach entry [clock_slew_limits $file] {
            lappend limits $entry
            puts "clock-path slew limit [lindex $entry 0] ps on clocks [lindex $entry 1] in $file"
        }
    }
    return $limits
}

set top_limits [level_limits $sdc_dir]
set lane_sdc_dir [setting LANE_SDC_DIR constraints/merge_lane]
set lane_limits [level_limits $lane_sdc_dir]
if {[llength $top_limits] == 0 && [llength $lane_limits] == 0} {
    stop "no SDC in $sdc_dir or $lane_sdc_dir limits clock-path slew (set_max_transition -clock_path)"
}

set start [clock seconds]
timed_design

# The lane's own limits bind every clock pin inside a lane, whatever the
# flat clock's name, because the lane's SDC knows only its clk port
proc limit_at {pin clocks} {
    set limit ""
    foreach entry $::top_limits {
        lassign $entry value patterns
        foreach clock $clocks {
            foreach pattern $patterns {
                if {[string match $pattern $clock] && ($limit eq "" || $value < $limit)} {
                    set limit $value
                }
            }
        }
    }
    if {[owner $pin] ne "top"} {
        foreach entry $::lane_limits {
            set value [lindex $entry 0]
            if {$limit eq "" || $value < $limit} {
                set limit $value
            }
        }
    }
    return $limit
}

set measured 0
set over {}
set worst 0
set kinds [dict create "register clock pins" 0 "other cell inputs" 0 "cell outputs" 0]
set worst_kind [dict create]
set worst_level [dict create top 0 lanes 0]
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin is_hierarchical]} {
        continue
    }
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
    }
    set name [get_full_name $pin]
    set limit [limit_at $name $clocks]
    if {$limit eq ""} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew < 0 || $slew > 1e20} {
        stop "no slew at clock pin $name"
    }
    incr measured
    set worst [expr {max($worst, $slew)}]
    if {[get_property $pin direction] eq "output"} {
        set kind "cell outputs"
    } elseif {[$pin liberty_port] ne "NULL" && [get_property [$pin liberty_port] is_register_clock]} {
        set kind "register clock pins"
    } else {
        set kind "other cell inputs"
    }
    dict incr kinds $kind
    set level [expr {[owner $name] eq "top" ? "top" : "lanes"}]
    if {$slew > [dict get $worst_level $level]} {
        dict set worst_level $level $slew
    }
    if {![dict exists $worst_kind $kind] || $slew > [dict get $worst_kind $kind]} {
        dict set worst_kind $kind $slew
    }
    if {$slew > $limit} {
        lappend over [list $slew $limit $name]
    }
}
if {$measured == 0} {
    stop "no clock pin falls under the SDC's clock-path slew limits"
}
puts [format "%-44s %12d" "clock pins measured" $measured]
dict for {kind count} $kinds {
    set largest [expr {[dict exists $worst_kind $kind] ? [ps [dict get $worst_kind $kind]] : "-"}]
    puts [format "  %-42s %12d, largest %s ps" $kind $count $largest]
}
puts [format "%-44s %12s ps" "largest clock-pin slew" [ps $worst]]
puts [format "  %-42s %12s ps" "in the top's own tree" [ps [dict get $worst_level top]]]
puts [format "  %-42s %12s ps" "in the lanes" [ps [dict get $worst_level lanes]]]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    lassign $entry slew limit name
    puts "  $name: [ps $slew] ps against $limit ps"
}
judge "clock pins over their slew limit" [llength $over] 0 [expr {[llength $over] == 0}] ""

puts "run time [expr {[clock seconds] - $start}] s"
finish
