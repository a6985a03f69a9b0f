# Scan capture mode

set ::timing_mode capture

# Select scan mode in the TAP
set_case_analysis 1 [get_pins {u_jtag_tap.test_mode*/Q}]

# Lower scan enable, which line_data[16] carries in scan mode
set_case_analysis 0 [get_ports {line_data[16]}]
