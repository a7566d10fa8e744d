# Top edits on the routed database, after the stage's threshold-voltage
# swaps. The clock alignment buffers stay where the tree put them; some clock
# drivers take another flavour below.

# Setup in the test modes: the stage's swap search times mission mode only.
# A search of the same kind for each test mode, at SS alone (its group
# clocks are generated, and their latency mixes the corners in a session of
# several), starts from the swaps found so far; its swaps are applied here
# and added to the list that the hold search below starts from. On
# route_eighth's top, capture setup from scan_en into the group gates'
# enable registers read -42.6 ps at SS, and two swaps on that path (its
# AND3 and the clock generator's scan_en buffer, to SLVT) made it +5.2 ps.
foreach mode {shift capture} {
    set added [swap_session "the swap search in $mode" eco_swaps.tcl \
                   [list SDC_FILE=[file join $flow_dir .. constraints $level $mode.sdc] ECO_SWAP_CORNER=SS] \
                   [file join $build_dir eco_swaps_$mode.txt] [file join $build_dir logs eco_swaps_$mode.log]]
    puts "eco: $added threshold-voltage swaps for setup in $mode"
}

# Mission mode again at SS alone, against the sign-off SDC, with 12 ps of
# margin. The stage's own search times the flow's SDC at both corners, and
# on the clock pass's top it read u_lane3/scan_out[2] to scan_out[57] at
# +7.6 ps, which sign-off read at -2.6 ps, so place12499 stayed in RVT.
set added [swap_session "the swap search in func at SS" eco_swaps.tcl \
               [list SDC_FILE=[file join $flow_dir .. constraints $level func.sdc] ECO_SWAP_CORNER=SS ECO_SETUP_MARGIN=12] \
               [file join $build_dir eco_swaps_func.txt] [file join $build_dir logs eco_swaps_func.log]]
puts "eco: $added threshold-voltage swaps for setup in func at SS"

# Clock drivers to SLVT, each step in a session of its own at one corner in
# mission mode (eco_clock_swaps.tcl), from the swaps found so far, before the
# hold search, which times their effect in every mode and corner. Slew: at
# SS, where the flow SDC limits clock-path slew to 60 ps, the drivers of the
# clock-network pins over 57 ps. Late: at SS, the drivers of clock nets whose
# flip-flops all arrive more than 40 ps after the mean of the top's own
# flip-flops on core_clk; on
# route_ninth's top the span buffers under clknet_3_5_0_clk_regs, which clock
# the lane-facing control registers, reached them 860 to 869 ps after the
# edge at sign-off (port-register mean 782 ps, skew limit 50). Setup: at SS,
# the clock drivers of the registers that launch the paths still under the
# swap search's 5 ps; on route_ninth's top the lane port u_lane3/dr_ready
# read -4.8 ps with every cell of its data path in SLVT already, launched
# 921.7 ps after the clock edge through those span buffers.
foreach {step corner} {slew SS late SS setup SS} {
    set added [swap_session "the clock swaps for $step" eco_clock_swaps.tcl \
                   [list ECO_CLOCK_STEP=$step ECO_MODE=func CORNER=$corner ECO_CLOCK_SLEW_LIMIT=57 \
                        ECO_CLOCK_LATE=40 ECO_CLOCK_NAME=core_clk ECO_CLOCK_SETUP_MARGIN=5] \
                   [file join $build_dir eco_swaps_clock_$step.txt] [file join $build_dir logs eco_swaps_clock_$step.log]]
    puts "eco: $added clock drivers to SLVT for $step"
}

# Hold in every mode and corner, and slew (eco_hold.tcl), which the stage's
# hold passes repeat on this pass's routed result
source [file join $level_dir eco_hold.tcl]
