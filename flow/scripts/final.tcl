# Final database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Connect the supplies of every cell that the later stages added
global_connect

# Drop the grid's top vias inside the supply pads and bond pads
# Their own cut arrays join the top metals there, on a grid of their own, and the two
# arrays together break the TopVia2 rules. The straps meet the pads' metal on their own
# layer.
set block [ord::get_db_block]
set pad_boxes {}
foreach inst [$block getInsts] {
  if {[regexp {^(sg13g2_IOPadVdd|sg13g2_IOPadVss|bondpad_.*)$} [[$inst getMaster] getName]]} {
    lappend pad_boxes [$inst getBBox]
  }
}
set dropped 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [expr {[$box getTechVia] != "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getBottomLayer] getName] != "TopMetal1"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach pad $pad_boxes {
        if {$x > [$pad xMin] && $x < [$pad xMax] && $y > [$pad yMin] && $y < [$pad yMax]} {
          odb::dbSBox_destroy $box
          incr dropped
          break
        }
      }
    }
  }
}
puts "Supply pads: $dropped grid vias dropped inside supply pads and bond pads."

# Move the port pins onto the bond pad joints
source $::env(DESIGN_HOME)/scripts/port_pins.tcl

# Write the database, DEF, netlist and constraints
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
report_design_area
