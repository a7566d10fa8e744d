# chamoli_pmu, mission mode (ps, fF)

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# test_clk
# The frame counter in test_clkgen runs on test_clk in every mode, so the clock
# is declared here too and those registers stay timed. With test_mode at 0 the
# clock muxes stop it before any functional register.
create_clock -name test_clk -period 2000 [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Mode
# test_mode is static and 0 in mission mode: the clock muxes pass core_clk and
# reg_clk, and the reset synchronizers drive both domains.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 in mission mode, so scan flops take their functional data and
# clock gates follow their own enables.
# The flow's copy (flow.sdc) leaves scan_en and scan_in free instead, so that
# its repairs also see the scan paths and fix their hold.
if {![info exists ::flow_scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
}
# With scan_en at 0 no register samples a scan input, so scan_in is held here
# to remove paths that cannot reach any register.
if {![info exists ::flow_scan_free]} {
    set_case_analysis 0 [get_ports scan_in*]
}
# The group gates serve scan test only, and with test_mode at 0 the clock muxes
# ignore them. The timer does not infer that from the mux select, so the gates'
# clock arcs are cut to keep test_clk out of the functional registers.
set_disable_timing -from CLK -to GCLK \
    [get_cells u_test_clkgen.u_group_gate*.u_icg]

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
set stream_inputs [get_ports {
    s_axis_?_tdata* s_axis_?_tkeep* s_axis_?_tuser s_axis_?_tlast
    s_axis_?_tvalid m_axis_tready
}]
set stream_outputs [get_ports {
    s_axis_?_tready
    m_axis_tdata* m_axis_tkeep* m_axis_tuser m_axis_tlast m_axis_tvalid
}]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
# The views are written without drivers, since write_timing_model would count
# a port's driving cell into every arc of the block's Liberty.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $stream_inputs
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $register_inputs
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
        [get_ports {core_clk reg_clk test_clk core_rst_n reg_rst_n}]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Stream ports
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 400 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 450 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Register port
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 2000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 2000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Test ports
# In mission mode scan_out shows the last flop of its chain, which nothing
# outside reads. It is timed on core_clk with a token outside budget.
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The tester samples test_frame on its own test_clk edge, so the pin gets half
# a test_clk cycle.
set outside [at_mean_arrival test_clk]
set_output_delay {*}$outside -max 1000 [get_ports test_frame]
set_output_delay {*}$outside -min 0 [get_ports test_frame]

# Resets
# core_rst_n is asynchronous. Its assertion must clear both synchronizer stages
# and pull the stream handshakes low within one core_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# The release of core_rst_n is retimed by its synchronizer, so removal and hold
# at the pin carry no meaning.
set_false_path -hold -from [get_ports core_rst_n]
# reg_rst_n is asynchronous. Its assertion must clear both synchronizer stages
# and pull reg_ack and reg_rdata low within one reg_clk period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
# The release of reg_rst_n is retimed by its synchronizer, so removal and hold
# at the pin carry no meaning.
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between core_clk and reg_clk
# Every such path starts or ends in reg_cdc. Its request, acknowledge and
# reset-state bits cross through two-flop synchronizers, and its data is held
# until the request has crossed, two destination cycles or more. Bounding each
# path to one core_clk period keeps the data well ahead of the request.
set_max_delay 1000 -ignore_clock_latency \
    -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so hold between them is not checked.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The same handshake bound in the other direction.
set_max_delay 1000 -ignore_clock_latency \
    -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so hold between them is not checked.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
