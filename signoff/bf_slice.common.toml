# What both releases of the slice share: modes, port budgets, macros, power

[[mode]]
name = "func"
sdc = ["constraints/bf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bf_slice.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bf_slice.capture.sdc"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every partition has the same test ports; the slice has no reset or clock that test mode must take over, so it reads none, and scan_en alone drives its clock gate's test enable"

# Power is judged over the workload's traffic, from the first accepted
# channel beat to the last voxel, since the idle start and tail of the run
# would dilute the figure of the block in operation.
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Power over the traffic window at 1.2 GHz, the slice's share of the
# block's 177.4 mW: four slices at 28 mW, the stitch at 55 mW and the top's
# own 10 mW. Release 1.2 gave 23.75 mW at 1.06 GHz, and the same layout
# gives 26.55 mW at 1.2 GHz, since its power follows the clock.
[[goal]]
figure = "power_mw"
max = 28.0

# The block's second speed grade, 1.2 GHz, is an own bar below the
# specification's 0.943 ns, so that the chip can bin a faster part in the
# same slot.
[[goal]]
figure = "period_ns"
max = 0.833
