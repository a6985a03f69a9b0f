# Timing model of the chip at one corner

# Load exactly one corner
# With several corners in one session, the fast model takes the slow corner's clock
# latency into its arcs and hides hold at the board.
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 211 "A timing model takes one corner, not $::env(CORNERS)."
}
set model_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Time the final database in the functional mode
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
read_spef $::env(HANDOFF_SPEF)
puts [format "Model %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $model_corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the model
write_timing_model -library_name $::env(DESIGN_NAME)_$model_corner $::env(HANDOFF_LIB)

# Give the pad supply the voltage of the corner's pad library
# The model maps every supply to the core voltage, IOVDD too.
set io_voltage ""
foreach lib_file $::env([string toupper $model_corner]_LIB_FILES) {
  if {[string match sg13g2_io_* [file tail $lib_file]]} {
    set channel [open $lib_file]
    regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} [read $channel] -> io_voltage
    close $channel
  }
}
set channel [open $::env(HANDOFF_LIB)]
set model [read $channel]
close $channel
if {$io_voltage == "" || [regsub {voltage_map\("IOVDD", [0-9.]+\)} $model "voltage_map(\"IOVDD\", $io_voltage)" model] != 1} {
  utl::error FLW 212 "The pad supply's voltage of the $model_corner corner cannot be set in the model."
}
set channel [open $::env(HANDOFF_LIB) w]
puts -nonewline $channel $model
close $channel
puts "Model $model_corner: written to $::env(HANDOFF_LIB), IOVDD at $io_voltage V."
