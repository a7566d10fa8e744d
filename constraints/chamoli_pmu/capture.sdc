# chamoli_pmu, scan capture with aligned group clocks (ps, fF)

# test_clk
create_clock -name test_clk -period 2000 [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Group clocks
# In a capture frame every group gate passes the slot 0 pulse, so all five
# clocks rise together and fall 1 ns later.
# Group 0 is the top's own registers, core and register domains alike.
create_generated_clock -name capture_clk0 -source [get_ports test_clk] \
    -edges {1 2 11} [get_pins u_test_clkgen.u_group_gate0.u_icg/GCLK]
# Group 1 is u_lane0.
create_generated_clock -name capture_clk1 -source [get_ports test_clk] \
    -edges {1 2 11} [get_pins u_test_clkgen.u_group_gate1.u_icg/GCLK]
# Group 2 is u_lane1.
create_generated_clock -name capture_clk2 -source [get_ports test_clk] \
    -edges {1 2 11} [get_pins u_test_clkgen.u_group_gate2.u_icg/GCLK]
# Group 3 is u_lane2.
create_generated_clock -name capture_clk3 -source [get_ports test_clk] \
    -edges {1 2 11} [get_pins u_test_clkgen.u_group_gate3.u_icg/GCLK]
# Group 4 is u_lane3.
create_generated_clock -name capture_clk4 -source [get_ports test_clk] \
    -edges {1 2 11} [get_pins u_test_clkgen.u_group_gate4.u_icg/GCLK]
set_clock_uncertainty -setup 300 [get_clocks capture_clk*]
set_clock_uncertainty -hold 8 [get_clocks capture_clk*]
# test_clk itself also passes the group gates, and every register behind them
# must see its group clock alone, so test_clk is stopped at the muxes' test
# inputs. Stopped at the gate outputs, it would also take the group clocks'
# source latency (STA-1062).
set_sense -type clock -stop_propagation -clocks [get_clocks test_clk] \
    [get_pins u_test_clkgen.u_clk_mux_*.u_mux/B1]

# Mode
# test_mode is static and 1 in scan test: the clock muxes pass the group clocks
# and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# With test_mode at 1 the clock muxes ignore core_clk and reg_clk, so both pins
# are held to keep them out of the analysis.
set_case_analysis 0 [get_ports {core_clk reg_clk}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they carry 10%. The lanes' two kinds
# are loaded only where the top is timed flat or with every macro view, so
# their derates are applied only where their cells exist.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
foreach macro {fakeram7_64x256 fakeram_256x128} {
    set lane_sram [get_lib_cells -quiet */$macro]
    if {[llength $lane_sram] > 0} {
        set_timing_derate -early 0.90 -cell_delay $lane_sram
        set_timing_derate -late 1.10 -cell_delay $lane_sram
    }
}

# Port drivers and loads
set functional_inputs [get_ports {
    s_axis_?_tdata* s_axis_?_tkeep* s_axis_?_tuser s_axis_?_tlast
    s_axis_?_tvalid m_axis_tready
    reg_req reg_we reg_addr* reg_wdata*
    core_rst_n reg_rst_n
}]
set functional_outputs [get_ports {
    s_axis_?_tready
    m_axis_tdata* m_axis_tkeep* m_axis_tuser m_axis_tlast m_axis_tvalid
    reg_ack reg_rdata*
}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $functional_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
    [get_ports {scan_in* scan_en core_clk reg_clk test_clk}]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains
# scan_out shows the captured bit of a chain's last flop until the next shift
# frame, and scan_in keeps its shift budget across the capture frame. Each
# side gets 4 ns of the 10 ns frame. Bits 0 to 21 are group 0 and each lane
# has eleven.
foreach {group first last} {0 0 21 1 22 32 2 33 43 3 44 54 4 55 65} {
    set chain_inputs {}
    set chain_outputs {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend chain_inputs [get_ports "scan_in\[$bit\]"]
        lappend chain_outputs [get_ports "scan_out\[$bit\]"]
    }
    set outside [at_mean_arrival capture_clk$group]
    set_input_delay {*}$outside -max 4000 $chain_inputs
    set_input_delay {*}$outside -min 1000 $chain_inputs
    set_output_delay {*}$outside -max 4000 $chain_outputs
    set_output_delay {*}$outside -min 0 $chain_outputs
}

# Functional ports
# In scan test every functional port meets a group 0 register, and the tester
# drives and strobes it like a group 0 scan port. Both resets count among the
# inputs here, because the synchronizers are bypassed and each pin acts as the
# synchronous reset of its domain's group 0 flops.
set outside [at_mean_arrival capture_clk0]
set_input_delay {*}$outside -max 4000 $functional_inputs
set_input_delay {*}$outside -min 1000 $functional_inputs
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# Frame marker
# The tester samples test_frame on its own test_clk edge, so the pin gets half
# a test_clk cycle.
set outside [at_mean_arrival test_clk]
set_output_delay {*}$outside -max 1000 [get_ports test_frame]
set_output_delay {*}$outside -min 0 [get_ports test_frame]

# Scan enable
# scan_en is left free in this mode and timed instead. It falls in slot 4 of
# the shift frame before a capture and rises in slot 4 of the capture frame,
# 0.5 ns after that slot's test_clk edge. From there it must reach
# test_clkgen's frame_shift and gate enable registers by the falling edge
# 0.5 ns later, and every SE pin, clock gate, SRAM guard and lane pin before
# the next frame's first pulse. It is timed from test_clk, which the tester
# changes it on, so the group clocks' insertion delay counts as it does on
# the die.
set_input_delay {*}$outside -max 500 [get_ports scan_en]
set_input_delay {*}$outside -min 500 [get_ports scan_en]
# Group 4 (u_lane3) pulses in slot 4, 0.5 ns before the change, and must
# still shift on that pulse, which the default hold check covers. Groups 0 to
# 3 pulse in slots 0 to 3, 2.5 ns or more before it, so their hold check is
# moved one test_clk cycle later.
# Checked by scan_en_slot4_check in the testbench chamoli_pmu_tb.
set_multicycle_path -hold -start 1 -from [get_ports scan_en] \
    -to [get_clocks {capture_clk0 capture_clk1 capture_clk2 capture_clk3}]
