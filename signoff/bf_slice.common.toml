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

# Power over the traffic window with every memory clock gated: release 1.0
# gave 26.27 mW, 11.40 mW of it the window SRAMs' clock pins, which a voxel
# pass keeps enabled about two thirds of the time.
[[goal]]
figure = "power_mw"
max = 24.0

# The block's second speed grade, 1.2 GHz, is an own bar below the
# specification's 0.943 ns, so that the chip can bin a faster part in the
# same slot.
[[goal]]
figure = "period_ns"
max = 0.833
