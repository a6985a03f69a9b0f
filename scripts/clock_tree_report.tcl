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
  set spef [file rootname $::env(CLOCK_TREE_REPORT)].spef
  write_spef $spef
  read_spef $spef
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

# Time every sink from the rising edge at the clock pad
# A sink behind an inverted clock sees that edge as a falling one. The arrival of the
# other transition stems from the falling edge half a period later.
proc sink_latency {pin period} {
  set latency ""
  foreach arrival [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] {
    if {$arrival < $period / 2.0 && ($latency == "" || $arrival > $latency)} {
      set latency $arrival
    }
  }
  return $latency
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
    if {[regexp {^sg13g2_s?lgcp_} [get_property [get_cells -of_objects $pin] ref_name]]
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

# Check that the forwarded clock is taken at the root of the system clock tree
# Walk back from the pkt_clk port through its pad to the buffer that drives it, whose
# input must be the net that the sys_clk pad drives.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      return [$iterm getNet]
    }
  }
  return ""
}
set block [ord::get_db_block]
set out_pad ""
foreach iterm [[[$block findBTerm pkt_clk] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set out_pad [$iterm getInst]
  }
}
set forward_buffer [driver_of [input_net $out_pad]]
set root_driver [driver_of [input_net $forward_buffer]]
set sys_pad ""
foreach iterm [[[$block findBTerm sys_clk] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set sys_pad [$iterm getInst]
  }
}
if {$root_driver != $sys_pad} {
  puts "FAIL pkt_clk is taken behind [$root_driver getName], not at the sys_clk pad"
  incr failures
}

# Show where the forwarded clock leaves its pad
set port_arrival [get_property [get_pins [$out_pad getName]/pad] arrival_max_rise]
set line [format "pkt_clk leaves its pad %.3f ns after the sys_clk edge, through %s from the sys_clk pad" \
  $port_arrival [$forward_buffer getName]]
puts $line
puts $report "# $line"
close $report

if {$failures > 0} {
  puts "Clock tree check: $failures limits exceeded."
  exit 1
}
puts "Clock tree check: every clock within its limits at the $corner corner."
