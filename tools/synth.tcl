# Synthesis of one level at the slow corner
# gatesyn tools/synth.tcl TOP OUT SDC BLACKBOXES FILES..

lassign $argv top out sdc boxes
set sources [lrange $argv 4 end]
file mkdir $out

set lib_dir $env(SYNTH_LIB_DIR)
set lef_dir $env(SYNTH_LEF_DIR)
set_thread_count $env(SYNTH_THREADS)

# Liberty: every Vt at SS, the macros last because the first file sets the units
foreach vt {L R SL} {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_256x32.lef $lef_dir/fakeregfile_128x64.lef

# Cells. The platform's small cells stay barred as in layout. Every flop
# without a scan twin is barred (DFFHQx4, the falling-edge and the latch
# cells), so that each flop can be swapped for SDFH after the floorplan.
# DFFASRHQNx1 stays usable only because the reset synchronizers need an
# asynchronous clear, and those flops are not on a chain.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDF*}

# Registers keep their names, places and polarity, for the RTL comparison.
# Kept wires that no output reads go: the prefix adders' kept carry terms
# of sum bits that nothing uses had left 110 dead cells at the top.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros -drop_unread_keeps

# sources
set read_options [list -top $top]
if {$boxes ne "-"} {
    foreach box [split $boxes ,] {
        lappend read_options -blackbox $box
    }
}
read_rtl {*}$read_options {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# The port delays count from the mean clock arrival at the registers, as
# at_mean_arrival sets them after the tree. A zero latency keeps synthesis
# from adding an estimated tree depth on top.
set_clock_latency 0 [all_clocks]

# Clock gates written into the RTL stay, also those held open. They are
# found by the instance name in bf_clock_gate, since cells have no
# reference name before mapping.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# So do the reset synchronizers' test bypasses (bf_reset_bypass): merged
# into the logic around them, the bypass gained a redundant term through
# which the reset pin reached the core reset with test_mode at 0.
set bypasses [get_cells -hierarchical -quiet *u_rst_bypass]
if {[llength $bypasses]} {
    set_dont_touch $bypasses
}

# Synthesis does not carry test_mode's case analysis through the kept
# bypass, and its estimate times the reset pins' one-period bound against
# the ring clock's figures, so it would give the whole clock up for a path
# that is cut in the functional mode. The pins only reach the synchronizers'
# clears there; test mode times them in layout and sign-off.
set reset_pins [get_ports -quiet {rst_n ring_rst_n}]
if {[llength $reset_pins]} {
    set_false_path -from $reset_pins
}

# The highest effort also builds at the lower ones and keeps the best by
# period and area: at 0.833 ns it gave the slice 152 um2 less (the delay
# and phase units' adders) and the stitch 32 um2 less, for the same slack
# after placement.
synthesize -effort max -stages $out/stages

write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
