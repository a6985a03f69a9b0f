# Forwarded packet bus clock before the clock tree

# Delay the forwarded clock by its pad path less the tree's insertion
# Before the tree the registers and pkt_clk see the same ideal edge, but in the chip
# pkt_clk reaches its pin through the sys_clk input pad, one sg13g2_buf_8 and a 16 mA
# output pad into 10 pF (about 5.0 ns at the slow corner), while the registers that drive
# the bus see sys_clk after the tree, at most 3.5 ns from the pad. The forwarded clock thus
# trails their edge by at least 1.5 ns. Without this latency the placed design reads about
# 2 ns of false setup misses on the packet bus and the placer repairs paths that need
# nothing. The flow carries constraints from stage to stage, so once the tree is built
# the estimate is removed, and the forwarded clock takes its latency from the path it
# propagates through. A latency of zero would replace that path's 5 ns.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  unset_clock_latency -source [get_clocks pkt_clk]
} else {
  set_clock_latency -source 1.5 [get_clocks pkt_clk]
}
