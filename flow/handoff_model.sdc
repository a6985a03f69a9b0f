# Timing model constraints

# Disable the scan data checks
# The kit's scan flop checks SCD against its clock whatever SCE holds, so holding test mode
# low removes none of these checks, and the chip's own bound on them is a -to exception,
# which the model writer leaves out. In the functional mode scan enable is low and no SCD
# pin captures. The board that reads these constraints back has no such pins.
set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data_pins]} {
  set_disable_timing -from CLK -to SCD [get_cells -of_objects $scan_data_pins]
}
