# merge_lane, the flow's constraints (ps, fF)

# Mission mode with scan_en and scan_in free. The flow places, repairs and
# builds the tree against this copy, so the shift paths get hold repair, and
# the partition's views keep their scan arcs for the level above.
set ::flow_scan_free 1
source [file join [file dirname [info script]] func.sdc]

# scan_in comes from the level above, budgeted loosely here. Sign-off's shift
# mode holds it to its own budget.
set_input_delay {*}[at_mean_arrival core_clk] -max 0 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_in*]

# test_mode is static in every sign-off mode and timed here only so that the
# repairs reach the SRAM guard
set_input_delay {*}[at_mean_arrival core_clk] -max 0 [get_ports test_mode]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports test_mode]

# scan_en changes only in the last slot of a frame, after group 4's pulse, and
# every sign-off mode but capture holds it constant. Capture mode times it
# from the tester's change 8.7 ns into the 10 ns frame, with 300 ps of
# uncertainty, which leaves 1,000 ps to every SE pin. Here core_clk's 30 ps
# of uncertainty and a budget of 100 ps leave 870 ps, the rest being margin
# for extraction. With -300 ps the repairs built a tree of 1,242 ps that
# missed capture by 242 ps (signoff_lane_third). Its minimum stays at 0 for
# hold.
set_input_delay {*}[at_mean_arrival core_clk] -max 100 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]

# Capture mode lets the tap inputs change 50 ps before the mean and wants the
# tap outputs held 90 ps after it (capture.sdc). The flow repairs hold
# against these, the wider of the two modes' minimum budgets; the routed lane
# of route_second, repaired against the func budgets only, missed capture
# hold at the ports by 25 to 43 ps.
set_input_delay {*}[at_mean_arrival core_clk] -min -50 $tap_inputs
set_output_delay {*}[at_mean_arrival core_clk] -min -90 $tap_outputs

# A fanout limit makes the repairs build scan_en and other wide nets as
# trees of buffers clustered by place, instead of strings of long-wire
# buffers (scan_en reached 0.47 ns of slew at the SE pins in route_second).
set_max_fanout 16 [current_design]
