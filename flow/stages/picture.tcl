# Picture of a stage, read from its DEF

source $::env(FLOW_DIR)/lib/common.tcl
set stage $::env(STAGE)

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  read_lef $lef_dir/$macro.lef
}
if {$level eq "bf_top"} {
  foreach cell $partition_cells {
    read_lef $partition_dir/$cell/views/$cell.lef
  }
}
read_def $run_dir/$stage.def

# Cells and macros, without the power grid
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list "Layers/$layer" false]
}
# Cells are drawn only from about 0.25 um a pixel on; the flow halves the
# picture afterwards.
set die [[ord::get_db_block] getDieArea]
set longer [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
save_image -resolution [expr {$longer / 1700.0}] {*}$options [file normalize $run_dir/$stage.full.png]
