# Lane edits on the routed database, after the stage's threshold-voltage
# swaps.
#
# SRAM supply bars: the grid joins each M5 strap to the SRAMs' M4 supply bars
# with a via that pdngen sizes to the bar, so its M4 pad is 120 x 96 nm, four
# times the M4 minimum width. Over the SRAM's pin bar the pad merges into it,
# but a level that reads the lane from its GDS, where the SRAMs are empty
# cells, sees each pad alone, and M4.W.3 bars a vertical width of an even
# multiple of the minimum (1,697 markers at the top on route_eighth). Each of
# those vias is swapped here for the strap stack's own M4-M5 via, which has
# the same two cuts and the same M5 pad and an M4 pad of 104 x 24 nm inside
# the bar. Only metal inside the bar goes, so no signal wire is affected.
set sram_via_name VIA45_1_2_58_58
set stack_via_name VIA45_1_2_58_58_M3
set sram_via [$block findVia $sram_via_name]
set stack_via [$block findVia $stack_via_name]
if {$sram_via eq "NULL" || $stack_via eq "NULL"} {
    flow_fail "lane eco: no via $sram_via_name or $stack_via_name in the database"
}
# Both vias must have the same cuts and M5 pad, and the new M4 pad must lie
# inside the old one
proc via_shapes {via} {
    set shapes {}
    foreach box [$via getBoxes] {
        dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict map {layer boxes} $shapes {lsort $boxes}
}
set old_shapes [via_shapes $sram_via]
set new_shapes [via_shapes $stack_via]
foreach layer {V4 M5} {
    if {![dict exists $old_shapes $layer] || [dict get $old_shapes $layer] ne [dict get $new_shapes $layer]} {
        flow_fail "lane eco: $stack_via_name and $sram_via_name differ on $layer"
    }
}
lassign [lindex [dict get $old_shapes M4] 0] ox0 oy0 ox1 oy1
lassign [lindex [dict get $new_shapes M4] 0] nx0 ny0 nx1 ny1
if {$nx0 < $ox0 || $ny0 < $oy0 || $nx1 > $ox1 || $ny1 > $oy1} {
    flow_fail "lane eco: the M4 pad of $stack_via_name is not inside that of $sram_via_name"
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set swapped 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set old {}
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getBlockVia] eq $sram_via} {
                lappend old $box
            }
        }
        foreach box $old {
            lassign [$box getViaXY] x y
            set inside 0
            foreach macro $macro_boxes {
                if {$x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                flow_fail [format "lane eco: %s at (%.3f, %.3f) um on %s is outside every SRAM" \
                               $sram_via_name [expr {$x / 1000.0}] [expr {$y / 1000.0}] $net_name]
            }
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $stack_via $x $y $shape
            incr swapped
        }
    }
}
if {$swapped == 0} {
    flow_fail "lane eco: no $sram_via_name at the SRAM bars"
}
puts "lane eco: $swapped SRAM-bar vias swapped from $sram_via_name to $stack_via_name"
