# merge_lane settings, by stage

set design_name merge_lane

# Synthesis
set synth_vts {RVT LVT}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL*}
set abc_delay_ps 1000
set abc_driver BUFx2_ASAP7_75t_R
# Load on each ABC output, four buffer inputs as the platform takes it
set abc_load_ff 3.898
set synth_extra_masters {}

# Views
set liberty_vts {RVT LVT SLVT}
set macro_masters {fakeram7_64x256 fakeram_256x128}
set hardened_blocks {}

# Floorplan
set target_utilization 0.52
set macro_halo 5.0
set core_margins {bottom 2.16 top 0.54 left 0.54 right 0.54}
set pin_layers {M3 M5}
set pin_length 0.24
set pin_pitch_tracks 2
# Free M3 and M5 tracks each side of a strap pair's via stacks
set pin_strap_clearance 0.1
# Rows kept free of cells above the pins, 16 rows
set pin_escape_height 4.32

# Power grid
set tap_distance 25
set supply_pin_layer M6
set top_supply_layer M6
set strap_pitch_target 5.4

# Scan
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains 11
set scan_max_length 500
set scan_exclude {}
set scan_exclude_sync {}
set scan_not_last {*stage1*}

# Placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* *_SL}
# The HB delay cells in RVT and LVT are freed for hold repair alone: they give
# more delay for their area than buffers. Freed for every repair, they became
# the placement's long-wire buffers (a -300 ps trial of the lane).
set hold_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}
# Sites kept free each side of a hold cell when it is legalised. One took
# the rows above the pin field from 97% to 90% full, but the sixth route,
# which also had the new scan_en budget, stood at 1,279 markers after 16
# iterations of the detailed router, where the third stood at 38, and was
# stopped. The padding is left out here.
set hold_cell_padding 0
# A site of padding on each side takes the placed area to 69% of the rows
set place_density 0.70
# Distance of each tie cell from its load
set tie_separation 1.0

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# Clock tree and repairs
# Flat timing reads hold inside a lane 4 to 6 ps worse than the lane alone,
# and the routed lane of route_second read hold 1 ps below the global route's
# figure after its last repair, which itself ended 12 ps under the margin
# of 6 (runs/route_second.rst).
set hold_margin 15
# The routed lane of route_second read setup 87 ps worse once extracted than
# its global route did, and no repair can run on the routed database here
# (the resizer crashes in the global router's callback), so the repairs
# ahead of routing keep a margin. Most of that gap sat on one 27-load net,
# which the fanout limit of the flow SDC now splits.
set setup_margin 30
# Scan-enable and long nets ended at 0.47 ns of slew against 0.32. At 20%
# the loader's input nets (a 130 um wire from each south-edge buffer) still
# ended at up to 0.358 ns: extraction read their slew up to 1.45 times the
# global route's estimate (246 to 358 ps at u_load.a_in_data[111]_reg/D).
set slew_margin 40
# Most hold repair is on the scan paths, which are stitched by location and
# so are short wherever the tree's skew runs against them.
set hold_buffer_percent 30

# Global routing. With the stock 0.3 and 0.2 on M3 and M5 the SRAM pin edges
# overflowed vertically (4,500 at the list banks), while M4 and M6 stayed
# a third used. The detailed router reaches the tracks that these leave.
set route_adjustments {M2 0.4 M3 0.1 M4 0.2 M5 0.05 M6 0.1}
