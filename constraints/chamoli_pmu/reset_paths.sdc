# chamoli_pmu, reset assertion through the synchronizers' clear arcs (ps)

# Read only where preset and clear arcs are enabled: by the flow SDC and by
# the flat timing check. Sign-off leaves those arcs off, so there the reset
# paths end at the clear pins and these bounds would match no path.

# core_rst_n takes reg_ack and reg_rdata low through the core reset's
# synchronizer on reg_clk and the register port's mask. Those are reg_clk
# outputs, so the bound is reg_rst_n's (func.sdc).
set_max_delay 5000 -ignore_clock_latency -from [get_ports core_rst_n] \
    -to [get_ports {reg_ack reg_rdata*}]
