# Supply connection check

set block [ord::get_db_block]

# Find supply pins left open
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      if {$open_pins < 20} {
        puts "Open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  utl::error FLW 501 "$open_pins supply pins are not connected."
}

# Check that every core supply pad reaches the grid
set unfed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set net [$block findNet [expr {$master == "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]]
  set pad [$inst getBBox]
  set reached 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box xMin] < [$pad xMax] && [$box xMax] > [$pad xMin]
          && [$box yMin] < [$pad yMax] && [$box yMax] > [$pad yMin]} {
        set reached 1
      }
    }
  }
  if {!$reached} {
    puts "Supply pad without a strap: [$inst getName]"
    incr unfed
  }
}
if {$unfed > 0} {
  utl::error FLW 502 "$unfed core supply pads do not feed the ring."
}

# Check that the grid holds together
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "Supply check: every supply pin connected, every core supply pad strapped, VDD and VSS grids whole."
