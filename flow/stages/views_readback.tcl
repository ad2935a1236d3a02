# A fresh session links the hand-off netlist and reads one mode's SDC, as
# chip integration will

source $::env(FLOW_DIR)/lib/common.tcl
set corner [string toupper $::env(CORNER)]
set out_dir $::env(OUT_DIR)

foreach file [liberty_files $corner] {
  read_liberty $file
}
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
foreach cell $partition_cells {
  read_liberty $out_dir/$cell.[string tolower $corner].lib
}
read_verilog $out_dir/$level.v
link_design $level

puts "readback: read_sdc $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
puts "readback: done"
