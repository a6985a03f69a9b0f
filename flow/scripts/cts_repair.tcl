# Timing repair after the clock trees

# Put the forwarded clock's buffer back on the net of the sys_clk pad
$::forward_buffer setDoNotTouch 0
[$::forward_buffer findITerm A] connect $::forward_root
$::forward_buffer setDoNotTouch 1
puts "Forwarded clock: [$::forward_buffer getName] driven from [$::forward_root getName] again."

source [file join [file dirname [info script]] clock_balance.tcl]

# Time the ports against the built trees
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement

# Buffer the enables of the clock gate copies, then repair setup and hold
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
