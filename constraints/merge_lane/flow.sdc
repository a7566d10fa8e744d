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

# scan_en changes only in the last slot of a frame, after group 4's pulse, and
# every sign-off mode holds it constant. It must reach every scan flop before
# the next frame's first pulse, about 1.5 ns later, of which the lane keeps
# 1.3 ns. Given 5 ns, its 5,000 loads were driven through a string of
# long-wire buffers that missed the capture pulse at SS in the shift
# simulation. Its minimum stays at 0 for hold.
set_input_delay {*}[at_mean_arrival core_clk] -max -300 [get_ports scan_en]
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
