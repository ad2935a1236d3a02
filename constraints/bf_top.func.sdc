# bf_top, functional mode (ps, fF)

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] core_clock.tcl]

# clk and ring_clk
set period $core_period
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
# Functional mode runs with scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# channel stream, east
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 425 [get_ports {ch_tdata* ch_tuser* ch_tvalid ch_tlast}]
set_input_delay {*}$core -min 0 [get_ports {ch_tdata* ch_tuser* ch_tvalid ch_tlast}]
set_output_delay {*}$core -max 425 [get_ports ch_tready]
set_output_delay {*}$core -min 0 [get_ports ch_tready]

# voxel stream, north
set_output_delay {*}$core -max 380 [get_ports {vox_tdata* vox_tvalid vox_tlast}]
set_output_delay {*}$core -min 0 [get_ports {vox_tdata* vox_tvalid vox_tlast}]
set_input_delay {*}$core -max 380 [get_ports vox_tready]
set_input_delay {*}$core -min 0 [get_ports vox_tready]

# sync stream, south
set_input_delay {*}$core -max 500 [get_ports {sync_valid sync_tile* sync_first sync_last sync_newacq sync_seq*}]
set_input_delay {*}$core -min 0 [get_ports {sync_valid sync_tile* sync_first sync_last sync_newacq sync_seq*}]
set_output_delay {*}$core -max 500 [get_ports sync_ready]
set_output_delay {*}$core -min 0 [get_ports sync_ready]

# register ring, west
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports {ring_frame ring_sdi}]
set_input_delay {*}$ring -min 0 [get_ports {ring_frame ring_sdi}]
set_output_delay {*}$ring -max 4000 [get_ports ring_sdo]
set_output_delay {*}$ring -min 0 [get_ports ring_sdo]

# Scan chains 0 to 21 run on clk and chain 22 on ring_clk. Unused in this
# mode, they get half of their clock's period.
set core_scan_in [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[22]}]]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[22]}]]
set_input_delay {*}$core -max [expr {0.5 * $period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.5 * $period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# In this mode scan_en is held at 0, so a scan input reaches only scan
# multiplexer inputs that are not selected, and a scan output carries
# nothing that the chip reads. The chains' setup paths run 300 um between
# the west pins and the far slices, so they are timed in the shift mode
# alone. The placement stage fails if a scan input reaches any pin but a
# scan flop's SI or a partition's scan_in (check_scan_inputs).
set_false_path -setup -from $core_scan_in
set_false_path -setup -to $core_scan_out
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[22]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[22]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[22]}]

# resets

# rst_n and ring_rst_n change at any time and enter through the reset
# synchronizers, so they have no input delay. Their paths are bounded to one
# core period instead, and hold does not apply to an asynchronous input.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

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
