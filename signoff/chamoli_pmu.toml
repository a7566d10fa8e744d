include = "signoff/chamoli_pmu.limits.toml"
design = "design.json"
patience = 4

# The routed lane's views; CI's early check names the placed lane's abstract instead
[vars]
lane_views = "build/merge_lane/views"

[files]
synth = "build/chamoli_pmu/1_synth.v"
odb = "build/chamoli_pmu/6_final.odb"
gds = "build/chamoli_pmu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chamoli_pmu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chamoli_pmu/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/chamoli_pmu/capture.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/result_bank_check.v", "tb/macros/fakeram_256x128.v"]

[[macro]]
name = "merge_lane"
lef = "$lane_views/merge_lane.lef"
gds = "build/merge_lane/6_final.gds"
lib = { slow = "$lane_views/merge_lane_slow.lib", fast = "$lane_views/merge_lane_fast.lib", typical = "$lane_views/merge_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the flow after synthesis; the RTL only declares the ports"

# Register handshake between reg_clk and core_clk (reg_cdc), and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.ack_reg", "u_reg_cdc.req_reg", "u_reg_cdc.open_reg"]
reason = "request and acknowledge levels of the four-phase handshake, and the register port's view of the core reset that lets the core side take a request after a core reset, each into a two-flop synchronizer (u_req_sync and u_open_sync on core_clk, u_ack_sync on reg_clk)"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage1_reg", "u_reg_reset.stage2_reg"]
reason = "asynchronous register reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1_reg", "u_core_reset.stage2_reg", "u_core_reset_reg_clk.stage1_reg", "u_core_reset_reg_clk.stage2_reg"]
reason = "asynchronous core reset pin into its reset synchronizers on core_clk and reg_clk"

[[crossing]]
scheme = "qualified"
from = ["core_data[*]_reg", "core_index[*]_reg", "core_write_reg"]
reason = "the register port holds address, write flag and data steady while req is up; the core side loads them only on access, which follows from u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["core_read_data[*]_reg"]
to = ["u_reg_port.answer[*]_reg"]
reason = "read data held in reg_cdc from the core access until ack falls; the register port loads it once ack_seen, from u_ack_sync, has risen"

# In test mode the reset pins bypass their synchronizers and act directly
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["core_rst_n", "reg_rst_n"]
reason = "in test mode both reset synchronizers are bypassed and the tester drives the reset pins between capture frames, so they reach the registers directly"

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = [
    "s_axis_a_tkeep[1]", "s_axis_a_tkeep[2]", "s_axis_a_tkeep[3]", "s_axis_a_tkeep[4]",
    "s_axis_a_tkeep[5]", "s_axis_a_tkeep[6]", "s_axis_a_tkeep[7]", "s_axis_a_tkeep[9]",
    "s_axis_a_tkeep[10]", "s_axis_a_tkeep[11]", "s_axis_a_tkeep[12]",
    "s_axis_a_tkeep[13]", "s_axis_a_tkeep[14]", "s_axis_a_tkeep[15]",
    "s_axis_a_tkeep[17]", "s_axis_a_tkeep[18]", "s_axis_a_tkeep[19]",
    "s_axis_a_tkeep[20]", "s_axis_a_tkeep[21]", "s_axis_a_tkeep[22]",
    "s_axis_a_tkeep[23]", "s_axis_a_tkeep[25]", "s_axis_a_tkeep[26]",
    "s_axis_a_tkeep[27]", "s_axis_a_tkeep[28]", "s_axis_a_tkeep[29]",
    "s_axis_a_tkeep[30]", "s_axis_a_tkeep[31]", "s_axis_b_tkeep[1]",
    "s_axis_b_tkeep[2]", "s_axis_b_tkeep[3]", "s_axis_b_tkeep[4]", "s_axis_b_tkeep[5]",
    "s_axis_b_tkeep[6]", "s_axis_b_tkeep[7]", "s_axis_b_tkeep[9]",
    "s_axis_b_tkeep[10]", "s_axis_b_tkeep[11]", "s_axis_b_tkeep[12]",
    "s_axis_b_tkeep[13]", "s_axis_b_tkeep[14]", "s_axis_b_tkeep[15]",
    "s_axis_b_tkeep[17]", "s_axis_b_tkeep[18]", "s_axis_b_tkeep[19]",
    "s_axis_b_tkeep[20]", "s_axis_b_tkeep[21]", "s_axis_b_tkeep[22]",
    "s_axis_b_tkeep[23]", "s_axis_b_tkeep[25]", "s_axis_b_tkeep[26]",
    "s_axis_b_tkeep[27]", "s_axis_b_tkeep[28]", "s_axis_b_tkeep[29]",
    "s_axis_b_tkeep[30]", "s_axis_b_tkeep[31]"
]
reason = "only tkeep[8*i] of each entry is read on the stream inputs; the other seven keep bits of an entry carry the same value"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are word-aligned and only reg_addr[7:2] is decoded"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register uses write-data bits 31:24 (the widest field is 11 bits), and the register port carries only bits 23:0 to the core side"

# Tester clock in mission mode (the frame counter runs on it) and test-mode budgets
[[timing.clock]]
name = "test_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["core_clk", "reg_clk", "test_clk", "core_rst_n", "reg_rst_n"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [0.5, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 5

[[timing.port]]
name = ["s_axis_a_*", "s_axis_b_*", "m_axis_*", "reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "scan_in", "scan_out", "core_rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["test_frame"]
output_ns = [0.0, 1.0]
load_ff = 5

# Functional IR at the workload's steady state, fed from the bumps: five
# points across each 16 um pad on its own rail's M9 strap, VDD where the
# bump's column and row add up to an even number. Written by
# scripts/ir/bumps.tcl from the floorplan.
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
macro_mw.fakeram7_128x64 = 2.0
sources.VDD = [["M9", 27.200, 19.000], ["M9", 27.200, 22.000], ["M9", 27.200, 25.000], ["M9", 27.200, 28.000], ["M9", 27.200, 31.000], ["M9", 27.200, 119.000], ["M9", 27.200, 122.000], ["M9", 27.200, 125.000], ["M9", 27.200, 128.000], ["M9", 27.200, 131.000], ["M9", 27.200, 219.000], ["M9", 27.200, 222.000], ["M9", 27.200, 225.000], ["M9", 27.200, 228.000], ["M9", 27.200, 231.000], ["M9", 77.200, 69.000], ["M9", 77.200, 72.000], ["M9", 77.200, 75.000], ["M9", 77.200, 78.000], ["M9", 77.200, 81.000], ["M9", 77.200, 169.000], ["M9", 77.200, 172.000], ["M9", 77.200, 175.000], ["M9", 77.200, 178.000], ["M9", 77.200, 181.000], ["M9", 127.200, 19.000], ["M9", 127.200, 22.000], ["M9", 127.200, 25.000], ["M9", 127.200, 28.000], ["M9", 127.200, 31.000], ["M9", 127.200, 119.000], ["M9", 127.200, 122.000], ["M9", 127.200, 125.000], ["M9", 127.200, 128.000], ["M9", 127.200, 131.000], ["M9", 127.200, 219.000], ["M9", 127.200, 222.000], ["M9", 127.200, 225.000], ["M9", 127.200, 228.000], ["M9", 127.200, 231.000], ["M9", 177.200, 69.000], ["M9", 177.200, 72.000], ["M9", 177.200, 75.000], ["M9", 177.200, 78.000], ["M9", 177.200, 81.000], ["M9", 177.200, 169.000], ["M9", 177.200, 172.000], ["M9", 177.200, 175.000], ["M9", 177.200, 178.000], ["M9", 177.200, 181.000], ["M9", 227.200, 19.000], ["M9", 227.200, 22.000], ["M9", 227.200, 25.000], ["M9", 227.200, 28.000], ["M9", 227.200, 31.000], ["M9", 227.200, 119.000], ["M9", 227.200, 122.000], ["M9", 227.200, 125.000], ["M9", 227.200, 128.000], ["M9", 227.200, 131.000], ["M9", 227.200, 219.000], ["M9", 227.200, 222.000], ["M9", 227.200, 225.000], ["M9", 227.200, 228.000], ["M9", 227.200, 231.000], ["M9", 277.200, 69.000], ["M9", 277.200, 72.000], ["M9", 277.200, 75.000], ["M9", 277.200, 78.000], ["M9", 277.200, 81.000], ["M9", 277.200, 169.000], ["M9", 277.200, 172.000], ["M9", 277.200, 175.000], ["M9", 277.200, 178.000], ["M9", 277.200, 181.000], ["M9", 327.200, 19.000], ["M9", 327.200, 22.000], ["M9", 327.200, 25.000], ["M9", 327.200, 28.000], ["M9", 327.200, 31.000], ["M9", 327.200, 119.000], ["M9", 327.200, 122.000], ["M9", 327.200, 125.000], ["M9", 327.200, 128.000], ["M9", 327.200, 131.000], ["M9", 327.200, 219.000], ["M9", 327.200, 222.000], ["M9", 327.200, 225.000], ["M9", 327.200, 228.000], ["M9", 327.200, 231.000], ["M9", 377.200, 69.000], ["M9", 377.200, 72.000], ["M9", 377.200, 75.000], ["M9", 377.200, 78.000], ["M9", 377.200, 81.000], ["M9", 377.200, 169.000], ["M9", 377.200, 172.000], ["M9", 377.200, 175.000], ["M9", 377.200, 178.000], ["M9", 377.200, 181.000], ["M9", 427.200, 19.000], ["M9", 427.200, 22.000], ["M9", 427.200, 25.000], ["M9", 427.200, 28.000], ["M9", 427.200, 31.000], ["M9", 427.200, 119.000], ["M9", 427.200, 122.000], ["M9", 427.200, 125.000], ["M9", 427.200, 128.000], ["M9", 427.200, 131.000], ["M9", 427.200, 219.000], ["M9", 427.200, 222.000], ["M9", 427.200, 225.000], ["M9", 427.200, 228.000], ["M9", 427.200, 231.000], ["M9", 477.200, 69.000], ["M9", 477.200, 72.000], ["M9", 477.200, 75.000], ["M9", 477.200, 78.000], ["M9", 477.200, 81.000], ["M9", 477.200, 169.000], ["M9", 477.200, 172.000], ["M9", 477.200, 175.000], ["M9", 477.200, 178.000], ["M9", 477.200, 181.000]]
sources.VSS = [["M9", 22.800, 69.000], ["M9", 22.800, 72.000], ["M9", 22.800, 75.000], ["M9", 22.800, 78.000], ["M9", 22.800, 81.000], ["M9", 22.800, 169.000], ["M9", 22.800, 172.000], ["M9", 22.800, 175.000], ["M9", 22.800, 178.000], ["M9", 22.800, 181.000], ["M9", 72.800, 19.000], ["M9", 72.800, 22.000], ["M9", 72.800, 25.000], ["M9", 72.800, 28.000], ["M9", 72.800, 31.000], ["M9", 72.800, 119.000], ["M9", 72.800, 122.000], ["M9", 72.800, 125.000], ["M9", 72.800, 128.000], ["M9", 72.800, 131.000], ["M9", 72.800, 219.000], ["M9", 72.800, 222.000], ["M9", 72.800, 225.000], ["M9", 72.800, 228.000], ["M9", 72.800, 231.000], ["M9", 122.800, 69.000], ["M9", 122.800, 72.000], ["M9", 122.800, 75.000], ["M9", 122.800, 78.000], ["M9", 122.800, 81.000], ["M9", 122.800, 169.000], ["M9", 122.800, 172.000], ["M9", 122.800, 175.000], ["M9", 122.800, 178.000], ["M9", 122.800, 181.000], ["M9", 172.800, 19.000], ["M9", 172.800, 22.000], ["M9", 172.800, 25.000], ["M9", 172.800, 28.000], ["M9", 172.800, 31.000], ["M9", 172.800, 119.000], ["M9", 172.800, 122.000], ["M9", 172.800, 125.000], ["M9", 172.800, 128.000], ["M9", 172.800, 131.000], ["M9", 172.800, 219.000], ["M9", 172.800, 222.000], ["M9", 172.800, 225.000], ["M9", 172.800, 228.000], ["M9", 172.800, 231.000], ["M9", 222.800, 69.000], ["M9", 222.800, 72.000], ["M9", 222.800, 75.000], ["M9", 222.800, 78.000], ["M9", 222.800, 81.000], ["M9", 222.800, 169.000], ["M9", 222.800, 172.000], ["M9", 222.800, 175.000], ["M9", 222.800, 178.000], ["M9", 222.800, 181.000], ["M9", 272.800, 19.000], ["M9", 272.800, 22.000], ["M9", 272.800, 25.000], ["M9", 272.800, 28.000], ["M9", 272.800, 31.000], ["M9", 272.800, 119.000], ["M9", 272.800, 122.000], ["M9", 272.800, 125.000], ["M9", 272.800, 128.000], ["M9", 272.800, 131.000], ["M9", 272.800, 219.000], ["M9", 272.800, 222.000], ["M9", 272.800, 225.000], ["M9", 272.800, 228.000], ["M9", 272.800, 231.000], ["M9", 322.800, 69.000], ["M9", 322.800, 72.000], ["M9", 322.800, 75.000], ["M9", 322.800, 78.000], ["M9", 322.800, 81.000], ["M9", 322.800, 169.000], ["M9", 322.800, 172.000], ["M9", 322.800, 175.000], ["M9", 322.800, 178.000], ["M9", 322.800, 181.000], ["M9", 372.800, 19.000], ["M9", 372.800, 22.000], ["M9", 372.800, 25.000], ["M9", 372.800, 28.000], ["M9", 372.800, 31.000], ["M9", 372.800, 119.000], ["M9", 372.800, 122.000], ["M9", 372.800, 125.000], ["M9", 372.800, 128.000], ["M9", 372.800, 131.000], ["M9", 372.800, 219.000], ["M9", 372.800, 222.000], ["M9", 372.800, 225.000], ["M9", 372.800, 228.000], ["M9", 372.800, 231.000], ["M9", 422.800, 69.000], ["M9", 422.800, 72.000], ["M9", 422.800, 75.000], ["M9", 422.800, 78.000], ["M9", 422.800, 81.000], ["M9", 422.800, 169.000], ["M9", 422.800, 172.000], ["M9", 422.800, 175.000], ["M9", 422.800, 178.000], ["M9", 422.800, 181.000], ["M9", 472.800, 19.000], ["M9", 472.800, 22.000], ["M9", 472.800, 25.000], ["M9", 472.800, 28.000], ["M9", 472.800, 31.000], ["M9", 472.800, 119.000], ["M9", 472.800, 122.000], ["M9", 472.800, 125.000], ["M9", 472.800, 128.000], ["M9", 472.800, 131.000], ["M9", 472.800, 219.000], ["M9", 472.800, 222.000], ["M9", 472.800, 225.000], ["M9", 472.800, 228.000], ["M9", 472.800, 231.000]]
