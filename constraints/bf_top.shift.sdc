# bf_top, shift mode (ps, fF)

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] core_clock.tcl]

# clk and ring_clk
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period $period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
# Shift mode holds scan enable and test mode on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Ports. The tester drives and strobes every port 4 ns from its clock.
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_frame ring_sdi scan_in[22]}]
set ring_outputs [get_ports {ring_sdo scan_out[22]}]
set core_inputs [delete_from_list [all_inputs] [get_ports {clk ring_clk rst_n ring_rst_n scan_en test_mode}]]
set core_inputs [delete_from_list $core_inputs $ring_inputs]
set core_outputs [delete_from_list [all_outputs] $ring_outputs]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# resets
# With test mode on, the reset pins bypass the synchronizers and drive each
# domain's reset tree directly, so the tester times them like its other
# inputs.
set_input_delay {*}$core -max 4000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# ring crossing
# The ring's request and held frame, and the core's acknowledge and held
# read data, cross between the unrelated clocks through the four-phase
# handshake, where each handshake signal passes two flops and the held words
# are sampled only once stable. Their paths are bounded to one core period,
# and hold does not apply across the crossing.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
