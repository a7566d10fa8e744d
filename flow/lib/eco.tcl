# ECO stage on the routed database: timing repair by threshold-voltage swaps
# on extracted parasitics (chosen in a session of their own, applied here by
# odb), the level's own edits, and a new route of the nets that the edits
# touched. The nets at the detailed router's last markers are
# listed and left as routed.
source [file join [file dirname [info script]] common.tcl]

# Parasitics of the routed database, extracted in a session of its own
set spef [file join $build_dir 5_2_route.spef]
file mkdir [file join $build_dir logs]
set ::env(EXTRACT_STAGE) 5_2_route
set ::env(EXTRACT_SPEF) $spef
if {[catch {exec openroad -exit -no_init -threads $::env(THREADS) \
        [file join $flow_dir lib extract.tcl] > [file join $build_dir logs eco_extract.log] 2>@1} message]} {
    flow_fail "extraction of 5_2_route: $message"
}
if {![file exists $spef] || [file size $spef] == 0} {
    flow_fail "extraction of 5_2_route wrote no parasitics"
}

load_stage_corners 5_2_route
read_constraints 1
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
# SLVT cells, barred ahead of routing, are free for the swaps here: the
# specification allows up to 32% of the cells in SLVT, and the flow uses none
# before this stage.
set_dont_use [lsearch -all -inline -not -exact $dont_use_cells *_SL]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Nets at the detailed router's remaining markers
set report [file join $report_dir detail_route.drc.rpt]
if {![file readable $report]} {
    flow_fail "no detailed route report $report"
}
set channel [open $report]
set markers 0
set marked {}
foreach line [split [read $channel] \n] {
    if {[string match "*violation type*" $line]} {
        incr markers
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set marked $name $net
        }
    }
}
close $channel
puts "eco: $markers markers left by the detailed router, on [dict size $marked] signal nets"

# The router can stop on a pin without an access point (DRT-1231), on a net
# that wasn't touched: that net loses its wires too, and the route starts
# again, at most five times. Markers left stay in the database for sign-off's
# routing check to report; the stage says how many.
proc route_again {nets report iterations} {
    set block [ord::get_db_block]
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set round 0
    while 1 {
        incr round
        utl::redirectStringBegin
        set failed [catch {detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1} message]
        set log [utl::redirectStringEnd]
        puts -nonewline $log
        if {!$failed} {
            break
        }
        if {$round >= 5 || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
            flow_fail "detailed route of the ECO: $message"
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            flow_fail "detailed route of the ECO: no instance for pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        puts "eco: round $round stopped at $pin, routing [$net getName] again"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set violations [detailed_route_num_drvs]
    puts "eco: $violations routing markers after the ECO route"
    return $violations
}
# They are not routed again. On the lane's third route every new route of
# them stopped on DRT-1231 (dr_data[73]_reg/SI without an access point),
# after 20 to 40 minutes: on fresh guides the router tore up far more than
# these nets (895 markers in its first pass, 190 after 25), and on the
# guides kept from the global-route stage it stopped the same way. The
# markers stay for sign-off's routing check.
dict for {name net} $marked {
    puts "eco: marker net $name left as routed"
}

# The swaps, found in a session of their own (eco_swaps.tcl), whose
# database is dropped: there the global router's incremental mode took the
# detailed wires off every net at a cell that the resizer tried. Here they
# are applied to the routed database by odb, which keeps every wire.
set swaps_file [file join $build_dir eco_swaps.txt]
file delete $swaps_file
set ::env(ECO_SPEF) $spef
set ::env(ECO_SWAPS) $swaps_file
if {[catch {exec openroad -exit -no_init -threads $::env(THREADS) \
        [file join $flow_dir lib eco_swaps.tcl] > [file join $build_dir logs eco_swaps.log] 2>@1} message]} {
    flow_fail "swap search: $message (log in [file join $build_dir logs eco_swaps.log])"
}
if {![file readable $swaps_file]} {
    flow_fail "the swap search wrote no list"
}
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}
report_stage eco_before

# Every instance and wire before the edits, to find what they touched
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set routed {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set routed [$net getName] [[$net getWire] length]
    }
}

set channel [open $swaps_file]
set swaps 0
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 2} {
        flow_fail "unread line in $swaps_file: $line"
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        flow_fail "swap $line names no instance or master"
    }
    if {![$inst swapMaster $master]} {
        flow_fail "swap $line refused"
    }
    incr swaps
}
close $channel
puts "eco: $swaps threshold-voltage swaps applied"
source [file join $level_dir eco.tcl]
# No detailed placement here: the swaps keep every outline, and after them
# it moved cells on the lane's third route, whose six nets then needed a new
# route. A level's own edits that add or resize cells legalise them.
report_stage eco

# Nets whose pins changed or moved lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        # The same cell in another flavour keeps its wires
        regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
        regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} new_base
        if {$base eq $new_base && $location eq [$inst getLocation]} {
            continue
        }
    }
    if {[dict exists $before $name]} {
        puts "eco: $name changed from [dict get $before $name] to [[$inst getMaster] getName] [$inst getLocation]"
    } else {
        puts "eco: $name is new, [[$inst getMaster] getName] at [$inst getLocation]"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
puts "eco: [dict size $touched] nets touched by the edits"
if {[dict size $touched] > 0} {
    route_again $touched [file join $report_dir eco_edit_route.drc.rpt] 25
}
# Every other routed net keeps its wires as they were
set lost 0
dict for {name length} $routed {
    if {[dict exists $touched $name]} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [[$net getWire] length] != $length} {
        puts "eco: net $name lost or changed its wires"
        incr lost
    }
}
if {$lost > 0} {
    flow_fail "$lost routed nets that no edit touched lost or changed their wires"
}
puts "eco: [dict size $routed] routed nets checked, none lost or changed its wires"
check_placement -verbose
check_supply 1

# The finishing stage extracts and reports the result. Extraction here would
# drop the router's patches (min-area and spacing fixes) from the wires.
save_stage 5_3_eco
