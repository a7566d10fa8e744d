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

# Reset assertion to the handshakes
# core_rst_n pulls s_axis_a_tready, s_axis_b_tready, m_axis_tvalid, reg_ack
# and reg_rdata low through the clear arcs of the synchronizer and handshake
# flops, which OpenSTA leaves off by default, so the repairs never saw those
# paths. Flat
# timing read 670 to 687 ps at SS against the 550 ps that the period leaves
# beside the output budget (top_route_first). The arcs are timed here too.
# The synchronous reset paths that they also open take effect at a clock
# edge and have no such bound, so they are cut, as are the paths to every
# other output and to the lanes.
set ::sta_preset_clear_arcs_enabled 1
source [file join [file dirname [info script]] reset_paths.sdc]
set_false_path -from [get_ports {core_rst_n reg_rst_n}] -to [all_registers -data_pins]
set_false_path -from [get_ports {core_rst_n reg_rst_n}] -to [get_pins u_lane*/* -filter "direction == input"]
foreach {reset bounded} {
    core_rst_n {s_axis_a_tready s_axis_b_tready m_axis_tvalid reg_ack reg_rdata*}
    reg_rst_n {reg_ack reg_rdata*}
} {
    set others {}
    foreach port [all_outputs] {
        set keep 0
        foreach pattern $bounded {
            if {[string match $pattern [get_full_name $port]]} {
                set keep 1
            }
        }
        if {!$keep} {
            lappend others $port
        }
    }
    set_false_path -from [get_ports $reset] -to $others
}
