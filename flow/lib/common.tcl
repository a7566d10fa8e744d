# Shared settings and procedures of the OpenROAD stages

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir [file join $build_dir reports]
file mkdir $report_dir

set_thread_count $::env(THREADS)

# The kit's combinational Liberty has timing groups on outputs
suppress_message STA 1212

# A scratch copy of the level's scripts can stand in, to show a check failing
set level_dir [file join $flow_dir $level]
if {[info exists ::env(LEVEL_DIR)] && $::env(LEVEL_DIR) ne ""} {
    set level_dir $::env(LEVEL_DIR)
}
source [file join $level_dir setup.tcl]

proc flow_fail {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

# Kit and macro views

proc kit_liberty {corner} {
    set directory [file join $::platform_dir lib NLDM]
    set files {}
    foreach vt $::liberty_vts {
        lappend files $directory/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $directory/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $directory/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $directory/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $directory/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

proc read_physical_views {} {
    set directory [file join $::platform_dir lef]
    read_lef $directory/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $directory/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $::macro_masters {
        read_lef $directory/$master.lef
    }
    foreach {master views} $::hardened_blocks {
        read_lef [dict get $views lef]
    }
}

# Standard cells first, so that the SDC is read in their ps and fF
proc read_timing_views {corner} {
    foreach file [kit_liberty $corner] {
        read_liberty $file
    }
    foreach master $::macro_masters {
        read_liberty [file join $::platform_dir lib NLDM $master.lib]
    }
    foreach {master views} $::hardened_blocks {
        read_liberty [dict get $views $corner]
    }
}

# Cells the repairs may not use
proc apply_dont_use {} {
    set_dont_use $::dont_use_cells
}

# Hold repair, with the level's hold cells free for it alone
proc repair_hold {} {
    set cells {}
    if {[info exists ::hold_cells] && [llength $::hold_cells] > 0} {
        set cells [get_lib_cells $::hold_cells]
        if {[llength $cells] == 0} {
            flow_fail "hold cells $::hold_cells match no cell"
        }
        unset_dont_use $cells
    }
    repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent
    if {[llength $cells] > 0} {
        set_dont_use $cells
        if {$::hold_cell_padding > 0} {
            set_placement_padding -masters $::hold_cells \
                -left $::hold_cell_padding -right $::hold_cell_padding
        }
    }
}

proc load_stage {name corner} {
    read_db [file join $::build_dir $name.odb]
    read_timing_views $corner
}

# From the tree on, repairs see the slow and the fast corner together
proc read_corner_views {} {
    define_corners SS FF
    foreach corner {SS FF} {
        foreach file [kit_liberty $corner] {
            read_liberty -corner $corner $file
        }
        foreach master $::macro_masters {
            read_liberty -corner $corner [file join $::platform_dir lib NLDM $master.lib]
        }
        foreach {master views} $::hardened_blocks {
            read_liberty -corner $corner [dict get $views $corner]
        }
    }
}

proc load_stage_corners {name} {
    read_db [file join $::build_dir $name.odb]
    read_corner_views
}

proc save_stage {name} {
    write_db [file join $::build_dir $name.odb]
}

# Constraints: a name that matches nothing stops the flow

# Once the tree is built, the SDC's port budgets count from its mean arrival
proc read_constraints {{tree_built 0}} {
    set ::clock_tree_built $tree_built
    utl::redirectStringBegin
    set failed [catch {read_sdc $::env(SDC_FILE)} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        flow_fail "SDC $::env(SDC_FILE): $message"
    }
    set missing [regexp -all -line {^\[WARNING STA-\d+\].* not found\.?$} $log]
    if {$missing > 0} {
        flow_fail "SDC $::env(SDC_FILE): $missing object(s) not found"
    }
}

proc check_constraints {stage} {
    set file [file join $::report_dir $stage.check_setup.txt]
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints
    set log [utl::redirectStringEnd]
    set channel [open $file w]
    puts -nonewline $channel $log
    close $channel
    if {[regexp {There (is|are) (\d+) unconstrained endpoint} $log -> verb count]} {
        puts -nonewline $log
        flow_fail "$count unconstrained endpoint(s), listed in $file"
    }
}

# Areas in square microns

proc dbu_area {area} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double($area) / $dbu / $dbu}]
}

proc is_logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [expr {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}}]
}

proc logic_area {} {
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_logic_cell $inst]} {
            set master [$inst getMaster]
            set total [expr {$total + [$master getWidth] * [$master getHeight]}]
        }
    }
    return [dbu_area $total]
}

proc row_area {} {
    set total 0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set total [expr {$total + [$box dx] * [$box dy]}]
    }
    return [dbu_area $total]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Rows give way to a blocked region (microns), split on the site grid
proc cut_rows_at {lx ly ux uy} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= [dbu $lx] || [$box xMin] >= [dbu $ux] ||
            [$box yMax] <= [dbu $ly] || [$box yMin] >= [dbu $uy]} {
            continue
        }
        set site [$row getSite]
        set width [$site getWidth]
        lassign [$row getOrigin] x y
        set name [$row getName]
        set orient [$row getOrient]
        set count [$row getSiteCount]
        set left [expr {max(0, ([dbu $lx] - $x) / $width)}]
        set right [expr {max(0, ([dbu $ux] - $x + $width - 1) / $width)}]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left $width
        }
        if {$right < $count} {
            odb::dbRow_create $block ${name}_east $site [expr {$x + $right * $width}] $y $orient HORIZONTAL \
                [expr {$count - $right}] $width
        }
    }
}

# Macro legality: inside the core, on the manufacturing grid with every
# signal pin on a track of its layer, and no overlap

proc pin_on_track {iterm} {
    set mterm [$iterm getMTerm]
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} {
        return 0
    }
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        lassign [$grid getGridPatternX 0] origin count step
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return [expr {($centre - $origin) % $step == 0}]
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set problems {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend problems "$name is not placed"
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        set off_track 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && ![pin_on_track $iterm]} {
                incr off_track
            }
        }
        if {$x % $grid != 0 || $y % $grid != 0 || $off_track > 0} {
            lappend problems "$name is off the grid ($off_track pins off their tracks)"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend problems "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach problem $problems {
        puts "macro: $problem"
    }
    if {[llength $problems] > 0} {
        flow_fail "[llength $problems] illegal macro placement(s)"
    }
}

# Every supply pin of every instance on its net, and the grid reaching it

proc check_supply {with_grid} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach pin [lrange $loose 0 19] {
        puts "supply: $pin is not connected"
    }
    if {[llength $loose] > 0} {
        flow_fail "[llength $loose] unconnected supply pin(s)"
    }
    if {$with_grid} {
        foreach net {VDD VSS} {
            if {[catch {check_power_grid -net $net -error_file [file join $::report_dir grid_$net.rpt]} message]} {
                flow_fail "power grid of $net: $message"
            }
        }
    }
}

# Timing and size summary of a stage

proc report_stage {stage} {
    set prefix [file join $::report_dir $stage]
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $prefix.setup.txt
    report_tns -digits 1 > $prefix.tns.txt
    report_wns -digits 1 > $prefix.wns.txt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $prefix.hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.txt

    set cells 0
    set slvt 0
    set flops 0
    set hold_area 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_logic_cell $inst]} {
            continue
        }
        incr cells
        set master [[$inst getMaster] getName]
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
        }
        if {[string match *_SL $master]} {
            incr slvt
        }
        if {[string match {*DFF*} $master] || [string match {SDF*} $master]} {
            incr flops
        }
    }
    set values [dict create \
        stage $stage \
        wns_ps [format %.1f [sta::worst_slack -max]] \
        tns_ps [format %.1f [sta::total_negative_slack -max]] \
        hold_wns_ps [format %.1f [sta::worst_slack -min]] \
        hold_tns_ps [format %.1f [sta::total_negative_slack -min]] \
        cells $cells \
        flops $flops \
        slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]] \
        cell_area_um2 [format %.1f [logic_area]] \
        hold_buffer_area_pct [format %.2f [expr {100.0 * [dbu_area $hold_area] / [logic_area]}]] \
        row_area_um2 [format %.1f [row_area]] \
        utilization_pct [format %.1f [expr {100.0 * [logic_area] / [row_area]}]]]
    set channel [open $prefix.summary.txt w]
    dict for {key value} $values {
        puts $channel "$key $value"
        puts "$stage: $key $value"
    }
    close $channel
}
