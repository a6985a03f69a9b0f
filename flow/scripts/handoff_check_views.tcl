# Read-back of the abstract and one corner's timing model

set design $::env(DESIGN_NAME)
set check_corner $::env(CHECK_CORNER)
source [file join [file dirname [info script]] handoff_slack.tcl]

# Read the abstract beside the kit's pads and bond pad
read_lef $::env(TECH_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_lef $::env(CHECK_LEF)
set db [ord::get_db]
set master [$db findMaster $design]
if {$master == "NULL"} {
  utl::error FLW 230 "[file tail $::env(CHECK_LEF)] holds no macro $design."
}
set bond_pad ""
foreach lib [$db getLibs] {
  foreach cell [$lib getMasters] {
    if {[string match bondpad_* [$cell getName]]} {
      set bond_pad $cell
    }
  }
}
if {$bond_pad == ""} {
  utl::error FLW 232 "No bond pad cell was read."
}

# Require each signal pin to be one bond pad on the top metal, and each supply at least one
set signal_pins {}
set supply_pins {}
set supply_pads 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      if {[[$box getTechLayer] getName] != "TopMetal2" || [$box getDX] != [$bond_pad getWidth] \
          || [$box getDY] != [$bond_pad getHeight] || [$box xMin] < 0 || [$box yMin] < 0 \
          || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
        utl::error FLW 233 "Pin $name has a shape that is no bond pad on TopMetal2 inside the outline."
      }
    }
  }
  if {$shapes == 0} {
    utl::error FLW 235 "Pin $name has no shape."
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $name
    incr supply_pads $shapes
  } elseif {$shapes > 1} {
    utl::error FLW 234 "Signal pin $name has $shapes shapes."
  } else {
    lappend signal_pins $name
  }
}
if {[llength $supply_pins] == 0} {
  utl::error FLW 236 "[file tail $::env(CHECK_LEF)] has no supply pins."
}
set dbu [$db getDbuPerMicron]
set lines {}
lappend lines [format "# %s: %.0f by %.0f um, %d signal pins, %d supply pins on %d bond pads" \
  [file tail $::env(CHECK_LEF)] [expr {double([$master getWidth]) / $dbu}] \
  [expr {double([$master getHeight]) / $dbu}] [llength $signal_pins] [llength $supply_pins] $supply_pads]

# Read the model and require the abstract's signal pins in it, and no other
define_corners $check_corner
if {[catch {read_liberty -corner $check_corner $::env(CHECK_LIB)} message]} {
  utl::error FLW 240 "[file tail $::env(CHECK_LIB)] cannot be read: $message"
}
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
  utl::error FLW 237 "[file tail $::env(CHECK_LIB)] holds no cell $design."
}
set model_pins [lsort [lmap pin [get_lib_pins -quiet */$design/*] {get_name $pin}]]
foreach pin $signal_pins {
  if {$pin ni $model_pins} {
    utl::error FLW 231 "[file tail $::env(CHECK_LIB)] lacks pin $pin of the abstract."
  }
}
foreach pin $model_pins {
  if {$pin ni $signal_pins} {
    utl::error FLW 238 "[file tail $::env(CHECK_LIB)] has pin $pin, which the abstract lacks."
  }
}
lappend lines "# [file tail $::env(CHECK_LIB)]: [llength $model_pins] pins"

# Put the chip alone on a board, with a port for each of its pins
set buses [dict create]
foreach pin $signal_pins {
  if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $pin {}
  }
}
set board_file [file rootname $::env(CHECK_REPORT)]_board.v
set board [open $board_file w]
puts $board "module board ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  set first [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]
  set direction [string tolower [[$master findMTerm $first] getIoType]]
  set range ""
  if {[llength $bits]} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  puts $board "  $direction $range$base;"
}
puts $board "  $design u_chip ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);"
puts $board "endmodule"
close $board
read_verilog $board_file
link_design board

# Time the board with the constraints that made the model
# Constraints on the chip's inner pins find nothing here and only warn.
read_sdc $::env(CHECK_BOARD_SDC)
set groups [group_worst_paths $check_corner]
if {[llength $groups] == 0} {
  utl::error FLW 239 "[file tail $::env(CHECK_LIB)] times no path on the board."
}
lappend lines [format "%-6s %-13s %9s %9s" corner group setup hold] {*}[group_slack_lines $check_corner $groups]
foreach line $lines {
  puts "Check $check_corner: $line"
}

# Require the board to meet setup and hold in the mode that the model holds
set failing [failing_checks $groups]
foreach failure $failing {
  puts "Check $check_corner: fails $failure"
}
if {[llength $failing]} {
  utl::error FLW 245 "[file tail $::env(CHECK_LIB)] fails timing on the board: [join $failing {, }]."
}

set report [open $::env(CHECK_REPORT).part w]
foreach line $lines {
  puts $report $line
}
close $report
file rename -force $::env(CHECK_REPORT).part $::env(CHECK_REPORT)
