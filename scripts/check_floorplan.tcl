# Holds a placed level and its flow settings to the floorplan and scan targets.
# Run by make check-lane / check-top; CHECK_DB and CHECK_START_DB may name other databases.

source [file join [file dirname [info script]] .. flow lib common.tcl]
source [file join $flow_dir lib scan.tcl]

# Targets of the block specification and the interface
set targets [dict create \
    merge_lane  {utilization 0.52 tolerance 0.02 signal_layer M6 supply_layer M6 chains 11} \
    chamoli_pmu {signal_layer M7 supply_layer M9 chains 22}]
set target [dict get $targets $level]
set chain_limit 500
set chain_balance 0.05

set failures 0
proc verdict {name ok detail} {
    puts [format "%-12s %-4s %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc database {path} {
    if {![file exists $path]} {
        flow_fail "$path does not exist"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return $db
}

set placed_path [file join $build_dir 3_place.odb]
if {[info exists ::env(CHECK_DB)]} {
    set placed_path $::env(CHECK_DB)
}
set start_path [file join $build_dir 2_floorplan.odb]
if {[info exists ::env(CHECK_START_DB)]} {
    set start_path $::env(CHECK_START_DB)
}
if {![file exists $placed_path]} {
    flow_fail "$placed_path does not exist"
}
read_db $placed_path
set placed [ord::get_db]
set block [ord::get_db_block]
set dbu [[$placed getTech] getDbUnitsPerMicron]

proc overlaps {a b} {
    return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                  [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Utilization at the start: logic cells over the rows, in the floorplan database
if {[dict exists $target utilization]} {
    set start [[[database $start_path] getChip] getBlock]
    set cells 0
    foreach inst [$start getInsts] {
        if {[is_logic_cell $inst]} {
            set master [$inst getMaster]
            set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set rows 0
    foreach row [$start getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + double([$box dx]) * [$box dy]}]
    }
    set utilization [expr {$cells / $rows}]
    set goal [dict get $target utilization]
    set tolerance [dict get $target tolerance]
    verdict utilization [expr {abs($utilization - $goal) <= $tolerance + 1e-9}] \
        [format "%.1f%% of %.0f um2 of rows (target %.0f +- %.0f%%)" \
             [expr {100 * $utilization}] [expr {$rows / $dbu / $dbu}] [expr {100 * $goal}] [expr {100 * $tolerance}]]
}

# Keep-outs: no row and no cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
set zones {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [box_list [$inst getBBox]] lx ly ux uy
        lappend zones [$inst getName] [list [expr {$lx - $halo}] [expr {$ly - $halo}] [expr {$ux + $halo}] [expr {$uy + $halo}]]
    }
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [box_list [$inst getBBox]]
    foreach {macro zone} $zones {
        if {[overlaps $box $zone]} {
            lappend intruders "[$inst getName] in the keep-out of $macro"
        }
    }
}
foreach row [$block getRows] {
    set box [box_list [$row getBBox]]
    foreach {macro zone} $zones {
        if {[overlaps $box $zone]} {
            lappend intruders "row [$row getName] in the keep-out of $macro"
        }
    }
}
foreach intruder [lrange $intruders 0 9] {
    puts "  $intruder"
}
verdict keep-out [expr {[llength $intruders] == 0}] \
    "[expr {[llength $zones] / 2}] macros, halo $macro_halo um, [llength $intruders] intrusions"

# Pin sides: south for every lane pin, the hub list's edges and order at the top
set die [box_list [$block getDieArea]]
proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        return [box_list [$pin getBBox]]
    }
    return {}
}
proc edge_of {box} {
    lassign $::die dlx dly dux duy
    lassign $box lx ly ux uy
    if {$ly == $dly} { return south }
    if {$uy == $duy} { return north }
    if {$lx == $dlx} { return west }
    if {$ux == $dux} { return east }
    return inside
}
set expected {}
if {$level eq "chamoli_pmu"} {
    set channel [open [file join $level_dir hub_pins.txt]]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend expected [lindex $line 0] [lindex $line 1]
    }
    close $channel
}
set misplaced {}
set order_breaks 0
set last_x -1
set last_edge ""
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set box [pin_box $bterm]
    if {$box eq ""} {
        lappend misplaced "[$bterm getName] unplaced"
        continue
    }
    set edge [edge_of $box]
    set want south
    if {$level eq "chamoli_pmu"} {
        set want ""
        foreach {side pattern} $expected {
            if {[string match $pattern [regsub {\[\d+\]$} [$bterm getName] ""]]} {
                set want $side
                break
            }
        }
    }
    if {$edge ne $want} {
        lappend misplaced "[$bterm getName] on $edge, not [expr {$want eq "" ? "listed" : $want}]"
    }
}
foreach pin [lrange $misplaced 0 9] {
    puts "  $pin"
}
verdict pin-sides [expr {[llength $misplaced] == 0}] "$signal_pins signal pins, [llength $misplaced] off their edge"

# South pins of the top keep the hub order from west to east
if {$level eq "chamoli_pmu"} {
    set sequence {}
    foreach {side pattern} $expected {
        if {$side ne "south"} {
            continue
        }
        set group {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern [regsub {\[\d+\]$} $name ""]]} {
                set index 0
                regexp {\[(\d+)\]$} $name -> index
                lappend group [list $index [lindex [pin_box $bterm] 0]]
            }
        }
        foreach entry [lsort -integer -index 0 $group] {
            lappend sequence [lindex $entry 1]
        }
    }
    set breaks 0
    for {set i 1} {$i < [llength $sequence]} {incr i} {
        if {[lindex $sequence $i] <= [lindex $sequence [expr {$i - 1}]]} {
            incr breaks
        }
    }
    verdict hub-order [expr {$breaks == 0 && [llength $sequence] > 0}] "[llength $sequence] south pins, $breaks out of order"
}

# Top outline: 2:1, and the lanes in a row west to east in lane order with plain channels
if {$level eq "chamoli_pmu"} {
    lassign $die dlx dly dux duy
    set ratio [expr {double($dux - $dlx) / ($duy - $dly)}]
    verdict outline [expr {abs($ratio - 2.0) < 0.001}] [format "%.3f x %.3f um, %.3f:1" \
        [expr {($dux - $dlx) / double($dbu)}] [expr {($duy - $dly) / double($dbu)}] $ratio]
    set row {}
    set problems {}
    for {set index 0} {$index < 4} {incr index} {
        set lane [$block findInst u_lane$index]
        if {$lane eq "NULL"} {
            lappend problems "u_lane$index missing"
            continue
        }
        lappend row [box_list [$lane getBBox]]
    }
    set widest 0
    for {set index 1} {$index < [llength $row]} {incr index} {
        set west [lindex $row [expr {$index - 1}]]
        set east [lindex $row $index]
        set gap [expr {[lindex $east 0] - [lindex $west 2]}]
        set widest [expr {max($widest, $gap)}]
        if {$gap <= 0 || $gap > 12 * $dbu} {
            lappend problems "channel west of u_lane$index is [expr {$gap / double($dbu)}] um"
        }
        if {[lindex $east 1] != [lindex $west 1]} {
            lappend problems "u_lane$index is not in line with u_lane[expr {$index - 1}]"
        }
    }
    foreach problem $problems {
        puts "  $problem"
    }
    verdict lanes [expr {[llength $problems] == 0}] [format "4 lanes west to east, widest channel %.3f um (limit 12)" \
        [expr {$widest / double($dbu)}]]
}

# Macro orientation: SRAM pin edges face the vertical centre line, blocks face south
set die_centre [expr {([lindex $die 0] + [lindex $die 2]) / 2}]
set wrong {}
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    incr macros
    lassign [box_list [$inst getBBox]] lx ly ux uy
    set sides {west 0 east 0 south 0 north 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [box_list [$iterm getBBox]]
        set centre_x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
        set centre_y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
        set distances [list west [expr {$centre_x - $lx}] east [expr {$ux - $centre_x}] \
                           south [expr {$centre_y - $ly}] north [expr {$uy - $centre_y}]]
        set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        dict incr sides $nearest
    }
    set pin_side [lindex [lsort -integer -decreasing -stride 2 -index 1 $sides] 0]
    if {[string match fakeram* [$master getName]]} {
        set want [expr {($lx + $ux) / 2 < $die_centre ? "east" : "west"}]
    } else {
        set want south
    }
    if {$pin_side ne $want} {
        lappend wrong "[$inst getName] ([$inst getOrient]) has its pins $pin_side, not $want"
    }
}
foreach line $wrong {
    puts "  $line"
}
verdict orientation [expr {[llength $wrong] == 0 && $macros > 0}] "$macros macros, [llength $wrong] facing away"

# Scan chains: traced from scan_in through SI and QN, across buffers, to scan_out
proc fanout_through_buffers {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc trace_chains {block chains} {
    set lengths {}
    set problems {}
    set members {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend problems "scan_in\[$chain\] missing"
            lappend lengths 0
            continue
        }
        set net [$bterm getNet]
        set length 0
        set ended 0
        while {!$ended} {
            set next [fanout_through_buffers $net]
            set flops [lsearch -all -inline -index 0 $next flop]
            set ports [lsearch -all -inline -index 0 $next port]
            if {[llength $flops] == 1} {
                set flop [lindex $flops 0 1]
                if {[dict exists $members [$flop getName]]} {
                    lappend problems "chain $chain loops at [$flop getName]"
                    break
                }
                dict set members [$flop getName] $chain
                incr length
                set net [[$flop findITerm QN] getNet]
                if {$net eq "NULL"} {
                    lappend problems "chain $chain ends open at [$flop getName]"
                    break
                }
                set last [$flop getName]
            } elseif {[llength $flops] == 0 && [lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0} {
                set ended 1
                foreach pattern $::scan_not_last {
                    if {$length > 0 && [string match $pattern $last]} {
                        lappend problems "chain $chain ends on $last"
                    }
                }
            } else {
                lappend problems "chain $chain breaks after $length flops ([llength $flops] scan inputs follow)"
                break
            }
        }
        lappend lengths $length
    }
    return [list $lengths $problems $members]
}

lassign [trace_chains $block [dict get $target chains]] lengths problems members
set sync_stages [scan_sync_stages]
set loose 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[scan_excluded $name $sync_stages]} {
        continue
    }
    if {[regexp {^DFFHQN} $master] || ([string match SDFH* $master] && ![dict exists $members $name])} {
        incr loose
    }
}
foreach problem [lrange $problems 0 9] {
    puts "  $problem"
}
verdict chains [expr {[llength $problems] == 0 && $loose == 0}] \
    "[llength $lengths] chains of [join $lengths {, }] flops, $loose scannable flops outside them"

# Lengths and balance over every chain of the design, the lane's included at the top
set all_lengths $lengths
if {$level eq "chamoli_pmu"} {
    set lane_db [database [file join [file dirname $build_dir] merge_lane 3_place.odb]]
    set lane_chains [dict get [dict get $targets merge_lane] chains]
    set lane_lengths [lindex [trace_chains [[$lane_db getChip] getBlock] $lane_chains] 0]
    foreach instance {1 2 3 4} {
        lappend all_lengths {*}$lane_lengths
    }
}
set longest [tcl::mathfunc::max {*}$all_lengths]
set shortest [tcl::mathfunc::min {*}$all_lengths]
verdict chain-length [expr {$longest <= $chain_limit}] "longest $longest flops (limit $chain_limit)"
verdict balance [expr {$longest > 0 && ($longest - $shortest) <= $chain_balance * $longest}] \
    [format "%d to %d flops over %d chains, %.1f%% apart (limit %.0f%%)" $shortest $longest \
         [llength $all_lengths] [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 0}] [expr {100 * $chain_balance}]]

# Routing layers: the flow's settings and what the database already holds
set tech [$placed getTech]
proc layer_number {name} {
    return [[[$::placed getTech] findLayer $name] getRoutingLevel]
}
set signal_top [layer_number [dict get $target signal_layer]]
set supply_top [layer_number [dict get $target supply_layer]]
set above {}
if {$max_routing_layer ne [dict get $target signal_layer]} {
    lappend above "max_routing_layer is $max_routing_layer"
}
if {$top_supply_layer ne [dict get $target supply_layer]} {
    lappend above "top_supply_layer is $top_supply_layer"
}
foreach bterm [$block getBTerms] {
    set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                lappend above "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] > $supply_top} {
                lappend above "[$net getName] wire on [$layer getName]"
                break
            }
        }
    }
}
foreach line [lrange $above 0 9] {
    puts "  $line"
}
verdict layers [expr {[llength $above] == 0}] \
    "signals to [dict get $target signal_layer], supply to [dict get $target supply_layer], [llength $above] above"

if {$failures > 0} {
    puts "check_floorplan: $failures check(s) failed on $placed_path"
    exit 1
}
puts "check_floorplan: all checks passed on $placed_path"
