# ECO stage on the routed database: timing repair by threshold-voltage swaps
# on extracted parasitics (chosen in a session of their own, applied here by
# odb), the level's own edits, and a new route of the nets that the edits
# touched. The nets at the detailed router's last markers are
# listed and left as routed.
#
# A level with clock edits (its eco_clock.tcl) or hold passes (its
# eco_hold.tcl) runs the stage in passes, each a process of its own that
# runs this script (eco_passes.tcl).
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
file mkdir [file join $build_dir logs]

proc env_or {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set eco_pass [env_or ECO_PASS ""]
set eco_base [env_or ECO_BASE 5_2_route]
set eco_out [env_or ECO_OUT 5_3_eco]
if {$eco_pass ni {"" clock main hold}} {
    flow_fail "unknown ECO pass $eco_pass"
}
# File names of the clock pass and of each hold pass carry its name
set eco_round [env_or ECO_HOLD_ROUND ""]
if {$eco_pass eq "hold" && ![string is integer -strict $eco_round]} {
    flow_fail "a hold pass without its number"
}
set eco_tag [dict get [list "" eco clock eco_clock main eco hold eco_hold_$eco_round] $eco_pass]

# A level with passes runs them from here (eco_passes.tcl), each in a
# process of its own that runs this script again
if {$eco_pass eq "" && ([file exists [file join $level_dir eco_clock.tcl]] ||
                        [file exists [file join $level_dir eco_hold.tcl]])} {
    source [file join $flow_dir lib eco_passes.tcl]
    exit 0
}
# The sessions of the stage read the pass's database (load_mode_session,
# eco_swaps.tcl) and the route's checker writes its result (eco_check.tcl)
set ::env(ECO_BASE) $eco_base
set ::env(ECO_OUT) $eco_out

# Parasitics of the routed database, extracted in a session of its own
set spef [file join $build_dir $eco_base.spef]
set ::env(EXTRACT_STAGE) $eco_base
set ::env(EXTRACT_SPEF) $spef
if {[catch {exec openroad -exit -no_init -threads $::env(THREADS) \
        [file join $flow_dir lib extract.tcl] > [file join $build_dir logs ${eco_tag}_extract.log] 2>@1} message]} {
    flow_fail "extraction of $eco_base: $message"
}
if {![file exists $spef] || [file size $spef] == 0} {
    flow_fail "extraction of $eco_base wrote no parasitics"
}

load_stage_corners $eco_base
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

# The touched nets are routed in a session of their own (eco_route.tcl),
# with every other routed net held as fixed shapes, from the DEF that this
# session writes once their wires are off. That session checks that every
# other net keeps its wires, and writes the stage's database.
proc route_alone {nets routed iterations} {
    set block [ord::get_db_block]
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set def [file join $::build_dir ${::eco_out}_edit.def]
    set touched_file [file join $::build_dir ${::eco_tag}_touched.txt]
    set lengths_file [file join $::build_dir ${::eco_tag}_lengths.txt]
    set connect_file [file join $::build_dir ${::eco_tag}_connect.txt]
    set channel [open $touched_file w]
    puts $channel [join [dict keys $nets] \n]
    close $channel
    set channel [open $lengths_file w]
    dict for {name length} $routed {
        if {![dict exists $nets $name]} {
            puts $channel [list $name $length]
        }
    }
    close $channel
    set channel [open $connect_file w]
    foreach rule [$block getGlobalConnects] {
        if {[$rule getRegion] ne "NULL"} {
            flow_fail "a global connection rule with a region, which the ECO route can't carry"
        }
        puts $channel [list [[$rule getNet] getName] [$rule getInstPattern] [$rule getPinPattern]]
    }
    close $channel
    write_def $def
    # The DEF has no core area: the route's session sets it from here
    set core [$block getCoreArea]
    set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    # Rounds: a session routes one (eco_route.tcl), and a session of the
    # checker (eco_check.tcl) may ask for another on the nets of its markers
    set earlier_file [file join $::build_dir ${::eco_tag}_earlier.txt]
    set last_file [file join $::build_dir ${::eco_tag}_last_markers.txt]
    file delete $earlier_file $last_file
    set rounds 4
    for {set round 1} {$round <= $rounds} {incr round} {
        set next_file [file join $::build_dir ${::eco_tag}_next_$round.txt]
        set def_out [file join $::build_dir ${::eco_out}_round_$round.def]
        file delete $next_file $def_out
        set env [list ECO_DEF=$def ECO_TOUCHED=$touched_file ECO_LENGTHS=$lengths_file \
                     ECO_CONNECT=$connect_file ECO_ITERATIONS=$iterations ECO_CORE=$core_box \
                     ECO_ROUND=$round ECO_EARLIER=$earlier_file ECO_LAST=$last_file \
                     ECO_NEXT=$next_file ECO_DEF_OUT=$def_out ECO_FINAL=[expr {$round == $rounds}]]
        # The round's route, then the checker on its DEF in a session of its own
        foreach script {eco_route eco_check} {
            set log [file join $::build_dir logs ${script}[string range $::eco_tag 3 end]_$round.log]
            if {[catch {exec env {*}$env openroad -exit -no_init -threads $::env(THREADS) \
                    [file join $::flow_dir lib $script.tcl] > $log 2>@1} message]} {
                flow_fail "ECO route, round $round ($script): $message (log in $log)"
            }
            set channel [open $log]
            set text [read $channel]
            close $channel
            if {$script eq "eco_route" && (![regexp {eco route: round \d+ written} $text] || ![file readable $def_out])} {
                flow_fail "ECO route, round $round: no DEF written (log in $log)"
            }
        }
        if {[regexp {eco route: round \d+ continues with (\d+) nets} $text -> count]} {
            if {![file readable $next_file]} {
                flow_fail "ECO route, round $round: no net list for the next round"
            }
            # The nets routed so far stay out of the next round's check
            set channel [open $touched_file]
            set routed_now [string trim [read $channel]]
            close $channel
            set channel [open $earlier_file a]
            puts $channel $routed_now
            close $channel
            file copy -force $next_file $touched_file
            set def $def_out
            puts "eco: ECO route round $round left markers; round [expr {$round + 1}] routes $count nets again"
            continue
        }
        break
    }
    if {![regexp {eco route: (\d+) routing markers after the route of} $text -> markers] ||
        ![regexp {eco route: \d+ routed nets checked, none lost} $text]} {
        flow_fail "ECO route: no result in $log"
    }
    puts "eco: [dict size $nets] touched nets routed alone, $markers routing markers after their route"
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
set swaps_file [file join $build_dir ${eco_tag}_swaps.txt]
file delete $swaps_file
set ::env(ECO_SPEF) $spef
set ::env(ECO_SWAPS) $swaps_file
if {$eco_pass in {clock hold}} {
    # The swap search comes in the main pass, on the clock edits; a hold
    # pass makes no swap
    close [open $swaps_file w]
} elseif {[catch {exec openroad -exit -no_init -threads $::env(THREADS) \
        [file join $flow_dir lib eco_swaps.tcl] > [file join $build_dir logs eco_swaps.log] 2>@1} message]} {
    flow_fail "swap search: $message (log in [file join $build_dir logs eco_swaps.log])"
}
if {![file readable $swaps_file]} {
    flow_fail "the swap search wrote no list"
}
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}
report_stage ${eco_tag}_before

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

set swaps [llength [apply_swaps $swaps_file]]
puts "eco: $swaps threshold-voltage swaps applied"
source [file join $level_dir [dict get {"" eco.tcl clock eco_clock.tcl main eco.tcl hold eco_hold.tcl} $eco_pass]]
# No detailed placement here: the swaps keep every outline, and after them
# it moved cells on the lane's third route, whose six nets then needed a new
# route. A level's own edits that add or resize cells legalise them.
report_stage $eco_tag

# Nets whose pins changed or moved lose their wires and are routed again
set touched {}
set edited_boxes {}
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
    lappend edited_boxes [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
# A wire of another net on the pin layers (M1, V1, M2) over a new or moved
# cell would short to its pins, and the route of the touched nets can't move
# it: on route_eighth's top, six of the first ECO route's markers were such
# M2 shorts. Those nets are routed again with the touched ones.
proc crossing_nets {boxes touched} {
    set block [ord::get_db_block]
    set bucket 5000
    set grid {}
    foreach box $boxes {
        for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
            for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
                dict lappend grid $bx,$by [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set crossing {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set hit 0
        foreach shape [pin_layer_shapes $wire] {
            lassign $shape x0 y0 x1 y1
            for {set bx [expr {$x0 / $bucket}]} {!$hit && $bx <= $x1 / $bucket} {incr bx} {
                for {set by [expr {$y0 / $bucket}]} {!$hit && $by <= $y1 / $bucket} {incr by} {
                    if {![dict exists $grid $bx,$by]} {
                        continue
                    }
                    foreach cell [dict get $grid $bx,$by] {
                        lassign $cell cx0 cy0 cx1 cy1
                        if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
                            set hit 1
                            break
                        }
                    }
                }
            }
            if {$hit} {
                break
            }
        }
        if {$hit} {
            dict set crossing [$net getName] $net
        }
    }
    return $crossing
}

puts "eco: [dict size $touched] nets touched by the edits"
if {[dict size $touched] > 0} {
    set crossing [crossing_nets $edited_boxes $touched]
    dict for {name net} $crossing {
        puts "eco: net $name crosses an edited cell on M1 or M2 and is routed again"
        dict set touched $name $net
    }
    puts "eco: [dict size $crossing] nets over the edited cells join them"
    # The route's own session checks the other nets and writes the pass's
    # database
    route_alone $touched $routed 25
    exit 0
}
check_placement -verbose
check_supply 1

# The finishing stage extracts and reports the result. Extraction here would
# drop the router's patches (min-area and spacing fixes) from the wires.
save_stage $eco_out
