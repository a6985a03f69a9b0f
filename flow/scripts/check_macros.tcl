# Macro placement check

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set side_halo [expr {round(10.0 * $dbu)}]
set pad_band [expr {round(60.0 * $dbu)}]

# Drop the macro placer's soft blockages
# Its own halos cover the whole macro edge alike; the hard halos of the
# macro placement script already keep cells off.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Gather the macros and their halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults 0
proc fault {message} {
  upvar faults faults
  puts "Macro fault: $message"
  incr faults
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] != "FIRM"} {
    fault "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fault "$name is placed [$inst getOrient]; only R0 and MX keep its pins on Metal2 tracks"
  }
  if {[$box xMin] < [$core xMin] + $pad_band || [$box xMax] > [$core xMax] - $pad_band
      || [$box yMin] < [$core yMin] + $pad_band || [$box yMax] > [$core yMax] - $pad_band} {
    fault "$name reaches into the pad band or out of the core"
  }
  set has_halo 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] == $inst} {
      set has_halo 1
    }
  }
  if {!$has_halo} {
    fault "$name has no halo"
  }
}

# Keep macros apart by their halos
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {max($gap_x, $gap_y) < $side_halo} {
      fault "[$first getName] and [$second getName] stand closer than their halos"
    }
  }
}

if {$faults > 0} {
  utl::error FLW 401 "$faults macro placement faults."
}
puts "Macro check: [llength $macros] macros legal."
