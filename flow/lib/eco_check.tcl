# Checker pass of the ECO route, in a session of its own after each round
# (eco_route.tcl): the round's DEF is read into a new database and the
# router's checker runs over the round's nets and 2 um round them. On
# route_ninth's top the same pass, run in the route's own session after the
# held nets were made regular again, found 5 markers in its first round, and
# sign-off's routing check then found 8 others between routed and held nets
# (corner spacing on M2, M3 and M4, end-of-line spacing and keep-out on M3);
# over the same boxes on the stage's database, a session of its own found
# those 8 as well. A marker that touches a checked box's edge is left out.
# The nets of each marker that holds a net of the round are
# routed again in another round (the ECO stage starts it), unless this is
# the last round allowed or the markers are those of the round before. When
# no round follows, this session checks that every held net kept the wire
# length that it had in the ECO stage and that every routed net has a wire,
# and writes the database of the stage, 5_3_eco.odb, or of its pass
# (ECO_OUT).
#
# ECO_DEF_OUT names the round's DEF and ECO_TOUCHED, ECO_EARLIER, ECO_ROUND,
# ECO_LENGTHS, ECO_CONNECT and ECO_CORE are as for eco_route.tcl; ECO_LAST
# names a file of the last round's marker places, ECO_NEXT the file of nets
# for another round, ECO_FINAL is 1 in the last round allowed.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] extract_rc.tcl]

read_eco_def $::env(ECO_DEF_OUT) $::env(ECO_CORE) $::env(ECO_CONNECT)
set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set touched [read_net_list $::env(ECO_TOUCHED)]
set earlier [read_net_list $::env(ECO_EARLIER)]
if {[dict size $touched] == 0} {
    flow_fail "eco check: no net in the round"
}
set lengths [read_wire_lengths $::env(ECO_LENGTHS)]

set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set pshape [odb::dbWirePathShape]
proc round_markers {round nets} {
    set block [ord::get_db_block]
    set margin 2000
    set areas {}
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        # The wire's extent, from its shapes
        set x0 {}
        $::itr begin $wire
        while {[$::itr getNextPath $::path]} {
            while {[$::itr getNextShape $::pshape]} {
                set shape [$::pshape cget -shape]
                if {$x0 eq ""} {
                    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
                } else {
                    set x0 [expr {min($x0, [$shape xMin])}]
                    set y0 [expr {min($y0, [$shape yMin])}]
                    set x1 [expr {max($x1, [$shape xMax])}]
                    set y1 [expr {max($y1, [$shape yMax])}]
                }
            }
        }
        if {$x0 eq ""} {
            continue
        }
        lappend areas [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                           [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
    # Overlapping areas merge
    set merged 1
    while {$merged} {
        set merged 0
        set out {}
        foreach area $areas {
            set joined 0
            for {set i 0} {$i < [llength $out]} {incr i} {
                lassign [lindex $out $i] ax0 ay0 ax1 ay1
                lassign $area bx0 by0 bx1 by1
                if {$bx0 <= $ax1 && $bx1 >= $ax0 && $by0 <= $ay1 && $by1 >= $ay0} {
                    lset out $i [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
                                     [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
                    set joined 1
                    set merged 1
                    break
                }
            }
            if {!$joined} {
                lappend out $area
            }
        }
        set areas $out
    }
    set found {}
    set count 0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach area $areas {
        set file [file join $::report_dir eco_check_${round}_[incr count].rpt]
        lassign $area x0 y0 x1 y1
        drt::check_drc -box [list $x0 $y0 $x1 $y1] -output_file $file
        if {![file readable $file]} {
            flow_fail "eco route: the checker wrote no report for round $round"
        }
        set channel [open $file]
        set text [read $channel]
        close $channel
        foreach record [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
            if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $record -> mx0 my0 mx1 my1]} {
                flow_fail "eco route: unread marker in $file: [string range $record 0 200]"
            }
            set edge 0.05
            if {$mx0 - double($x0) / $dbu < $edge || $my0 - double($y0) / $dbu < $edge ||
                double($x1) / $dbu - $mx1 < $edge || double($y1) / $dbu - $my1 < $edge} {
                continue
            }
            set names {}
            foreach {match name} [regexp -all -inline {net:(\S+)} $record] {
                lappend names $name
            }
            set ours 0
            foreach name $names {
                if {[dict exists $nets $name]} {
                    set ours 1
                }
            }
            if {$ours} {
                lappend found [list [string trim [lindex [split $record \n] 0]] $names [list $mx0 $my0]]
            }
        }
    }
    return $found
}

set found [round_markers $round $touched]
set next {}
foreach marker $found {
    lassign $marker kind names place
    puts "eco route: round $round, marker $kind at $place um on $names"
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set next $name 1
        }
    }
}
puts "eco route: round $round, [llength $found] checker markers on the round's nets"
set places [lsort [lmap marker $found {list [lindex $marker 0] [lindex $marker 2]}]]
set last {}
if {[file readable $::env(ECO_LAST)]} {
    set channel [open $::env(ECO_LAST)]
    set last [string trim [read $channel]]
    close $channel
}
if {[llength $found] > 0 && $::env(ECO_FINAL) != 1 && $places ne $last} {
    # Another round, from this round's DEF
    set channel [open $::env(ECO_NEXT) w]
    puts $channel [join [dict keys $next] \n]
    close $channel
    set channel [open $::env(ECO_LAST) w]
    puts $channel $places
    close $channel
    puts "eco route: round $round continues with [dict size $next] nets"
    exit 0
}
if {[llength $found] > 0} {
    puts "eco route: [llength $found] checker markers left after round $round[expr {$places eq $last ? ", the same as in the round before" : ""}]"
}
puts "eco route: [llength $found] routing markers after the route of the touched nets"

# Every held net as it was, every routed net with a wire
set lost 0
set checked 0
dict for {name length} $lengths {
    if {[dict exists $touched $name] || [dict exists $earlier $name]} {
        continue
    }
    incr checked
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getSWires]] > 0 ||
        [$net getWire] eq "NULL" || [[$net getWire] length] != $length} {
        puts "eco route: net $name lost or changed its wires"
        incr lost
    }
}
if {$lost > 0} {
    flow_fail "$lost routed nets that no edit touched lost or changed their wires"
}
foreach name [concat [dict keys $touched] [dict keys $earlier]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        flow_fail "eco route: net $name has no wire after the route"
    }
}
set all [dict size [dict merge $touched $earlier]]
puts "eco route: $checked routed nets checked, none lost or changed its wires; $all nets routed in $round rounds"

# The kit's via resistances, which the DEF does not carry (extract_rc.tcl)
set_cut_resistances
global_connect
check_placement -verbose
check_supply 1
# The pass's database (eco.tcl)
save_stage [expr {[info exists ::env(ECO_OUT)] && $::env(ECO_OUT) ne "" ? $::env(ECO_OUT) : "5_3_eco"}]
