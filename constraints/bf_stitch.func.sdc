# bf_stitch, functional mode (ps, fF)

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] core_clock.tcl]

# clk
set period $core_period
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The overlap SRAMs and the bank register files have a typical view only,
# so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]

# test controls
# Functional mode runs with scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell BUFx5_ASAP7_75t_L -pin Y [delete_from_list [all_inputs] [get_ports clk]]

# The clock pin is driven with the edge that the top's tree delivers there.
# The worst of the five partition pins in release 1.0's top is 31.7 ps
# (SS), 22.8 ps (TT) and 18.5 ps (FF), and a BUFx5 gives 39.0, 26.5 and
# 19.4 ps at the slice's pin.
set_driving_cell -lib_cell BUFx5_ASAP7_75t_L -pin Y [get_ports clk]

set_load 5 [all_outputs]

# Partition ports. Each is registered inside and gets 20% of the period
# between the port and its flop, so the rest is the delay outside. The top
# guarantees 5% of the period before an input may change, so hold padding
# for a short top branch is added in the top, not in every slice.
set outside [at_mean_arrival clk]
set budget [expr {0.80 * $period}]
set hold_budget [expr {0.05 * $core_period}]
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en test_mode}]]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min $hold_budget $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Voxel stream. These pins lie right under the top's north pins, which hold
# the renderer's 380 ps, so they take that budget plus 60 ps of top wire in
# place of the partition share. vox_tready must steer the port register in
# the cycle it arrives, which the partition share would not leave room for.
# It comes from the top's pin through one buffer, so the top cannot pad its
# hold without eating that budget: the stitch pads it against a change at
# the clock edge itself.
set voxel_budget [expr {380 + 60}]
set_input_delay {*}$outside -max $voxel_budget [get_ports vox_tready]
set_input_delay {*}$outside -min 0 [get_ports vox_tready]
set_output_delay {*}$outside -max $voxel_budget [get_ports {vox_tdata[*] vox_tvalid vox_tlast}]
