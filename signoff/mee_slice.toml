include = "signoff/mee_slice.limits.toml"
design = "designs/mee_slice.json"

# Give the clock and timing checks time for 72,000 cells at three corners
patience = 3

[files]
synth = "build/mee_slice/synth/mee_slice.v"
def = "build/mee_slice/eco/mee_slice.def"
gds = "build/mee_slice/gds/mee_slice.gds"

# Port budgets of the plan, counted from the mean clock arrival at the
# slice registers
[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/mee_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mee_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[allow]]
what = "unread_input"
names = ["ctl_rsp_write", "ctl_rsp_last"]
reason = "the controller returns responses in request order, so the slice counts each response's beats itself and reads these two only in its protocol assertions"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[coverage.exclude]]
module = "ctr_cache"
text = ["default: begin"]
reason = "the five-bit state register holds one of the seventeen state codes from reset on, and no input leads to the fifteen unused codes"

[[coverage.exclude]]
module = "ctr_cache"
text = ["end else if (!tracker_full) begin"]
reason = "a dirty victim is chosen only outside a re-encryption, where the tracker holds at most the seven other slots' data writes, because the controller answers in request order"
