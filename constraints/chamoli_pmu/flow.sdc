# chamoli_pmu, the flow's constraints (ps, fF)

# Mission mode with scan_en and scan_in free. The flow places, repairs and
# builds the tree against this copy, so the shift paths get hold repair, and
# the partition's views keep their scan arcs for the level above.
set ::flow_scan_free 1
source [file join [file dirname [info script]] func.sdc]

# scan_in is the tester's, budgeted loosely here. Sign-off's shift mode holds
# it to its own budget.
set_input_delay {*}[at_mean_arrival core_clk] -max 0 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_in*]

# scan_en changes only in the last slot of a frame, after group 4's pulse, and
# every sign-off mode holds it constant. It must reach every scan flop before
# the next frame's first pulse, so it has about 1.5 ns. Timed against the 1 ns
# core_clk from the cycle's start, it drove placement to -132 ps across the
# 10,000 scan flops of the die. Its minimum stays at 0 for hold.
set_input_delay {*}[at_mean_arrival core_clk] -max -500 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]

# A fanout limit makes the repairs build scan_en and other wide nets as
# trees of buffers clustered by place, instead of strings of long-wire
# buffers (the lane's scan_en reached 0.47 ns of slew at its SE pins so).
set_max_fanout 16 [current_design]

# Sign-off allows 60 ps at every clock pin at TT. The flow builds and repairs
# the trees to that figure at SS, where slews run longer, to keep a margin.
set_max_transition -clock_path 60 [all_clocks]
