# Functional mode with its clocks left out

set ::timing_mode func
set_case_analysis 0 [get_pins {u_jtag_tap.test_mode*/Q}]
set_load 10.0 [get_ports {pkt_clk pkt_data[*] pkt_val pkt_sop pkt_eop pkt_mod[*] pkt_err}]
