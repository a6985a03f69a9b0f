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

# Report the worst read path out of each memory port into each register it loads
set memory_report $::env(REPORTS_DIR)/$::env(ODB_NAME)_$::env(TIMING_NAME)_memory_paths.rpt
set memory [open $memory_report w]
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach port {A B} {
    set pins [get_pins -quiet [get_full_name $macro]/${port}_DOUT*]
    if {[llength $pins] == 0} {
      continue
    }
    set worst [dict create]
    foreach path [find_timing_paths -through $pins -path_delay max -corner slow -sort_by_slack \
        -group_path_count 1000 -endpoint_path_count 1] {
      set register [regsub {(\[[0-9]+\])*\$.*$} [get_full_name [get_property [get_property $path endpoint] instance]] ""]
      if {![dict exists $worst $register]} {
        dict set worst $register [get_property $path slack]
      }
    }
    dict for {register slack} $worst {
      set line [format "%-5s %-22s %s_DOUT  slack %7.3f ns  to %s" $::env(TIMING_NAME) [get_full_name $macro] $port \
        $slack $register]
      puts $line
      puts $memory $line
    }
  }
}
close $memory
