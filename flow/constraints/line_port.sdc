# Line bus

set timing_mode [expr {[info exists ::timing_mode] ? $::timing_mode : "all"}]
set line_bus [get_ports {line_data[*]}]

# Drive the bus from the deserializer
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $line_bus

# Budget the bus against line_clk at its pin
# In shift the tester changes scan data and scan enable 16 ns after the common edge. The layout
# takes the functional window with the shift minimum, so that both modes close.
if {$timing_mode eq "shift"} {
  set_input_delay -clock line_clk -max 16.0 $line_bus
  set_input_delay -clock line_clk -min 0.0 $line_bus
} elseif {$timing_mode eq "all"} {
  set_input_delay -clock line_clk -max 5.8 $line_bus
  set_input_delay -clock line_clk -min 0.0 $line_bus
} else {
  set_input_delay -clock line_clk -max 5.8 $line_bus
  set_input_delay -clock line_clk -min 1.0 $line_bus
}
