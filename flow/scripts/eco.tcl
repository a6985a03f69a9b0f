# Routed timing ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X

proc report_slack {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(ECO_RESULTS_DIR)/eco_$label.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "ECO %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $label $setup $hold]
  return [list $setup $hold]
}

# Time the routed design from extracted parasitics
lassign [report_slack "before"] setup hold

# Repair what fails, and hold below the margin of the flow
# The margin covers the SRAM inputs, whose hold time grows with a sharp data edge.
if {$setup < 0 || $hold < $::env(HOLD_SLACK_MARGIN)} {
  set block [ord::get_db_block]

  # Note every net's pins and their places, to find the nets that the repair touches
  proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return [lsort $pins]
  }
  set before [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] != "NULL" && ![$net isSpecial]} {
      dict set before [$net getName] [net_signature $net]
    }
  }

  source [file join [file dirname [info script]] grt_prepare.tcl]
  remove_fillers
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0.0
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  global_route -end_incremental

  # Drop the wires of changed nets, so that the router routes them anew
  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [net_signature $net] != [dict get $before $name]} {
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  puts "ECO: $changed routed nets changed."

  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  report_slack "after"
}

# Hand the result to the final report as its filled database
write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
