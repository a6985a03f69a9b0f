# JTAG mode

set ::timing_mode jtag

# Leave test mode, which also holds scan enable low
set_case_analysis 0 [get_pins {u_jtag_tap.test_mode*/Q}]

# Keep the memories on their BIST ports while the result is read
# The BIST controllers hold them there from a run until the next chip reset.
set_case_analysis 1 [get_pins {u_mbist_line.es_bist_en*/Q u_mbist_sys.bist_en*/Q}]
