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

# Tie cells beside their loads. Placement gives each constant input a tie
# cell of its own, but the clock stage moves the group gates after that, and
# their scan-enable tie cells stayed up to 95 um behind (0.505 ns of slew at
# u_test_clkgen.u_group_gate4.u_icg/SE in signoff_top_second).
set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads $load
                }
            }
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign [$load getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    lassign [$inst getLocation] tie_x tie_y
    set distance [expr {hypot($x - $tie_x, $y - $tie_y) / $dbu_per_um}]
    if {$distance > 2 * $tie_separation + 2.0} {
        puts [format "global_route: tie cell %s moved %.1f um to its loads" [$inst getName] $distance]
        $inst setLocation $x $y
        incr moved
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

# Test-mode logic. The flow's constraints hold test_mode at 0, which makes the
# nets behind it constant, and the repairs skip constant nets: the clock
# muxes' selects and the other test-mode logic read up to 3.35 ns of slew in
# signoff_top_second. With test_mode freed for one electrical repair they are
# buffered like any other net (a trial on that build's global route left
# only the two group-gate enables over the limit, which the tie move above
# serves); the case analysis returns for the timing repairs.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports test_mode]

# The new buffers' nets have no guides yet, and the stage's timing repair
# crashed in its buffer removal on such nets (signal 11 after EST-0026 and
# RSZ-0075), so the guides are made again first
global_route -congestion_iterations 50 \
    -congestion_report_file [file join $report_dir global_route.test_mode.rpt]
estimate_parasitics -global_routing
