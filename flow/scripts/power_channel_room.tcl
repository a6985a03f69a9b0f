# Room for spares in the packet buffer channel

# Cap the cell density in the strip between the packet buffer pairs
# The strip between the macros' pin halos fills up with their capture registers, and the
# spare stage after routing needs runs of free sites there to seat a cluster near them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halos {}
foreach blockage [$block getBlockages] {
  set inst [$blockage getInstance]
  if {$inst != "NULL" && [regexp {^u_pb_ram[0-9]} [$inst getName]]} {
    lappend halos [$blockage getBBox]
  }
}
set south_top ""
set north_bottom ""
set west ""
set east ""
foreach box $halos {
  set west [expr {$west == "" ? [$box xMin] : min($west, [$box xMin])}]
  set east [expr {$east == "" ? [$box xMax] : max($east, [$box xMax])}]
}
set middle [expr {([tcl::mathfunc::min {*}[lmap box $halos {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $halos {$box yMax}]]) / 2}]
foreach box $halos {
  if {[$box yMax] <= $middle} {
    set south_top [expr {$south_top == "" ? [$box yMax] : max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {$north_bottom == "" ? [$box yMin] : min($north_bottom, [$box yMin])}]
  }
}
if {$south_top == "" || $north_bottom == "" || $north_bottom <= $south_top} {
  utl::error FLW 811 "No channel found between the packet buffer pairs."
}
set room [odb::dbBlockage_create $block $west $south_top $east $north_bottom]
$room setMaxDensity $::env(CHANNEL_DENSITY)
puts [format "Packet buffer channel: %.1f to %.1f um by %.1f to %.1f um held to %s%% density." \
  [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] [expr {double($south_top) / $dbu}] \
  [expr {double($north_bottom) / $dbu}] $::env(CHANNEL_DENSITY)]
