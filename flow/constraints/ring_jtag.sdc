# Register ring and JTAG

# Drive and load the pins
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {ring_in tms tdi}]
set_load 10.0 [get_ports ring_out]

# Hold the board's load on TDO to 9.5 pF
# TDO leaves through a tri-state pad, and the kit characterizes every tri-state pad only to
# 10 pF at its pin. With the pad's own 0.25 pF, 9.5 pF on the board stays inside those tables.
set_load 9.5 [get_ports tdo]

# Budget the ring on the rising edge of ring_clk
set_input_delay -clock ring_clk -max 16.0 [get_ports ring_in]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_in]
set_output_delay -clock ring_clk -max 16.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]

# Budget TMS and TDI on the rising edge of TCK
set_input_delay -clock tck -max 16.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]

# Budget TDO against the falling edge of TCK
# TDO changes on the falling edge and the tester strobes it at the following falling edge, so
# its 16 ns count to that edge. Counted to the rising edge between them, 2.8 ns would be left,
# less than the two pads take.
set_output_delay -clock tck -clock_fall -max 16.0 [get_ports tdo]
set_output_delay -clock tck -clock_fall -min 0.0 [get_ports tdo]
