# Stage timing report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ODB_NAME).odb
set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract a routed design, estimate the others from their routes or placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$::env(ODB_NAME)_report.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set parasitics extracted
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "from global routes"
} else {
  estimate_parasitics -placement
  set parasitics "from placement"
}

set report [open $::env(REPORTS_DIR)/$::env(ODB_NAME)_$::env(TIMING_NAME)_stage.rpt w]
puts $report "# $::env(ODB_NAME), $::env(TIMING_NAME) constraints, parasitics $parasitics"
puts $report [format "%-6s %-11s %9s %10s %6s %9s %10s %6s" corner group setup_wns setup_tns fails hold_wns hold_tns fails]

# Sum the slack of each path group at both corners
proc group_slack {group corner delay} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1 -corner $corner] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst == ""} {
    return [list 0.0 0.0 0]
  }
  return [list $worst $total $failing]
}

set groups {line_clk sys_clk pkt_clk ring_clk tck {path delay} asynchronous}
foreach corner {slow fast} {
  foreach group $groups {
    lassign [group_slack $group $corner max] setup_wns setup_tns setup_failing
    lassign [group_slack $group $corner min] hold_wns hold_tns hold_failing
    set line [format "%-6s %-11s %9.3f %10.3f %6d %9.3f %10.3f %6d" $corner [string map {" " _} $group] \
      $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing]
    puts $line
    puts $report $line
  }
}

# Count cells and area
set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "CORE" && ![string match sg13g2_fill* [$master getName]]} {
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
}
set dbu [$block getDefUnits]
set area [expr {$area / ($dbu * $dbu)}]
set line [format "cells %d, standard cell area %.0f um2" $cells $area]
puts $line
puts $report "# $line"
close $report

report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 \
  > $::env(REPORTS_DIR)/$::env(ODB_NAME)_$::env(TIMING_NAME)_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 3 \
  >> $::env(REPORTS_DIR)/$::env(ODB_NAME)_$::env(TIMING_NAME)_paths.rpt
