# Procedures that the ECO stage's sessions share (eco.tcl and the scripts it
# sources, eco_hold.tcl, eco_swaps.tcl, eco_clock_swaps.tcl, eco_route.tcl,
# eco_check.tcl)

# Apply a list of threshold-voltage swaps (instance and new master, one Tcl
# list a line) to the database by odb; every line must name an instance and
# a master that the instance takes. Returns the lines applied.
proc apply_swaps {file} {
    set block [ord::get_db_block]
    set channel [open $file]
    set applied {}
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 2} {
            flow_fail "unread line in $file: $line"
        }
        lassign $line name master_name
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            flow_fail "swap $line in $file names no instance or master"
        }
        if {![$inst swapMaster $master]} {
            flow_fail "swap $line in $file refused"
        }
        lappend applied $line
    }
    close $channel
    return $applied
}

# The shapes of a wire on the pin layers (M1 and M2, and the vias above M1
# and M2), each as {xMin yMin xMax yMax}
proc pin_layer_shapes {wire} {
    set tech [ord::get_db_tech]
    set pin_layers [list [$tech findLayer M1] [$tech findLayer M2]]
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set pshape [odb::dbWirePathShape]
    set shapes {}
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $pshape]} {
            set shape [$pshape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                if {[$via getBottomLayer] ni $pin_layers} {
                    continue
                }
            } elseif {[$shape getTechLayer] ni $pin_layers} {
                continue
            }
            lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# The ECO route's database from a DEF that the ECO stage or a round wrote:
# the physical views, the DEF, the core area (database units), which the DEF
# does not carry (read from it, the core is the rows' extent: 29,916 um2 for
# the top's 121,270), and the database's global connection rules from
# connect_file (net, instance pattern, pin pattern a line), which live in the
# database and not in the DEF. Used by eco_route.tcl and eco_check.tcl.
proc read_eco_def {def core_box connect_file} {
    read_physical_views
    read_def $def
    set block [ord::get_db_block]
    if {[llength $core_box] != 4} {
        flow_fail "eco route: unread core area $core_box"
    }
    set core [odb::Rect]
    $core init {*}$core_box
    $block setCoreArea $core
    set channel [open $connect_file]
    set rules 0
    foreach line [split [string trim [read $channel]] \n] {
        if {[llength $line] != 3} {
            flow_fail "eco route: unread connection rule $line"
        }
        lassign $line net_name inst_pattern pin_pattern
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            flow_fail "eco route: connection rule for $net_name, which the DEF lacks"
        }
        set kind [expr {[$net getSigType] eq "GROUND" ? "-ground" : "-power"}]
        add_global_connection -net $net_name -inst_pattern $inst_pattern -pin_pattern $pin_pattern $kind
        incr rules
    }
    close $channel
    if {$rules == 0} {
        flow_fail "eco route: no global connection rule"
    }
}

# Net names from a file, one a line (a missing file reads as none), as a
# dict of name to net; every name must be in the database
proc read_net_list {file} {
    set block [ord::get_db_block]
    set nets {}
    if {![file readable $file]} {
        return $nets
    }
    set channel [open $file]
    foreach name [split [string trim [read $channel]] \n] {
        if {$name eq ""} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            flow_fail "eco route: net $name of $file is not in the database"
        }
        dict set nets $name $net
    }
    close $channel
    return $nets
}

# A session that times one mode at one corner on the routed database: the
# stage's database, that corner's views, the mode's sign-off SDC (every
# object must be found), propagated clocks, the given parasitics and the
# swaps found so far. Used by eco_hold.tcl and eco_clock_swaps.tcl.
proc load_mode_session {mode corner spef swaps} {
    set sdc [file join $::flow_dir .. constraints $::level $mode.sdc]
    if {![file readable $sdc]} {
        flow_fail "no constraints for mode $mode: $sdc"
    }
    read_db [file join $::build_dir 5_2_route.odb]
    read_timing_views $corner
    set ::clock_tree_built 1
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        flow_fail "SDC $sdc: $message"
    }
    if {[regexp -all -line {^\[WARNING STA-\d+\].* not found\.?$} $log] > 0} {
        flow_fail "SDC $sdc: objects not found"
    }
    set_propagated_clock [all_clocks]
    read_spef $spef
    apply_swaps $swaps
}

# Every other routed net's wire length in the ECO stage, from the file that
# the stage writes (name and length a line), as a dict
proc read_wire_lengths {file} {
    set channel [open $file]
    set lengths {}
    foreach line [split [string trim [read $channel]] \n] {
        if {[llength $line] != 2} {
            flow_fail "eco route: unread length line $line"
        }
        dict set lengths {*}$line
    }
    close $channel
    return $lengths
}
