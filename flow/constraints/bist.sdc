# Memory BIST mode

set ::timing_mode bist

# Leave test mode, which also holds scan enable low
set_case_analysis 0 [get_pins {u_jtag_tap.test_mode*/Q}]

# Put the memories on their BIST ports
set_case_analysis 1 [get_pins {u_mbist_line.es_bist_en*/Q u_mbist_sys.bist_en*/Q}]
