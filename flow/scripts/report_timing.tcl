# Placed timing report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ODB_NAME).odb
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/$::env(ODB_NAME)_$::env(TIMING_NAME)_timing.rpt w]

# Report each clock at the slow corner
foreach clock {sys_clk pkt_clk line_clk ring_clk tck} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -corner slow] {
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
    set worst 0.0
  }
  set line [format "%-5s %-9s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" $::env(TIMING_NAME) $clock $worst $total $failing]
  puts $line
  puts $report $line
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 3 \
  > $::env(REPORTS_DIR)/$::env(ODB_NAME)_$::env(TIMING_NAME)_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 \
  >> $::env(REPORTS_DIR)/$::env(ODB_NAME)_$::env(TIMING_NAME)_paths.rpt
