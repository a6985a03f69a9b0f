# Timing read-back of the hand-off netlist in one mode and corner

set mode $::env(CHECK_MODE)
set check_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] handoff_slack.tcl]

# Read the netlist with the kit's cell views
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_NAME)

# Read the mode's constraints and the corner's parasitics
read_sdc $::env(CHECK_SDC)
if {[llength [all_clocks]] == 0} {
  utl::error FLW 241 "$::env(CHECK_SDC) defines no clock."
}
read_spef $::env(CHECK_SPEF)

# Require parasitics on every net that drives a load
# A driver without a load has no wire to extract, so it is only listed.
proc missing_parasitics {annotation} {
  puts $annotation
  utl::error FLW 243 "[file tail $::env(CHECK_SPEF)] leaves nets of the netlist without parasitics."
}
set annotation_report $::env(CHECK_REPORT).annotation
report_parasitic_annotation -report_unannotated > $annotation_report
set channel [open $annotation_report]
set annotation [read $channel]
close $channel
if {![regexp {Found 0 partially unannotated} $annotation]} {
  missing_parasitics $annotation
}
set loadless {}
foreach line [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)(\nFound|$)} $annotation] 1] "\n"] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin == ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net != "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net]] == 0} {
    lappend loadless [get_full_name $pin]
  } else {
    missing_parasitics $annotation
  }
}
if {![regexp "Found [llength $loadless] unannotated drivers" $annotation]} {
  missing_parasitics $annotation
}

# Require every register clocked once, no loop and sound generated clocks
# Missing port delays are reported only. The reset and the forwarded clock have none
# on purpose. A register whose clock pin a tie cell holds, as the spare flops' are,
# has no clock by design and is only counted.
set setup_report $::env(CHECK_REPORT).setup
check_setup -verbose -multiple_clock -loops -generated_clocks > $setup_report
if {[file size $setup_report] > 0} {
  puts [string trim [read [open $setup_report]]]
  utl::error FLW 242 "check_setup finds faults in $mode mode at the $check_corner corner."
}
check_setup -verbose -no_clock > $setup_report
set tied_clocks 0
set unclocked {}
foreach line [split [read [open $setup_report]] "\n"] {
  set pin [get_pins -quiet [string trim $line]]
  if {![string match "  *" $line] || $pin == ""} {
    continue
  }
  set tied 0
  set net [get_nets -quiet -of_objects $pin]
  if {$net != ""} {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set lib_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $driver]]
      foreach lib_pin [get_lib_pins -quiet -of_objects $lib_cell] {
        if {[get_property $lib_pin direction] == "output" && [get_property -quiet $lib_pin function] in {0 1}} {
          set tied 1
        }
      }
    }
  }
  if {$tied} {
    incr tied_clocks
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0 || ([file size $setup_report] > 0 && $tied_clocks == 0)} {
  puts [string trim [read [open $setup_report]]]
  utl::error FLW 242 "check_setup finds registers without a clock in $mode mode at the $check_corner corner."
}
puts "Hand-off timing: $tied_clocks register clock pins held by tie cells, unclocked by design."
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints > $setup_report
set open_ports [regexp -all -line {^  \S} [read [open $setup_report]]]

# Report each group's worst slack
set lines [group_slack_lines $check_corner [group_worst_paths $check_corner]]
if {[llength $lines] == 0} {
  utl::error FLW 244 "No path is timed in $mode mode at the $check_corner corner."
}
set report [open $::env(CHECK_REPORT).part w]
puts $report "# [file tail $::env(CHECK_NETLIST)], [file tail $::env(CHECK_SDC)], [file tail $::env(CHECK_SPEF)]"
puts $report "# $mode mode, $check_corner corner, $open_ports ports or endpoints without a port delay"
if {[llength $loadless]} {
  puts $report "# drivers without a load or parasitics: $loadless"
}
puts $report [format "%-6s %-13s %9s %9s" corner group setup hold]
foreach line $lines {
  puts $report $line
  puts "Check $mode: $line"
}
close $report
file rename -force $::env(CHECK_REPORT).part $::env(CHECK_REPORT)
