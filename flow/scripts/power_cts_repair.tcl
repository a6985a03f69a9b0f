# Timing repair and power recovery after the clock trees

source [file join [file dirname [info script]] cts_repair.tcl]

# Give the slack above the margin back as power
# The margin keeps 0.3 ns of setup at sign-off after routing and extraction.
repair_timing -recover_power 100 -setup_margin $::env(POWER_RECOVERY_MARGIN)
detailed_placement
check_placement -verbose
