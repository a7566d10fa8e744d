# merge_lane, scan shift (ps, fF)

# shift_clk on clk
# The lane's group clock is one 1 ns test_clk pulse per 10 ns frame. Its slot
# depends on the instance, so the budgets below cover all four.
create_clock -name shift_clk -period 10000 -waveform {0 1000} [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# Mode
# test_mode is static and 1 in scan test, which arms the guard that keeps the
# SRAMs idle while scan_en is high.
set_case_analysis 1 [get_ports test_mode]
# scan_en is 1 through every shift frame, so each scan flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The list and result SRAMs have a typical view only, so they carry 10%.
foreach macro {fakeram7_64x256 fakeram_256x128} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port drivers and loads
set tap_inputs [get_ports {
    ld_a_data* ld_a_mask* ld_a_last ld_a_valid
    ld_b_data* ld_b_mask* ld_b_last ld_b_valid
    dr_ready tile_op* tile_start rst_n
}]
set tap_outputs [get_ports {
    ld_a_ready ld_b_ready
    dr_data* dr_mask* dr_last dr_valid
    lane_idle lane_overflow
}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $tap_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk scan_in*}]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Load, drain, tile and reset ports
# The tap registers are in group 0, which pulses in slot 0, and lane k pulses in
# slot k + 1. Data from a tap is launched 2 to 8 ns before the lane's edge and
# data to a tap is captured 2 to 8 ns after it, so the 2 ns cases of lane 0
# (inputs) and lane 3 (outputs) set the budgets. In test a group's flops stay
# within 25 ps of its mean and each mean within 25 ps of its slot, so a tap flop
# may be 75 ps off the lane's mean, against 25 in mission mode.
#   inputs:  10000 - 2000 + 67 + 60 + 75 = 8202 ps, budgeted 8250
#   outputs: 10000 - 2000 + 40 + 60 + 75 = 8175 ps, budgeted 8250
# The other side's nearest pulse is 2 ns away or more, less 75 ps of offset and
# 9 ps of hold, so both sides hold from 1900.
set outside [at_mean_arrival shift_clk]
set_input_delay {*}$outside -max 8250 $tap_inputs
set_input_delay {*}$outside -min 1900 $tap_inputs
set_output_delay {*}$outside -max 8250 $tap_outputs
set_output_delay {*}$outside -min 1900 $tap_outputs

# Scan chains
# Each lane chain runs straight to a chip scan port, which the top budgets at
# 4 ns each way against the lane's group clock. The top keeps 2 ns for its
# clock trunk to the lane and the wire to the west edge, which leaves 6 ns
# outside the lane. The tester moves scan_in 1 ns after the pulse at the
# earliest, more than the clock insertion down to the lane's flops, so scan_in
# holds from 0.
set_input_delay {*}$outside -max 6000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 6000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
