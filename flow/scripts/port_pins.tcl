# Port pins at the bond pads

# Give each signal port one pin on Metal5 across the joint of its bond pad and pad cell
# The bond pad's pin and the pad cell's pin meet edge to edge. A wire drawn inside both,
# with the port's pin on TopMetal2 inside the bond pad, broke the parasitic extraction
# (ODB-0420, a port pin inside an instance pin on a routed net) and put every port above
# the top signal layer. A pin box across the joint joins the two pins for the layout trace
# and keeps the port on Metal5, and the net then needs no wire.
set block [ord::get_db_block]
set pin_layer [[[ord::get_db] getTech] findLayer Metal5]
set half [expr {round(2.0 * [$block getDefUnits])}]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pad_box ""
  set bond_box ""
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match bondpad_* $master]} {
      set bond_box [$iterm getBBox]
    } elseif {[string match sg13g2_IOPad* $master] && [[$iterm getMTerm] getName] == "pad"} {
      set pad_box [$iterm getBBox]
    }
  }
  if {$pad_box == "" || $bond_box == ""} {
    continue
  }

  # Find the middle of the shared edge
  set x_low [expr {max([$pad_box xMin], [$bond_box xMin])}]
  set x_high [expr {min([$pad_box xMax], [$bond_box xMax])}]
  set y_low [expr {max([$pad_box yMin], [$bond_box yMin])}]
  set y_high [expr {min([$pad_box yMax], [$bond_box yMax])}]
  if {$y_low == $y_high} {
    set x [expr {($x_low + $x_high) / 2}]
    set y $y_low
  } elseif {$x_low == $x_high} {
    set x $x_low
    set y [expr {($y_low + $y_high) / 2}]
  } else {
    continue
  }

  # Replace the joint wire and the old pins
  set wire [$net getWire]
  if {$wire != "NULL" && $wire != ""} {
    odb::dbWire_destroy $wire
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $pin_layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  $pin setPlacementStatus FIRM
  incr moved
}
puts "Port pins: $moved ports given one Metal5 pin across their bond pad joint."
