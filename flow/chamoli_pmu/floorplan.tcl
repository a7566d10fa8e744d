# Top outline: the four lanes in a row across the north, the top's logic in a band along the south edge

set db [ord::get_db]
set block [ord::get_db_block]
set lane [$db findMaster merge_lane]
set lane_width [microns [$lane getWidth]]
set lane_height [microns [$lane getHeight]]
set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set row_height [microns [$site getHeight]]

# Lane pitch on a grid that keeps the lanes' M3 and M5 pins on the top's tracks
set lane_grid 0.432
set lane_pitch [snap_down [expr {$lane_width + $lane_channel}] $lane_grid]

# A 2:1 die, as wide as four lanes, three channels and the margins
set die_width [snap_up [expr {4 * $lane_pitch - ($lane_pitch - $lane_width) + 2 * $die_margin}] $lane_grid]
set die_height [format %.3f [expr {$die_width / 2}]]
set core_lx $die_margin
set core_ly $die_margin
set core_ux [format %.3f [expr {$die_width - $die_margin}]]
set core_uy [format %.3f [expr {$die_margin + [snap_down [expr {$die_height - 2 * $die_margin}] $row_height]}]]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source [file join $platform_dir openRoad make_tracks.tcl]

# Lanes west to east in lane order, against the north edge of the core
set lane_y [snap_down [expr {$core_uy - $lane_height}] 2.16]
set lane_x [expr {$die_margin + ($die_width - 2 * $die_margin - 4 * $lane_pitch + ($lane_pitch - $lane_width)) / 2}]
set lane_x [snap_down $lane_x $lane_grid]
for {set index 0} {$index < 4} {incr index} {
    set name u_lane$index
    if {[$block findInst $name] eq "NULL"} {
        flow_fail "lane instance $name not found"
    }
    place_macro -macro_name $name -location [list [expr {$lane_x + $index * $lane_pitch}] $lane_y] \
        -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
}
set band_top [expr {$lane_y - $macro_halo}]
if {$band_top - $core_ly < $band_minimum} {
    flow_fail [format "the band is %.1f um high, under the %.1f um its buses need" [expr {$band_top - $core_ly}] $band_minimum]
}
puts [format "floorplan: die %.3f x %.3f um, lanes every %.3f um (channel %.3f), band %.1f um high" \
          $die_width $die_height $lane_pitch [expr {$lane_pitch - $lane_width}] [expr {$band_top - $core_ly}]]

# No rows north of the band: the channels stay plain
cut_rows_at $core_lx $band_top $core_ux $core_uy

# Skip SRAMs at the band's centre, pin edges facing each other across the splitter
set skips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        lappend skips [$inst getName]
    }
}
set skips [lsort -dictionary $skips]
if {[llength $skips] != 2} {
    flow_fail "expected two skip SRAMs"
}
set skip [$db findMaster fakeram7_128x64]
set skip_width [microns [$skip getWidth]]
set skip_height [microns [$skip getHeight]]
set centre [expr {$die_width / 2}]
set skip_y [snap_down [expr {($core_ly + $band_top - $skip_height) / 2}] 0.048]
place_macro -macro_name [lindex $skips 0] -orientation MY -exact \
    -location [list [format %.3f [expr {$centre - $skip_gap / 2 - $skip_width}]] $skip_y]
place_macro -macro_name [lindex $skips 1] -orientation R0 -exact \
    -location [list [format %.3f [expr {$centre + $skip_gap / 2}]] $skip_y]
foreach name $skips {
    [$block findInst $name] setPlacementStatus FIRM
}

# Pins from the hub list: the south edge centred on the die, the west edge on the band
set channel [open [file join $level_dir hub_pins.txt]]
set south {}
set west {}
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line edge port
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set base $name
        set index 0
        regexp {^(.+)\[(\d+)\]$} $name -> base index
        if {$base eq $port} {
            lappend bits [list $name $index]
        }
    }
    if {[llength $bits] == 0} {
        flow_fail "hub pin list: no port $port"
    }
    foreach entry [lsort -integer -index 1 $bits] {
        lappend $edge [lindex $entry 0]
    }
}
close $channel
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && $name ni $south && $name ni $west} {
        flow_fail "port $name is not in the hub pin list"
    }
}

proc place_edge {pins edge layer_name centre} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$edge eq "south"} {
        lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
    } else {
        lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    }
    set pitch [expr {$::pin_pitch_tracks * $step}]
    set first [expr {[dbu $centre] - ([llength $pins] - 1) * $pitch / 2}]
    set first [expr {$origin + (($first - $origin) / $step) * $step}]
    set width [microns [$layer getWidth]]
    set index 0
    foreach name $pins {
        set along [microns [expr {$first + $index * $pitch}]]
        if {$edge eq "south"} {
            place_pin -pin_name $name -layer $layer_name -location [list $along [expr {$::pin_length / 2}]] \
                -pin_size [list $width $::pin_length]
        } else {
            place_pin -pin_name $name -layer $layer_name -location [list [expr {$::pin_length / 2}] $along] \
                -pin_size [list $::pin_length $width]
        }
        incr index
    }
    puts [format "floorplan: %d pins on the %s edge over %.1f um" [llength $pins] $edge \
              [microns [expr {([llength $pins] - 1) * $pitch}]]]
}

place_edge $south south $south_pin_layer $centre
place_edge $west west $west_pin_layer [expr {($core_ly + $band_top) / 2}]
