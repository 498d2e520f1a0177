include = "signoff/mee_top.limits.toml"
design = "designs/mee_top.json"

[files]
synth = "build/mee_top/synth/mee_top.v"

# Ports that the specification leaves to the implementation: scan chain
# ends, clocks and resets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.010]
output_ns = [0.0, 0.010]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/mee_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mee_top_shift.sdc"]

[[macro]]
name = "mee_slice"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
