# Clock muxes beside their group gates: group 0's core and reg muxes either
# side of its gate, each lane's mux beside its own. A mux that the clock
# stage moved after releasing it goes back, ahead of the repairs and the
# fresh route.
set block [ord::get_db_block]
set mux_sides [list u_group_gate0 {u_clk_mux_core -1.5 u_clk_mux_reg 1.5}]
for {set index 0} {$index < 4} {incr index} {
    lappend mux_sides u_group_gate[expr {$index + 1}] [list u_clk_mux_lane$index -1.5]
}
set moved 0
foreach {gate muxes} $mux_sides {
    set gate_inst [$block findInst u_test_clkgen.$gate.u_icg]
    if {$gate_inst eq "NULL"} {
        flow_fail "clock gate $gate not found"
    }
    lassign [$gate_inst getLocation] gate_x gate_y
    foreach {mux offset} $muxes {
        set mux_inst [$block findInst u_test_clkgen.$mux.u_mux]
        if {$mux_inst eq "NULL"} {
            flow_fail "clock mux $mux not found"
        }
        lassign [$mux_inst getLocation] x y
        set distance [expr {hypot($x - $gate_x, $y - $gate_y) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
        puts [format "global_route: %s %.1f um from %s" $mux $distance $gate]
        if {$distance > 5.0} {
            $mux_inst setLocation [expr {$gate_x + [dbu $offset]}] $gate_y
            incr moved
        }
    }
}
if {$moved > 0} {
    detailed_placement
}

# Capacitance of each layer fitted to the extraction of top_route_first
# (runs/rc_fit.rst, made by make rc-fit).
# On nets of 100 um and more the kit's values read 16% low (coupling is two
# thirds of the extracted figure on the band's buses), so the repairs here
# saw -42.1 ps where the extraction read -72.2 ps. Resistance stays the kit's.
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.67E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.59E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.03E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.75E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.27E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.46E-01
estimate_parasitics -global_routing
report_stage global_route_fitted_rc
