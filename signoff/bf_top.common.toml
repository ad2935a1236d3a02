# The first and second revisions of the top share their modes, macros,
# crossings and bench exclusions

[[mode]]
name = "func"
sdc = ["constraints/bf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bf_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bf_top.capture.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released in every domain that it resets through two flops with asynchronous clear and two plain flops"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset pins drive the domain resets directly, so that the tester controls them"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "the functional mode holds scan_en at 0, so the scan inputs reach only the unselected scan inputs of the scan flops and partitions; their setup is timed in shift, and the placement stage's scan input check shows that no scan input reaches any other pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.req", "u_ring_core.ack"]
reason = "the ring's request into clk and the core's acknowledge into ring_clk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.req_write", "u_register_ring.req_addr", "u_register_ring.req_wdata", "u_ring_core.ack_rdata"]
reason = "the ring's frame and the core's read data are held stable while the handshake is up, across a core reset too, and sampled only behind the synchronized request or acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

[[coverage.exclude]]
module = "bf_phase_apod"
text = ["default: quarter_sine = 11'd0;"]
reason = "the quarter-wave index is i or 64 - i with i below 64, so it never exceeds 64"

[[coverage.exclude]]
module = "bf_correlator"
text = ["if (scaled_i > 22'sd32767) begin", "end else if (scaled_i < -22'sd32767) begin", "if (scaled_q > 22'sd32767) begin", "end else if (scaled_q < -22'sd32767) begin"]
reason = "each channel's contribution is at most about 46,340 in magnitude, so 16 channels give at most about 741,000, the correction rotation keeps the magnitude, and after the shift by five the overlap value stays within about 23,200, where the clamp at 32,767 cannot act"

# Power is judged over the workload's traffic, from the first accepted
# channel beat to the last voxel, since the idle start and tail of the run
# would dilute the figure of the block in operation.
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# The whole block's power over the traffic window is at most 70% of release
# 1.0's in the same window, 253.44 mW (the top's own 7.26 mW, four slices
# of 26.27 mW and the stitch's 141.11 mW, runs/010).
[[goal]]
figure = "power_mw"
max = 177.4

# The block's second speed grade, 1.2 GHz, is an own bar below the
# specification's 0.943 ns, so that the chip can bin a faster part in the
# same slot.
[[goal]]
figure = "period_ns"
max = 0.833
