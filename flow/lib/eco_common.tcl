# Procedures that the ECO stage's sessions share (eco.tcl and the scripts it
# sources, eco_hold.tcl, eco_swaps.tcl, eco_clock_swaps.tcl, eco_route.tcl,
# eco_check.tcl, eco_port_clock.tcl), and the sessions that the stage's
# scripts start (swap_session, parallel_sessions)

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
# swaps found so far, and the clock edits if there are any. Used by
# eco_hold.tcl, eco_clock_swaps.tcl and eco_port_clock.tcl.
proc load_mode_session {mode corner spef swaps} {
    set sdc [file join $::flow_dir .. constraints $::level $mode.sdc]
    if {![file readable $sdc]} {
        flow_fail "no constraints for mode $mode: $sdc"
    }
    read_db [file join $::build_dir [expr {[info exists ::env(ECO_BASE)] && $::env(ECO_BASE) ne "" ? $::env(ECO_BASE) : "5_2_route"}].odb]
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
    apply_clock_edits
}

# The clock edits of the top's port-register step (eco_port_clock.tcl), from
# the file that ECO_CLOCK_EDITS names, if it does, one Tcl list a line:
#   insert CELL MASTER LOAD_PIN X Y ORIENT: a cell whose output takes the
#     load pin (instance/pin) off its net and whose input joins that net
#   move INSTANCE X Y ORIENT: an instance placed anew
# (database units). The ECO stage's session makes them in its database, and
# every later session of the stage makes the same ones in its own, before
# it reads any timing; the new nets have no parasitics there, and their
# cells stand beside the pins that they drive. Returns the lines applied.
proc apply_clock_edits {} {
    if {![info exists ::env(ECO_CLOCK_EDITS)] || $::env(ECO_CLOCK_EDITS) eq ""} {
        return {}
    }
    set file $::env(ECO_CLOCK_EDITS)
    if {![file readable $file]} {
        flow_fail "no clock edits $file"
    }
    set block [ord::get_db_block]
    set channel [open $file]
    set applied {}
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        switch -- [lindex $line 0] {
            insert {
                if {[llength $line] != 7} {
                    flow_fail "unread line in $file: $line"
                }
                lassign $line - name master_name pin_name x y orient
                set master [[ord::get_db] findMaster $master_name]
                set pin [$block findITerm $pin_name]
                if {$master eq "NULL" || $pin eq "NULL" || [$pin getNet] eq "NULL" ||
                    [$block findInst $name] ne "NULL"} {
                    flow_fail "clock edit $line in $file names no master or connected pin, or a cell that exists"
                }
                set net [$pin getNet]
                set cell [odb::dbInst_create $block $master $name]
                $cell setOrient $orient
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                set out [odb::dbNet_create $block ${name}_net]
                $out setSigType CLOCK
                $pin disconnect
                $pin connect $out
                [$cell findITerm Y] connect $out
                [$cell findITerm A] connect $net
            }
            move {
                if {[llength $line] != 5} {
                    flow_fail "unread line in $file: $line"
                }
                lassign $line - name x y orient
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    flow_fail "clock edit $line in $file names no instance"
                }
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
            default {
                flow_fail "unread line in $file: $line"
            }
        }
        lappend applied $line
    }
    close $channel
    return $applied
}

# Free sites of the rows for cells that an ECO step adds: every row's
# occupied spans, from every instance and placement blockage over it, and a
# clock net's wires on the pin layers, which keep cells off (the ECO stage
# routes again any net whose wire crosses a new cell there, and the clock
# nets should keep their routes). Sets ::rows, ::taken, ::row_height and
# ::row_origin for take and free_place.
proc init_free_sites {} {
    set block [ord::get_db_block]
    set ::rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    set ::row_height [expr {[lindex $::rows 0 4] - [lindex $::rows 0 2]}]
    set ::row_origin [lindex [lsort -integer -index 2 $::rows] 0 2]
    set ::taken {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
            continue
        }
        foreach shape [pin_layer_shapes [$net getWire]] {
            take {*}$shape
        }
    }
}

proc take {lx ly ux uy} {
    set y [expr {$ly - ($ly - $::row_origin) % $::row_height}]
    for {} {$y < $uy} {incr y $::row_height} {
        dict lappend ::taken $y [list $lx $ux]
    }
}

# The nearest free place for a cell of this width to (x, y), with a site
# kept free each side, in the rows up to 20 rows away and 30 um along them
proc free_place {width x y} {
    set best {}
    foreach entry $::rows {
        lassign $entry row lx ly ux uy site orient
        if {abs($ly - $y) > 20 * $::row_height} {
            continue
        }
        set spans [expr {[dict exists $::taken $ly] ? [lsort -integer -index 0 [dict get $::taken $ly]] : {}}]
        set start $lx
        foreach span [concat $spans [list [list $ux $ux]]] {
            lassign $span from to
            set gap_lx [expr {max($start, $lx)}]
            set gap_ux [expr {min($from, $ux)}]
            # Sites in the gap, one kept free at each end
            set first [expr {$lx + (($gap_lx - $lx + $site - 1) / $site + 1) * $site}]
            set last [expr {$lx + (($gap_ux - $lx) / $site - 1) * $site - $width}]
            if {$last >= $first} {
                set at [expr {min(max($x - $width / 2, $first), $last)}]
                set at [expr {$lx + (($at - $lx) / $site) * $site}]
                if {$at < $first} {
                    incr at $site
                }
                if {$at <= $last} {
                    set distance [expr {abs($at + $width / 2 - $x) + abs($ly - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $at $ly $orient]
                    }
                }
            }
            set start [expr {max($start, $to)}]
        }
    }
    if {$best eq ""} {
        return {}
    }
    return [lrange $best 1 end]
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

# A session of a swap script with the given environment: its list of swaps
# is applied to the stage's database and added to the stage's list, which
# the next session starts from. Returns the number of swaps.
proc swap_session {what script env swaps log} {
    file delete $swaps
    if {[catch {exec env {*}$env ECO_SWAPS_BASE=$::swaps_file ECO_SPEF=$::spef ECO_SWAPS=$swaps \
            openroad -exit -no_init -threads $::env(THREADS) \
            [file join $::flow_dir lib $script] > $log 2>@1} message]} {
        flow_fail "$what: $message (log in $log)"
    }
    if {![file readable $swaps]} {
        flow_fail "$what wrote no list"
    }
    set lines [apply_swaps $swaps]
    set channel [open $::swaps_file a]
    foreach line $lines {
        puts $channel $line
    }
    close $channel
    return [llength $lines]
}

# Sessions side by side, each {what log script env}: each writes its log
# through the shell, so that the pipe stays empty; one that fails stops the
# stage
proc parallel_sessions {jobs} {
    set running {}
    foreach job $jobs {
        lassign $job what log script env
        set channel [open |[list sh -c {log=$1; shift; exec "$@" > "$log" 2>&1} sh $log \
                                env {*}$env openroad -exit -no_init -threads 2 \
                                [file join $::flow_dir lib $script]] r]
        lappend running [list $channel $what $log]
    }
    foreach entry $running {
        lassign $entry channel what log
        read $channel
        if {[catch {close $channel} message]} {
            flow_fail "$what: $message (log in $log)"
        }
    }
}
