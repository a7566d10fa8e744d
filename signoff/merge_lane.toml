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
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the flow after synthesis; the RTL only declares the ports"
