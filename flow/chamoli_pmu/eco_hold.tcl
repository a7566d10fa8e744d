# Hold repair of the top's ECO stage (flow/lib/eco_hold_edit.tcl): in its
# main pass after the swaps and the clock-driver swaps (eco.tcl), and in
# each of its hold passes (flow/lib/eco.tcl) on the routed result of the
# pass before, whose route gave new wires to the nets that the edits touched
# and to those that crossed a new cell.

# Hold in every mode and corner: endpoints under the target (ps) get a chain
# of these cells, a buffer for the last few ps and the kit's delay cell,
# within the endpoint's setup slack less the margin (ps), and at most so many
# cells in all (eco_hold_edit.tcl), routed alone by the ECO stage
# (eco_route.tcl)
set eco_hold_cells {BUFx2_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set eco_hold_target 8
set eco_setup_margin 10
set eco_hold_max_cells 200
# Slew: a pin of a standard cell over this (ps, 90% of the kit's 320 ps) at
# SS in any mode gets a buffer of this kind halfway along its wire. On
# route_eighth's top, place11432/A read 333 ps at sign-off at the far end of a
# 110 um net from an INVx3.
set eco_slew_limit 288
set eco_slew_cell BUFx2_ASAP7_75t_R
source [file join $flow_dir lib eco_hold_edit.tcl]
