include = "signoff/bf_stitch.limits.toml"
design = "designs/bf_stitch.json"

[files]
synth = "build/synth/bf_stitch/synth.v"
def = "build/pnr/bf_stitch/route.def"
gds = "build/pnr/bf_stitch/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bf_stitch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bf_stitch.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bf_stitch.capture.sdc"]

# The voxel stream goes straight to the top's north pins, so it takes the
# top's budget plus 60 ps of wire.
[[timing.port]]
name = "vox_*"
modes = ["func"]
input_ns = [0.047, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
against = "mean"

# Partition port budgets: 20% of the period between each port and its
# flop, and 5% of the core period (47 ps) guaranteed by the top before an
# input changes.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.047, 0.754]
output_ns = [0.0, 0.754]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.047, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
against = "mean"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every partition has the same test ports; the stitch has no reset or clock that test mode must take over, so it reads none, and scan_en alone drives its clock gates' test enables"
