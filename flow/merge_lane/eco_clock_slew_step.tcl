# Not part of the flow. The lane's ECO stage ran this step at the head of
# flow/merge_lane/eco.tcl from commit 398bd22 to commit 7f97c1a, on the
# lane whose tree had BUFx12f and BUFx16f leaves over clusters of ten. The
# lane's tree is now BUFx8 and BUFx12f over the default clusters
# (flow/merge_lane/clock.tcl), and its ECO stage no longer sources this
# file; nothing in make or CI reads it. To run it, source it at the head of
# flow/merge_lane/eco.tcl and add it to the lane's ECO key in the Makefile.
#
# Clock-pin slew: the top's flow SDC limits clock-path slew to 60 ps, and the
# project measures it at every clock-network pin. On route_tenth's routed
# lane the nets under the prefetch slots' gates (one BUFx12f over 12 to 15
# leaf buffers) read up to 101.2 ps at SS and 80.2 ps at TT, and three clock
# pins of u_bank2's write-data registers 64.9 ps at TT at sign-off. The
# driver of every clock-network pin over 57 ps at lane_clock_slew_corner in
# mission mode goes to SLVT (eco_clock_swaps.tcl), which keeps outlines and
# wires. Copies of those drivers, which would split their loads, left the
# lane's ECO route with about 380 markers after 12 passes (route_eleventh's
# record), so the tree's own nets stay as routed.
set lane_clock_slew_corner SS
set added [swap_session "the clock swaps for slew" eco_clock_swaps.tcl \
               [list ECO_CLOCK_STEP=slew ECO_MODE=func CORNER=$lane_clock_slew_corner ECO_CLOCK_SLEW_LIMIT=57 \
                    ECO_CLOCK_NAME=clk] \
               [file join $build_dir eco_swaps_clock_slew.txt] [file join $build_dir logs eco_swaps_clock_slew.log]]
puts "lane eco: $added clock drivers to SLVT for clock-pin slew at $lane_clock_slew_corner"

