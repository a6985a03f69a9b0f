# Functional mode

set ::timing_mode func

# Leave test mode, which also holds scan enable low
set_case_analysis 0 [get_pins {u_jtag_tap.test_mode*/Q}]

# The BIST enables stay free. Held at 0 they would close the clock gates of the memory
# wrappers' capture registers, which would then go untimed.
