# Rapla-FRM layout constraints

# Find the constraint files
# The flow reads a copy of this file from its results, so fall back on the design folder.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir clocks.sdc]] && [info exists ::env(DESIGN_HOME)]} {
  set constraints_dir [file join $::env(DESIGN_HOME) constraints]
}

# Close every mode at once
# Test mode and scan enable stay free, so that both the functional and the test paths are
# repaired. The clocks run at their functional periods and the ports take the tightest
# budget of any mode.
set ::timing_mode all
source [file join $constraints_dir clocks.sdc]
source [file join $constraints_dir line_port.sdc]
source [file join $constraints_dir packet_port.sdc]
source [file join $constraints_dir ring_jtag.sdc]
source [file join $constraints_dir crossings.sdc]
source [file join $constraints_dir scan_chain.sdc]

# Bound the fan-out of test mode into the other domains
# It changes only on a TAP instruction, while the tester holds the functional clocks, so the
# hold check does not apply. Sign-off holds it constant in every mode.
set test_mode_output [get_pins {u_jtag_tap.test_mode*/Q}]
set_max_delay -ignore_clock_latency 20.0 -through $test_mode_output -to [get_clocks {line_clk sys_clk ring_clk pkt_clk}]
# Skip the hold of test mode, which stays still while the clocks run
set_false_path -hold -through $test_mode_output -to [get_clocks {line_clk sys_clk ring_clk pkt_clk}]

# Time scan enable as in shift
# line_data[16] reaches the scan pins only as scan enable, which every other mode holds low.
# In shift it arrives 16 ns after the common edge of 40 ns clocks. With the 5.8 ns input
# delay and the 0.3 to 0.39 ns of functional uncertainty that the pin has here, 28.9 ns leave
# about the same 22.8 ns. The hold check stays, so the hold delay against the trees is still
# added.
set_max_delay 28.9 -from [get_ports {line_data[16]}] -to [get_clocks {line_clk sys_clk ring_clk}]
# Keep the bit's own capture register at the functional line period
set_max_delay 12.86 -from [get_ports {line_data[16]}] -to [get_cells {u_line_core.u_line_in.capture_word[16]*}]
