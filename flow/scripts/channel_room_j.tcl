# Room for spares in the packet buffer channel of Rapla-FRM-J

# Cap the cell density in the channel below the packet buffer banks
# The channel between the banks' pin halos and the descriptor FIFO's fills up with the
# read and capture registers, and the spare stage after routing needs runs of free sites
# there to seat a cluster near them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set top ""
set bottom ""
set west ""
set east ""
foreach blockage [$block getBlockages] {
  set inst [$blockage getInstance]
  if {$inst == "NULL"} {
    continue
  }
  set box [$blockage getBBox]
  if {[regexp {^u_pb_ram[0-9]} [$inst getName]]} {
    set top [expr {$top == "" ? [$box yMin] : min($top, [$box yMin])}]
    set west [expr {$west == "" ? [$box xMin] : min($west, [$box xMin])}]
    set east [expr {$east == "" ? [$box xMax] : max($east, [$box xMax])}]
  } elseif {[regexp {^u_df_ram} [$inst getName]]} {
    set bottom [$box yMax]
  }
}
if {$top == "" || $bottom == "" || $bottom >= $top} {
  utl::error FLW 812 "No channel found between the packet buffer banks and the descriptor FIFO."
}
set room [odb::dbBlockage_create $block $west $bottom $east $top]
$room setMaxDensity $::env(CHANNEL_DENSITY)
puts [format "Packet buffer channel: %.1f to %.1f um by %.1f to %.1f um held to %s%% density." \
  [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] [expr {double($bottom) / $dbu}] \
  [expr {double($top) / $dbu}] $::env(CHANNEL_DENSITY)]
