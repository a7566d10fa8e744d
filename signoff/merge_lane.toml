include = "signoff/merge_lane.limits.toml"
design = "designs/merge_lane.json"

[files]
synth = "build/merge_lane/1_synth.v"
odb = "build/merge_lane/6_final.odb"
gds = "build/merge_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/merge_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merge_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/merge_lane/capture.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/result_bank_check.v", "tb/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the flow after synthesis; the RTL only declares the ports"

# The lane alone, for what its ports allow and the top never drives: a load
# beat offered through a lane reset
[[extra_bench]]
top = "merge_lane_tb"
files = ["tb/merge_lane_tb.sv"]
plusargs = ["+test=lane_reset"]

# Lane port budgets, from the derivation in constraints/merge_lane/*.sdc
[[timing.port]]
name = ["ld_a_*", "ld_b_*", "dr_*", "tile_op", "tile_start", "rst_n", "lane_idle", "lane_overflow"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [-0.035, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["ld_a_*", "ld_b_*", "dr_*", "tile_op", "tile_start", "rst_n", "lane_idle", "lane_overflow"]
modes = ["shift"]
input_ns = [1.9, 8.25]
output_ns = [1.9, 8.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["ld_a_*", "ld_b_*", "dr_*", "tile_op", "tile_start", "rst_n", "lane_idle", "lane_overflow"]
modes = ["capture"]
input_ns = [-0.05, 0.25]
output_ns = [-0.09, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [0.0, 8.7]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.6]
load_ff = 5

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift", "capture"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["clk"]
driver = "BUFx2_ASAP7_75t_R"

# Functional IR at the workload's steady state, with every SRAM at its
# accessed figure, fed over the M6 supply pins
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeram_256x128 = 5.0
