# SLVT share, hold-buffer area and utilization of both levels and of the whole design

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

set project_dir [file normalize [file join [file dirname [info script]] ..]]
cd $project_dir
set top_db [setting TOP_DB build/chamoli_pmu/6_final.odb]
set lane_db [setting LANE_DB build/merge_lane/6_final.odb]
set slvt_limit [setting SLVT_LIMIT_PCT 32]
set hold_limit [setting HOLD_LIMIT_PCT 10]

# Taps, fill, decap, antenna cells and macros are no logic cells
proc is_logic_cell {master} {
    if {[$master isBlock]} {
        return 0
    }
    return [expr {[$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# Counts and areas (um2) of one level's own cells
proc level_figures {file} {
    if {![file readable $file]} {
        stop "database $file is missing"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $file} message]} {
        stop "$file: $message"
    }
    set block [[$db getChip] getBlock]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set square [expr {double($dbu) * $dbu}]
    set figures [dict create cells 0 slvt 0 area 0.0 hold_cells 0 hold_area 0.0 rows 0.0 unplaced 0]
    set blocks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict lappend blocks [$master getName] [$inst getName]
        }
        if {![is_logic_cell $master]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / $square}]
        dict incr figures cells
        dict set figures area [expr {[dict get $figures area] + $area}]
        if {[string match *_SL [$master getName]]} {
            dict incr figures slvt
        }
        # Hold cells: the resizer's hold repair names its buffers hold<N>, the
        # ECO stage's hold chains hold_eco_<N>. A delay cell or a hold name
        # that neither pattern covers stops the report, so that a new stage's
        # cells cannot go uncounted.
        set name [$inst getName]
        if {[regexp {^hold(_eco_)?\d+$} $name]} {
            dict incr figures hold_cells
            dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
        } elseif {[string match -nocase hold* $name] || [string match HB* [$master getName]]} {
            stop "$file: $name ([$master getName]) looks like a hold cell but matches no hold pattern"
        }
        if {![$inst isPlaced]} {
            dict incr figures unplaced
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set figures rows [expr {[dict get $figures rows] + [$box dx] * double([$box dy]) / $square}]
    }
    dict set figures blocks $blocks
    if {[dict get $figures cells] == 0} {
        stop "$file holds no logic cells"
    }
    if {[dict get $figures rows] == 0} {
        stop "$file has no rows"
    }
    return $figures
}

set failures 0

proc judge {label value limit passed} {
    set verdict [expr {$passed ? "pass" : "FAIL"}]
    if {!$passed} {
        incr ::failures
    }
    puts [format "%-40s %8s %%  limit %-8s %s" $label $value $limit $verdict]
}

proc report_level {name figures} {
    set cells [dict get $figures cells]
    set slvt_pct [expr {100.0 * [dict get $figures slvt] / $cells}]
    set hold_pct [expr {100.0 * [dict get $figures hold_area] / [dict get $figures area]}]
    puts [format "%-40s %8d cells, %6d SLVT, %10.1f um2, %5d hold buffers of %8.1f um2" $name \
        $cells [dict get $figures slvt] [dict get $figures area] [dict get $figures hold_cells] \
        [dict get $figures hold_area]]
    judge "$name SLVT share" [format %.1f $slvt_pct] "<= $::slvt_limit" [expr {$slvt_pct <= $::slvt_limit}]
    judge "$name hold-buffer area" [format %.2f $hold_pct] "< $::hold_limit" [expr {$hold_pct < $::hold_limit}]
}

set start [clock seconds]
set lane [level_figures $lane_db]
set top [level_figures $top_db]

set lanes [expr {[dict exists $top blocks merge_lane] ? [lsort [dict get $top blocks merge_lane]] : {}}]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    stop "$top_db places merge_lane as {$lanes}, not u_lane0 to u_lane3"
}
foreach {name figures} [list merge_lane $lane chamoli_pmu $top] {
    if {[dict get $figures unplaced] > 0} {
        stop "$name has [dict get $figures unplaced] unplaced cell(s)"
    }
}

# The whole design counts the lane four times
set whole [dict create]
foreach key {cells slvt area hold_cells hold_area} {
    dict set whole $key [expr {[dict get $top $key] + 4 * [dict get $lane $key]}]
}

puts "merge_lane from $lane_db, chamoli_pmu from $top_db"
report_level merge_lane $lane
report_level "chamoli_pmu (own cells)" $top
report_level "whole design" $whole

# Utilization: logic cell area over the rows, which stop at the macros' halos
foreach {name figures} [list merge_lane $lane chamoli_pmu $top] {
    puts [format "%-40s %8.1f %%  (%.1f um2 of cells over %.1f um2 of rows)" "$name utilization" \
        [expr {100.0 * [dict get $figures area] / [dict get $figures rows]}] \
        [dict get $figures area] [dict get $figures rows]]
}

puts "run time [expr {[clock seconds] - $start}] s"
if {$failures > 0} {
    puts "RESULT FAIL: $failures limit(s) missed"
    exit 1
}
puts "RESULT PASS"
