# What both releases of the stitch share: modes, port budgets, macros, power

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
input_ns = [0.042, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx5_ASAP7_75t_L"
load_ff = 5.0
against = "mean"

# Partition port budgets: 20% of the period between each port and its
# flop, and 5% of the core period (42 ps) guaranteed by the top before an
# input changes.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.042, 0.666]
output_ns = [0.0, 0.666]
driver = "BUFx5_ASAP7_75t_L"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.042, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx5_ASAP7_75t_L"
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

# Power is judged over the workload's traffic, from the first accepted
# channel beat to the last voxel, since the idle start and tail of the run
# would dilute the figure of the block in operation.
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Power over the traffic window with every memory clock gated: release 1.0
# gave 141.11 mW, 96.89 mW of it the memories' clock pins, whose enables are
# high a few percent of the time. The specification's fixed memory power
# (34.4 mW) stays.
[[goal]]
figure = "power_mw"
max = 55.0

# The block's second speed grade, 1.2 GHz, is an own bar below the
# specification's 0.943 ns, so that the chip can bin a faster part in the
# same slot.
[[goal]]
figure = "period_ns"
max = 0.833
