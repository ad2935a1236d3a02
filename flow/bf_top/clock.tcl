# bf_top clock tree settings

set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew 30
set clock_cluster_size 24
set clock_cluster_diameter 30

set setup_margin 0
set hold_margin 10

# The partitions' clk pins are sinks that carry their own insertion delay
# in their views, which the tree builder balances against. Report what
# each pin sees so the balance can be read off the log.
proc level_clock_tree {} {
  foreach inst [concat [block_instances bf_stitch] [block_instances bf_slice]] {
    set pin [get_pins [$inst getName]/clk]
    report_arrival $pin
  }
}
