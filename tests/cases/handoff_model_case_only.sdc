# Timing model constraints without the scan data checks disabled

# Hold scan enable low at every scan flop
# The kit's scan flop checks SCD whatever SCE holds, so this leaves every scan data check in
# the model.
set scan_enable_pins [get_pins -quiet -hierarchical */SCE]
if {[llength $scan_enable_pins]} {
  set_case_analysis 0 $scan_enable_pins
}
