# Abstract LEF of the chip

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set pin_layer TopMetal2

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc rect {box} {
  set x0 [$::die xMin]
  set y0 [$::die yMin]
  return "RECT [microns [expr {[lindex $box 0] - $x0}]] [microns [expr {[lindex $box 1] - $y0}]]\
    [microns [expr {[lindex $box 2] - $x0}]] [microns [expr {[lindex $box 3] - $y0}]] ;"
}

# Find each port's bond pads through its net
# A signal port has one bond pad, a supply port one for each of its supply pads.
set ports {}
set pad_boxes {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set boxes {}
  set tristate 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match bondpad_* [$master getName]]} {
      set box [[$iterm getInst] getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[string match sg13g2_IOPadTriOut* [$master getName]]} {
      set tristate 1
    }
  }
  if {[llength $boxes] == 0} {
    utl::error FLW 221 "Port [$bterm getName] reaches no bond pad."
  }
  if {[$net getSigType] ni {POWER GROUND} && [llength $boxes] != 1} {
    utl::error FLW 222 "Signal port [$bterm getName] reaches [llength $boxes] bond pads."
  }
  lappend ports [list [$bterm getName] [$bterm getIoType] [$net getSigType] $tristate [lsort $boxes]]
  lappend pad_boxes {*}$boxes
}
set ports [lsort -dictionary -index 0 $ports]
set signal_count [llength [lsearch -all -index 2 -not -regexp $ports {^(POWER|GROUND)$}]]
puts "Abstract: [llength $ports] ports on [llength $pad_boxes] bond pads, $signal_count of them signals."

# Cover the top metal outside the bond pads
# The die is cut into bands at every pad edge across y, and each band keeps the spans
# between the pads that cross it. Equal neighbouring bands are then merged.
proc outside_pads {die boxes} {
  set ys [list [$die yMin] [$die yMax]]
  foreach box $boxes {
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set ys [lsort -integer -unique $ys]
  set bands {}
  for {set index 0} {$index < [llength $ys] - 1} {incr index} {
    set low [lindex $ys $index]
    set high [lindex $ys [expr {$index + 1}]]
    set cuts {}
    foreach box $boxes {
      if {[lindex $box 1] <= $low && [lindex $box 3] >= $high} {
        lappend cuts [list [lindex $box 0] [lindex $box 2]]
      }
    }
    set spans {}
    set x [$die xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      if {[lindex $cut 0] > $x} {
        lappend spans [list $x [lindex $cut 0]]
      }
      set x [expr {max($x, [lindex $cut 1])}]
    }
    if {$x < [$die xMax]} {
      lappend spans [list $x [$die xMax]]
    }
    if {[llength $bands] && [lindex $bands end 2] == $spans && [lindex $bands end 1] == $low} {
      lset bands end 1 $high
    } else {
      lappend bands [list $low $high $spans]
    }
  }
  set rects {}
  foreach band $bands {
    lassign $band low high spans
    foreach span $spans {
      lappend rects [list [lindex $span 0] $low [lindex $span 1] $high]
    }
  }
  return $rects
}

# Write the macro
set lef [open $::env(HANDOFF_LEF) w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO [$block getName]"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN [$block getName] 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
foreach port $ports {
  lassign $port name io_type sig_type tristate boxes
  set direction $io_type
  if {$sig_type in {POWER GROUND}} {
    set direction INOUT
  } elseif {$tristate} {
    set direction "OUTPUT TRISTATE"
  }
  set use [expr {$sig_type in {POWER GROUND CLOCK} ? $sig_type : "SIGNAL"}]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  foreach box $boxes {
    puts $lef "    PORT\n      LAYER $pin_layer ;\n        [rect $box]\n    END"
  }
  puts $lef "  END $name"
}

# Block every routing layer below the pads' metal, and that metal between them
puts $lef "  OBS"
foreach layer [$tech getLayers] {
  if {[$layer getType] != "ROUTING"} {
    continue
  }
  puts $lef "    LAYER [$layer getName] ;"
  if {[$layer getName] == $pin_layer} {
    set cover [outside_pads $die $pad_boxes]
  } else {
    set cover [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  }
  foreach box $cover {
    puts $lef "      [rect $box]"
  }
}
puts $lef "  END"
puts $lef "END [$block getName]\n\nEND LIBRARY"
close $lef
puts "Abstract: written to $::env(HANDOFF_LEF)."
