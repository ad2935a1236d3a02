# bf_slice clock tree settings

set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew 30
set clock_cluster_size 24
set clock_cluster_diameter 30

set setup_margin 0
# Hold inside a partition reads a few ps worse in flat timing at the top.
set hold_margin 10

proc level_clock_tree {} {}
