# Clocks

# Pick the periods of the mode
# Only scan shift changes them, since the tester then drives line_clk and sys_clk at 25 MHz.
set timing_mode [expr {[info exists ::timing_mode] ? $::timing_mode : "all"}]
if {$timing_mode eq "shift"} {
  set line_period 40.0
  set sys_period 40.0
} else {
  set line_period 12.86
  set sys_period 10.0
}

# Define the source clocks at their pins
create_clock -name line_clk -period $line_period [get_ports line_clk]
create_clock -name sys_clk -period $sys_period [get_ports sys_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name tck -period 40.0 [get_ports tck]

# Forward the system clock
create_generated_clock -name pkt_clk -source [get_ports sys_clk] -divide_by 1 [get_ports pkt_clk]

# Set uncertainty
# Setup takes 3% of each period, rounded up to the picosecond.
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$timing_mode eq "shift"} {
  set_clock_uncertainty -setup 1.2 [get_clocks {line_clk sys_clk pkt_clk}]
} else {
  set_clock_uncertainty -setup 0.386 [get_clocks line_clk]
  set_clock_uncertainty -setup 0.3 [get_clocks {sys_clk pkt_clk}]
}
set_clock_uncertainty -setup 1.2 [get_clocks {ring_clk tck}]

# Drive the clock pins from the board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {line_clk sys_clk ring_clk tck}]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Limit fanout as the library does
set_max_fanout 8 [current_design]
