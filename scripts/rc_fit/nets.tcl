# Global-route length of every timed net on each layer, read from 5_1_grt

source flow/lib/common.tcl
load_stage_corners 5_1_grt
read_constraints 1
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
set scene [sta::find_scene SS]

# Timed nets with one driver
# Nets without an arrival (constants, unused inputs) stay out, since no path
# is timed through them. get_property on some driver pins stopped OpenROAD
# with a segmentation fault, so the driver's arrival path is read instead,
# and its tag tells a clock net.
sta::worst_slack -max
set nets {}
set clock_flags {}
foreach net [get_nets *] {
    if {[$net is_power] || [$net is_ground]} {
        continue
    }
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
        continue
    }
    set vertex [lindex [[lindex $drivers 0] vertices] 0]
    if {$vertex eq ""} {
        continue
    }
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        continue
    }
    lappend nets $net
    lappend clock_flags [string match "*(clock*" [$path tag]]
}
if {[llength $nets] == 0} {
    flow_fail "no timed net in $build_dir/5_1_grt.odb"
}

# Layer lengths
# The estimate is linear in each layer's capacitance, so with 1 fF/um on one
# layer and next to nothing on the others a net's wire capacitance is its
# length on that layer in um.
set layers {M2 M3 M4 M5 M6 M7}
set columns {}
foreach layer $layers {
    foreach other [concat M1 $layers] {
        set_layer_rc -layer $other -resistance 1e-10 -capacitance 1e-10
    }
    set_layer_rc -layer $layer -resistance 1e-10 -capacitance 1.0
    estimate_parasitics -global_routing
    set column {}
    foreach net $nets {
        lappend column [format %.3f [expr {[$net wire_capacitance $scene max] * 1e15}]]
    }
    lappend columns $column
}

set channel [open [file join $::env(OUT_DIR) nets.tsv] w]
puts $channel "net\tclock\t[join $layers \t]"
set index 0
foreach net $nets flag $clock_flags {
    set line "[get_full_name $net]\t$flag"
    foreach column $columns {
        append line "\t[lindex $column $index]"
    }
    puts $channel $line
    incr index
}
close $channel
puts "rc_fit: [llength $nets] timed nets written"
