# Clock wire RC for the clock stage, scaled until the placement estimate puts
# the core_clk flops at their extracted mean arrival

source flow/lib/common.tcl
load_stage_corners 5_1_grt
read_constraints 1
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]

# Mean rise arrival at SS over the core_clk flops, macros and gates aside
proc flop_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[regexp {^(fakeram|ICG|merge_lane)} [get_property [$pin instance] ref_name]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e9} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        flow_fail "no timed core_clk flop"
    }
    set ::flop_count $count
    return [expr {$sum / $count}]
}

proc placement_mean {capacitance} {
    set_wire_rc -clock -resistance [expr {$::ratio * $capacitance}] -capacitance $capacitance
    estimate_parasitics -placement
    return [flop_mean]
}

# Target
# A placement estimate made after read_spef replaces the extracted
# parasitics, so the target is read first.
read_spef -corner SS [file join $build_dir 6_final.spef]
set target [flop_mean]
puts [format "rc_fit: extracted core_clk flop mean %.2f ps over %d flops" $target $flop_count]

set channel [open [file join $::env(OUT_DIR) clock_ratio.txt]]
set ratio [string trim [read $channel]]
close $channel

set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts [format "rc_fit: placement estimate %.2f ps with M5's own RC" [flop_mean]]

# Bisection on the capacitance, resistance in the extracted ratio
set low 0.10
set high 0.40
set low_mean [placement_mean $low]
set high_mean [placement_mean $high]
if {$low_mean > $target || $high_mean < $target} {
    flow_fail [format "target %.2f ps outside %.2f to %.2f ps of C %.2f to %.2f fF/um" \
        $target $low_mean $high_mean $low $high]
}
while {$high - $low > 0.0005} {
    set middle [expr {($low + $high) / 2}]
    if {[placement_mean $middle] < $target} {
        set low $middle
    } else {
        set high $middle
    }
}
set capacitance [expr {($low + $high) / 2}]
set resistance [expr {$ratio * $capacitance}]
set line [format "set_wire_rc -clock -resistance %.2E -capacitance %.2E" $resistance $capacitance]

# Check at the rounded values
eval $line
estimate_parasitics -placement
set mean [flop_mean]
puts [format "rc_fit: clock wire R %.4f kohm/um C %.4f fF/um, unrounded" $resistance $capacitance]
puts [format "rc_fit: placement estimate %.2f ps at the rounded values, extracted %.2f ps" $mean $target]

set channel [open [file join $::env(OUT_DIR) clock_wire.tcl] w]
puts $channel $line
close $channel
puts $line
