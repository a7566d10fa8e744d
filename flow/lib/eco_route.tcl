# ECO route of only the nets that the ECO stage's edits touched, in a session
# of its own. The detailed router tears up any net it can reach: on a routed
# database read back it finds false markers at its tiles' edges and moves the
# nets around them (404 markers in its first pass on the top, and 571 other
# nets changed with their guides cleared, runs/top_hold_trials.rst). Here
# every other routed net is held as a special net, whose wires the router
# takes as fixed shapes and never routes, so it can only route the touched
# nets around them.
#
# The database comes from the DEF that the ECO stage writes after its edits,
# with the touched nets' wires taken off. Each held net's wire is detached,
# its shapes are copied into special wires, and the net is marked special;
# after the route the copies go, the wire is attached again and the mark is
# cleared. (On a database read from .odb, the same session stopped with a
# double free at the end of the detailed route; read from the DEF it did not.)
#
# A session routes one round and writes its result as a DEF. The router
# does not apply every rule against the held nets' special wiring, so a
# session of the checker (eco_check.tcl) reads that DEF afterwards, and may
# ask for another round on the nets of its markers; that round starts a new
# session of this script from the DEF, since in one session a second global
# route left a net's guides short of its pins (DRT-0218). The checker's
# session also checks the held nets and writes the stage's database.
#
# ECO_DEF names the DEF, ECO_TOUCHED a file of the nets to route,
# ECO_ROUND the round, ECO_EARLIER a file of the nets routed in earlier
# rounds, ECO_DEF_OUT the DEF written, ECO_LENGTHS a file of every other
# routed net's name and wire length in the ECO stage, ECO_CONNECT a file of
# the database's global connection rules (net, instance pattern, pin
# pattern), ECO_CORE the core area (database units), ECO_ITERATIONS the
# router's last iteration.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

read_eco_def $::env(ECO_DEF) $::env(ECO_CORE) $::env(ECO_CONNECT)
set block [ord::get_db_block]

set touched [read_net_list $::env(ECO_TOUCHED)]
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        if {$::env(ECO_ROUND) == 1} {
            flow_fail "eco route: touched net $name still has a wire"
        }
        odb::dbWire_destroy [$net getWire]
    }
}
set earlier [read_net_list $::env(ECO_EARLIER)]
set round $::env(ECO_ROUND)
if {[dict size $touched] == 0} {
    flow_fail "eco route: no touched net"
}

set lengths [read_wire_lengths $::env(ECO_LENGTHS)]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Every other routed net as the ECO stage had it
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL" ||
        [dict exists $touched [$net getName]] || [dict exists $earlier [$net getName]]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $lengths $name] || [dict get $lengths $name] != [[$net getWire] length]} {
        flow_fail "eco route: net $name read from the DEF differs from the ECO stage's"
    }
}

# One round: hold every routed net outside the round's nets, route those,
# and let the held nets go again
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set pshape [odb::dbWirePathShape]
proc route_round {round nets} {
    set block [ord::get_db_block]
    set held {}
    set boxes 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {[dict exists $nets [$net getName]] || $wire eq "NULL"} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $::itr begin $wire
        while {[$::itr getNextPath $::path]} {
            while {[$::itr getNextShape $::pshape]} {
                set shape [$::pshape cget -shape]
                if {[$shape isVia]} {
                    set point [$::pshape cget -point]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
                } else {
                    set layer [$shape getTechLayer]
                    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
                    # The router reads a special box as a path along its even
                    # side: a box odd both ways goes in as two that overlap
                    if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
                        odb::dbSBox_create $swire $layer $x0 $y0 [expr {$x1 - 1}] $y1 STRIPE
                        odb::dbSBox_create $swire $layer [expr {$x0 + 1}] $y0 $x1 $y1 STRIPE
                    } else {
                        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
                    }
                }
                incr boxes
            }
        }
        $net clearGuides
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $swire]
    }
    puts "eco route: round $round, [llength $held] nets held as special, with $boxes shapes; [dict size $nets] nets to route"
    global_route -verbose
    detailed_route -output_drc [file join $::report_dir eco_edit_route_$round.drc.rpt] \
        -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1
    puts "eco route: round $round, [detailed_route_num_drvs] routing markers after the route"
    foreach entry $held {
        lassign $entry net wire swire
        odb::dbSWire_destroy $swire
        $wire attach $net
        $net clearSpecial
    }
    return [llength $held]
}

set held_count [route_round $round $touched]
if {$round == 1 && $held_count != [dict size $lengths]} {
    flow_fail "eco route: $held_count nets held, but the ECO stage had [dict size $lengths] other routed nets"
}
write_def $::env(ECO_DEF_OUT)
puts "eco route: round $round written"
