# Packet bus

set timing_mode [expr {[info exists ::timing_mode] ? $::timing_mode : "all"}]
set packet_bus [get_ports {pkt_data[*] pkt_val pkt_sop pkt_eop pkt_mod[*] pkt_err}]

# Load the bus and its clock with the board
set_load 10.0 [get_ports {pkt_clk pkt_data[*] pkt_val pkt_sop pkt_eop pkt_mod[*] pkt_err}]

# Budget the bus against the forwarded clock at its pin
# In shift the tester strobes scan data 16 ns before the next edge.
if {$timing_mode eq "shift"} {
  set_output_delay -clock pkt_clk -max 16.0 $packet_bus
} else {
  set_output_delay -clock pkt_clk -max 4.5 $packet_bus
}
set_output_delay -clock pkt_clk -min 0.0 $packet_bus
