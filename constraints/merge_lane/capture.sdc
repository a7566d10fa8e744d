# merge_lane, scan capture (ps, fF)

# capture_clk on clk
# In a capture frame every group, this lane's among them, takes the slot 0
# pulse of test_clk, 1 ns wide once per 10 ns frame.
create_clock -name capture_clk -period 10000 -waveform {0 1000} [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks capture_clk]
set_clock_uncertainty -hold 8 [get_clocks capture_clk]

# Mode
# test_mode is static and 1 in scan test, which arms the guard that keeps the
# SRAMs idle while scan_en is high.
set_case_analysis 1 [get_ports test_mode]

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk scan_in* scan_en}]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Load, drain, tile and reset ports
# The tap registers are in group 0, and in capture every group pulses in slot 0.
# The mission-mode budget then holds with a 10 ns period, except that a tap flop
# may be 75 ps off the lane's mean in test instead of 25.
#   inputs:  67 + 60 + 75 = 202 ps, 212 with the 5% derate, budgeted 250
#   outputs: 40 + 60 + 75 = 175 ps, 184 with the derate, budgeted 250
# A tap flop's 28 ps derated clock to output, less 75 ps, lets an input change
# 47 ps before the mean, taken as 50. An output must not change until 9 ps of
# hold plus 75 ps after the mean, taken as 90.
set outside [at_mean_arrival capture_clk]
set_input_delay {*}$outside -max 250 $tap_inputs
set_input_delay {*}$outside -min -50 $tap_inputs
set_output_delay {*}$outside -max 250 $tap_outputs
set_output_delay {*}$outside -min -90 $tap_outputs

# Scan chains
# scan_out shows the captured bit of a chain's last flop until the next shift
# frame, and the top keeps its shift budgets for both scan ports. As in shift,
# that leaves 6 ns outside the lane and lets scan_in hold from 0.
set_input_delay {*}$outside -max 6000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 6000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan enable
# scan_en is left free in this mode and timed instead, because here it falls
# in the last slot of the shift frame before a capture and rises in the last
# slot of the capture frame. Each change must reach every SE pin, clock gate
# and SRAM guard before the next frame's first pulse. The top brings it to the
# pin at most 8.7 ns after the lane's edge, which leaves the lane 1.3 ns, and
# never before that edge, because lane 3 must still take its last shift pulse
# (the top checks that case through this lane's view).
# Checked by scan_en_slot4_check in the testbench chamoli_pmu_tb.
set_input_delay {*}$outside -max 8700 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
