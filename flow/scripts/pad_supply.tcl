# Core supply pads to the ring

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]

# Find the rings
# The ring reaches most pads of the east and west edges by itself. Across the south
# and north edges its straps would run on TopMetal1, which the pads block, so the core
# supply pads get straps of their own: VSS on TopMetal1 from the rail next to the core,
# VDD on TopMetal2 from the rail behind it. The VDD ring is the outer one.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set rings {}
foreach net [list $vdd $vss] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getWireShapeType] == "RING"} {
        lappend rings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set outer(south) [tcl::mathfunc::min {*}[lmap box $rings {lindex $box 1}]]
set outer(north) [tcl::mathfunc::max {*}[lmap box $rings {lindex $box 3}]]
set outer(west) [tcl::mathfunc::min {*}[lmap box $rings {lindex $box 0}]]
set outer(east) [tcl::mathfunc::max {*}[lmap box $rings {lindex $box 2}]]
set ring_width [expr {round(10.0 * $dbu)}]
set ring_pitch [expr {round(15.0 * $dbu)}]
set full_half_width [expr {round(8.0 * $dbu)}]
set least_half_width [expr {round(5.0 * $dbu)}]

# List the other net's wires that a strap must keep clear of
# Each is the span it takes along the pad edge, for wires that cross the strap's band,
# with the space that the strap keeps from it. The strap is wider than 5 um, so on
# TopMetal2 a wire beside it over more than 50 um of the band gets the 5.0 um of the
# kit's recommended rule TM2.bR. Such are the ring's connections to the pads, while
# the mesh stripes end a few um into the band.
proc blocked_spans {net layer vertical band_low band_high} {
  set dbu [[ord::get_db_block] getDefUnits]
  set space [expr {round(2.5 * $dbu)}]
  set wide_space [expr {round(5.0 * $dbu)}]
  set long_run [expr {round(50.0 * $dbu)}]
  set spans {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] != $layer} {
        continue
      }
      if {$vertical} {
        set run [expr {min([$box yMax], $band_high) - max([$box yMin], $band_low)}]
        set span [list [$box xMin] [$box xMax]]
      } else {
        set run [expr {min([$box xMax], $band_high) - max([$box xMin], $band_low)}]
        set span [list [$box yMin] [$box yMax]]
      }
      if {$run <= 0} {
        continue
      }
      if {[$layer getName] == "TopMetal2" && $run > $long_run} {
        lappend span $wide_space
      } else {
        lappend span $space
      }
      lappend spans $span
    }
  }
  return $spans
}

# Pick a strap centre clear of those spans
proc strap_centre {low high half_width spans} {
  set middle [expr {($low + $high) / 2}]
  for {set step 0} {$step <= ($high - $low) / 2} {incr step 500} {
    foreach centre [list [expr {$middle + $step}] [expr {$middle - $step}]] {
      set clear 1
      foreach span $spans {
        lassign $span span_low span_high margin
        if {$centre + $half_width + $margin > $span_low && $centre - $half_width - $margin < $span_high} {
          set clear 0
        }
      }
      if {$clear} {
        return $centre
      }
    }
  }
  return ""
}

proc add_strap {net layer x1 y1 x2 y2} {
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
    [expr {max($x1, $x2)}] [expr {max($y1, $y2)}] STRIPE
}

# Strap the core supply pads that the ring does not reach
# Each strap starts where the pad's blockage on its layer ends, on the rail's edge.
set straps 0
set die_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set box [$inst getBBox]
  set vertical [expr {[$box getDY] > [$box getDX]}]
  if {$vertical} {
    set edge [expr {[$box yMax] < $die_y ? "south" : "north"}]
    set inner [expr {$edge == "south" ? [$box yMax] : [$box yMin]}]
    set along_low [$box xMin]
    set along_high [$box xMax]
  } else {
    set edge [expr {[$box xMax] < $die_x ? "west" : "east"}]
    set inner [expr {$edge == "west" ? [$box xMax] : [$box xMin]}]
    set along_low [$box yMin]
    set along_high [$box yMax]
  }
  set sign [expr {$edge in {south west} ? 1 : -1}]
  set window_low [expr {$along_low + round(12.0 * $dbu)}]
  set window_high [expr {$along_high - round(12.0 * $dbu)}]
  if {$master == "sg13g2_IOPadVdd"} {
    set net $vdd
    set other $vss
    set layer $top_metal2
    set rail_edge [expr {$inner - $sign * round(23.5 * $dbu)}]
    set ring_far [expr {$outer($edge) + $sign * $ring_width}]
  } elseif {$vertical} {
    set net $vss
    set other $vdd
    set layer $top_metal1
    set rail_edge [expr {$inner - $sign * round(2.0 * $dbu)}]
    set ring_far [expr {$outer($edge) + $sign * ($ring_pitch + $ring_width)}]
  } else {
    continue
  }
  set spans [blocked_spans $other $layer $vertical [expr {min($rail_edge, $ring_far)}] [expr {max($rail_edge, $ring_far)}]]

  # Narrow the strap where the other net's stripes leave less room
  # On the abutting pad ring a mesh stripe can fall inside a pad's window, and a strap
  # of 10 um still carries many times a pad's share of the core current.
  set half_width $full_half_width
  set centre [strap_centre $window_low $window_high $half_width $spans]
  while {$centre eq "" && $half_width > $least_half_width} {
    set half_width [expr {$half_width - round(1.0 * $dbu)}]
    set centre [strap_centre $window_low $window_high $half_width $spans]
  }
  if {$centre eq ""} {
    utl::error FLW 511 "No room for a supply strap between $window_low and $window_high beside $spans."
  }
  if {$half_width < $full_half_width} {
    puts "Pad supply: strap of [$inst getName] narrowed to [expr {2.0 * $half_width / $dbu}] um."
  }
  if {$vertical} {
    add_strap $net $layer [expr {$centre - $half_width}] $rail_edge [expr {$centre + $half_width}] $ring_far
  } else {
    add_strap $net $layer $rail_edge [expr {$centre - $half_width}] $ring_far [expr {$centre + $half_width}]
  }
  incr straps
}
puts "Pad supply: $straps core supply pads strapped to the ring."

# Add the vias where the straps meet the ring
# The grid is built already, so a second pass over the wires that stand adds only vias.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
add_pdn_connect -grid existing_grid -layers {TopMetal1 TopMetal2}
pdngen -dont_add_pins

source [file join [file dirname [info script]] check_supplies.tcl]
