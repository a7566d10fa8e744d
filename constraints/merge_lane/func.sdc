# merge_lane, mission mode (ps, fF)

# core_clk on clk
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode
# test_mode is static and 0 in mission mode, so the shift guard on the SRAM
# enables is off. The flow's copy leaves it free, since under the constant
# the repairs skipped the guard's nets, and one of them reached 0.376 ns of
# slew at four SRAM enables in test mode (signoff_lane_third).
if {![info exists ::flow_scan_free]} {
    set_case_analysis 0 [get_ports test_mode]
}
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
# The views are written without drivers, since write_timing_model would count
# a port's driving cell into every arc of the partition's Liberty.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $tap_inputs
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Load, drain, tile and reset ports
# Each of these meets a register of the top at the lane's tap, in the band just
# below the lane's south edge. rst_n is one too, the top's reset flop for this
# lane. At SS a scan flop's clock to output is 67 ps and its setup 40 ps, a
# buffer and the wire to the pin add about 60 ps, and the top's flops stay
# within 25 ps of the lane's mean clock arrival.
#   inputs:  67 + 60 + 25 = 152 ps, 160 with the 5% derate, budgeted 200
#   outputs: 40 + 60 + 25 = 125 ps, 131 with the derate, budgeted 200
# At FF the tap flop's clock to output is 30 ps (28 derated), later than the
# 25 ps offset, so inputs hold from 0. The tap flop needs at most 9 ps of hold,
# so an output must not change until 9 + 25 ps after the mean, taken as 35.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 200 $tap_inputs
set_input_delay {*}$outside -min 0 $tap_inputs
set_output_delay {*}$outside -max 200 $tap_outputs
set_output_delay {*}$outside -min -35 $tap_outputs

# Scan outputs
# In mission mode scan_out shows the last flop of its chain, and the top times
# its own scan_out with a token 100 ps outside. The lane leaves 500 ps more of
# the cycle for the top's wire to the west edge.
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
