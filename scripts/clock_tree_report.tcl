# Clock tree report

# Load one corner only
# With several corners loaded, a pin's arrival would be the worst of them all.
set corner $::env(CLOCK_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/$::env(ODB_NAME).odb
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract a routed design, estimate the others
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
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "Clock trees of $::env(ODB_NAME) at the $corner corner, parasitics $parasitics."

# Read the limits
set limits [dict create]
set file [open $::env(CLOCK_TREE_LIMITS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line clock insertion skew
  dict set limits $clock [list $insertion $skew]
}
close $file

# Take the latency of the edge that each sink acts on
# A register behind an inverted clock acts on the falling edge of the source, half a
# period later, and a lockup latch opens on a falling edge at its pin.
proc sink_latency {pin period} {
  if {[string match */GATE_N [get_full_name $pin]]} {
    set arrival [get_property $pin arrival_max_fall]
  } else {
    set arrival [get_property $pin arrival_max_rise]
  }
  if {$arrival >= $period / 2.0} {
    set arrival [expr {$arrival - $period / 2.0}]
  }
  return $arrival
}

set report [open $::env(CLOCK_TREE_REPORT) w]
puts $report "# $::env(ODB_NAME), $corner corner, parasitics $parasitics"
puts $report [format "%-9s %6s %9s %9s %9s %9s  %s" clock sinks first_ns last_ns mean_ns skew_ns "latest sink"]
set failures 0
dict for {clock limit} $limits {
  lassign $limit insertion_limit skew_limit
  set period [get_property [get_clocks $clock] period]
  set first ""
  set last ""
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_clock_gate]
        || [lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0} {
      continue
    }
    set latency [sink_latency $pin $period]
    if {$first == "" || $latency < $first} {
      set first $latency
    }
    if {$last == "" || $latency > $last} {
      set last $latency
      set last_pin [get_full_name $pin]
    }
    set total [expr {$total + $latency}]
    incr count
  }
  if {$count == 0} {
    puts "FAIL $clock reaches no register"
    incr failures
    continue
  }
  set skew [expr {$last - $first}]
  set line [format "%-9s %6d %9.3f %9.3f %9.3f %9.3f  %s" $clock $count $first $last [expr {$total / $count}] $skew $last_pin]
  puts $line
  puts $report $line
  if {$last > $insertion_limit} {
    puts "FAIL $clock insertion [format %.3f $last] ns exceeds $insertion_limit ns at the $corner corner"
    incr failures
  }
  if {$skew > $skew_limit} {
    puts "FAIL $clock skew [format %.3f $skew] ns exceeds $skew_limit ns at the $corner corner"
    incr failures
  }
}

# Show where the forwarded clock leaves the system clock
set port_arrival [get_property [get_ports pkt_clk] arrival_max_rise]
set line [format "pkt_clk leaves its pad %.3f ns after the sys_clk edge" $port_arrival]
puts $line
puts $report "# $line"
close $report

if {$failures > 0} {
  puts "Clock tree check: $failures limits exceeded."
  exit 1
}
puts "Clock tree check: every clock within its limits at the $corner corner."
