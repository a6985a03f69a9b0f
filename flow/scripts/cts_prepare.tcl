# Clock tree preparation

set scripts_dir [file dirname [info script]]
source [file join $scripts_dir region_release.tcl]
source [file join $scripts_dir clock_gate_split.tcl]
source [file join $scripts_dir line_clock_trunk.tcl]

# Take the forwarded clock's buffer off the system clock while the trees are built
# The builder would hang it on a leaf of the sys_clk tree, and pkt_clk would then leave
# a whole insertion later, no longer at the root. The repair step puts it back.
set block [ord::get_db_block]
set forward_pad ""
foreach iterm [[[$block findBTerm pkt_clk] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set forward_pad [$iterm getInst]
  }
}
foreach iterm [[[$forward_pad findITerm c2p] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set ::forward_buffer [$iterm getInst]
  }
}
set forward_input [$::forward_buffer findITerm A]
set ::forward_root [$forward_input getNet]
$::forward_buffer setDoNotTouch 0
$forward_input disconnect
$::forward_buffer setDoNotTouch 1
puts "Forwarded clock: [$::forward_buffer getName] taken off [$::forward_root getName] for the tree build."
