# chamoli_pmu settings, by stage

set design_name chamoli_pmu

# Synthesis
set synth_vts {RVT LVT}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL*}
set abc_delay_ps 1000
set abc_driver BUFx2_ASAP7_75t_R
# Load on each ABC output, four buffer inputs as the platform takes it
set abc_load_ff 3.898
# The lane's RTL names its own SRAMs, which synthesis here only needs to know
set synth_extra_masters {fakeram7_64x256 fakeram_256x128}

# Views: the lanes are the placed lane's abstract and timing models
set liberty_vts {RVT LVT SLVT}
set macro_masters {fakeram7_128x64}
set lane_views [file join [file dirname $::env(BUILD_DIR)] merge_lane views]
set hardened_blocks [list merge_lane [dict create \
    lef [file join $lane_views merge_lane.lef] \
    SS [file join $lane_views merge_lane_slow.lib] \
    TT [file join $lane_views merge_lane_typical.lib] \
    FF [file join $lane_views merge_lane_fast.lib]]]

# Floorplan
set die_margin 2.16
set lane_channel 12.0
# About 800 signals pass each side of the centre on M2, M4 and M6
set band_minimum 40.0
set macro_halo 2.16
set skip_gap 24.0
set pin_length 0.24
set south_pin_layer M5
set west_pin_layer M4
set pin_pitch_tracks 4

# Power grid
set tap_distance 25
set bump_pitch 50.0
set top_supply_layer M9

# Scan: group 0 is the top's own flops. The synchronizers and the test clock
# generator stay out of the chains. A two-flop synchronizer is named by its
# first stage, and the flow finds the second from it.
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains 22
set scan_max_length 500
set scan_exclude {u_core_reset.* u_reg_reset.* u_test_clkgen.*}
set scan_exclude_sync {u_reg_cdc.u_*_sync.stage1_reg}
set scan_not_last {*stage1*}

# Placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* *_SL}
# The HB delay cells in RVT and LVT are freed for hold repair alone: they give
# more delay for their area than buffers. Freed for every repair, they became
# the placement's long-wire buffers (a -300 ps trial of the lane).
set hold_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}
# A site kept free each side of a hold cell when it is legalised, which the
# top's 23% utilization affords
set hold_cell_padding 1
# The band is about a fifth full, but the distributor, drain and splitter
# crowd its centre beside the stream pins. At 0.6 the centre overflowed on
# M2, M4 and M6 in global routing (734 gcells at x of 200 to 280 um).
set place_density 0.40
# Distance of each tie cell from its load
set tie_separation 1.0

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Clock tree and repairs
# The fresh route after the global-route stage's repairs moved hold by up to
# 26 ps in a trial at the margin of 6 (the skip SRAMs' address inputs read
# -20 ps), and no hold repair runs after routing.
set hold_margin 15
# Margin for the estimates after the fresh route and for extraction. In a
# trial at 20 the stream inputs' paths into the splitter went from +7 ps
# after the tree to -56 ps at global route. The ECO stage swaps threshold
# voltages on the routed database, but can't buffer or resize.
set setup_margin 30
# Long data nets in the band were routed 1.6 to 1.7 times their Steiner
# length, mostly on M2 and M3, and read up to 0.44 ns after extraction
# against 0.32 (signoff_top_third), so the repairs aim at 60% of the limit
set slew_margin 40
set hold_buffer_percent 30
# Flops behind one clock gate once the gates are split by place
set clock_gate_max_loads 48
# In top_route_first one leaf buffer drove lane_rst_n[2] and [3], 180 um
# apart, with 104.7 ps of slew at TT against 60
set clock_cluster_diameter 30
# A buffer every clock_buffer_distance um of tree wire, and a branch level
# over the leaves with at most clock_branch_loads loads a buffer within
# clock_branch_span um (clock.tcl); 0 leaves either out. With 40 um and six
# loads within 60 um, route_eleventh's routed top read 92.5 ps at TT at its
# register clock pins and up to 248.2 ps at SS at the branch buffers' own
# inputs, against 61.1 ps at TT on route_ninth's tree without them.
set clock_buffer_distance 0
set clock_branch_loads 0
set clock_branch_span 60.0
set clock_branch_buffer BUFx12f_ASAP7_75t_R
# Clock-net slew reported on the placement estimate at SS: the flow SDC's
# limit is 60 ps on the routed top, and the routed lane reads about a
# quarter more than its placed tree
set clock_slew_target 45.0

# Global routing. Only M2, M4 and M6 run horizontally in the band, and the
# buses fill them while M7 stays nearly empty, so the horizontal layers are
# held back least.
set route_adjustments {M2 0.3 M3 0.3 M4 0.15 M5 0.2 M6 0.1 M7 0.2}
