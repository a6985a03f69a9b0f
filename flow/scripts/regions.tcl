# Placement regions

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Find the elastic store row
set store_south ""
set store_east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_es_ram[01][./]} [$inst getName]]} {
    set box [$inst getBBox]
    set store_south [expr {$store_south == "" ? [$box yMin] : min($store_south, [$box yMin])}]
    set store_east [expr {$store_east == "" ? [$box xMax] : max($store_east, [$box xMax])}]
  }
}
if {$store_south == ""} {
  utl::error FLW 801 "No elastic store macros found."
}

# Keep the line logic south of the elastic store and along the west pads
# The writer reaches the store's north pins around the west end of the row.
# The region is inclusive: other logic may share it, but the line logic
# stays inside, beside the pads of its input bus.
set region [odb::dbRegion_create $block line_region]
$region setRegionType INCLUSIVE
set side_halo [expr {round(10.0 * $dbu)}]
odb::dbBox_create $region [$core xMin] [$core yMin] $store_east [expr {$store_south - $side_halo}]
set west_band [expr {round(60.0 * $dbu)}]
set west_top [expr {[$core yMin] + round(0.55 * [$core dy])}]
odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$core xMin] + $west_band}] $west_top
set group [odb::dbGroup_create $region line_group]

# Mark the logic cones that feed only registers of one side
# Synthesis names only the registers by their module, so the gates join the
# region when every register or macro they feed belongs to the line side.
proc is_sequential {master} {
  return [expr {[$master isBlock] || [string match sg13g2_IOPad* [$master getName]]
    || [regexp {^sg13g2_(s?dfr|dl|slgcp|lgcp)} [$master getName]]}]
}
proc mark_cones {block starts side marks_name} {
  upvar $marks_name marks
  set queue $starts
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lreplace $queue end end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE CLK RESET_B}} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[is_sequential [$source getMaster]]} {
          continue
        }
        set id [$source getId]
        if {![dict exists $marks $id]} {
          dict set marks $id $side
          lappend queue $source
        } elseif {[dict get $marks $id] != $side && [dict get $marks $id] != "both"} {
          dict set marks $id both
          lappend queue $source
        }
      }
    }
  }
}

set line_starts {}
set other_starts {}
foreach inst [$block getInsts] {
  if {![is_sequential [$inst getMaster]]} {
    continue
  }
  if {[regexp {^(u_line_core|u_line_target)[./]} [$inst getName]]} {
    lappend line_starts $inst
  } else {
    lappend other_starts $inst
  }
}
set marks [dict create]
mark_cones $block $line_starts line marks
mark_cones $block $other_starts other marks

set members 0
foreach inst $line_starts {
  if {![[$inst getMaster] isBlock]} {
    $group addInst $inst
    incr members
  }
}
set gates 0
foreach inst [$block getInsts] {
  if {[dict exists $marks [$inst getId]] && [dict get $marks [$inst getId]] == "line"} {
    $group addInst $inst
    incr gates
  }
}
puts "Line region: $members registers and $gates gates south of the elastic store and along the west pads."

# Keep the packet bus registers in the bands beside their pads
# Each output pad's register, with the test-mode multiplexer and buffers in front
# of the pad, joins the band of the pad's edge.
set band [expr {round(60.0 * $dbu)}]
set die [$block getDieArea]
set die_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2}]
set bands [dict create]
foreach edge {north east} {
  set region [odb::dbRegion_create $block ${edge}_band]
  $region setRegionType INCLUSIVE
  if {$edge == "north"} {
    odb::dbBox_create $region [$core xMin] [expr {[$core yMax] - $band}] [$core xMax] [$core yMax]
  } else {
    odb::dbBox_create $region [expr {[$core xMax] - $band}] [$core yMin] [$core xMax] [$core yMax]
  }
  dict set bands $edge [odb::dbGroup_create $region ${edge}_band_group]
}

set port_cells 0
foreach pad [$block getInsts] {
  if {![string match sg13g2_IOPadOut* [[$pad getMaster] getName]]} {
    continue
  }
  set box [$pad getBBox]
  if {[$box yMin] > $die_y && [$box getDY] > [$box getDX]} {
    set group [dict get $bands north]
  } elseif {[$box xMin] > $die_x && [$box getDX] > [$box getDY]} {
    set group [dict get $bands east]
  } else {
    continue
  }
  set queue [list [$pad findITerm c2p]]
  for {set depth 0} {$depth < 6 && [llength $queue] > 0} {incr depth} {
    set next {}
    foreach iterm $queue {
      set net [$iterm getNet]
      if {$net == "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[$inst getGroup] != "NULL" || [[$inst getMaster] isBlock]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(tie|IOPad)} $master]} {
          continue
        }
        $group addInst $inst
        incr port_cells
        if {![regexp {^sg13g2_s?dfr} $master]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              lappend next $input
            }
          }
        }
      }
    }
    set queue $next
  }
}
puts "Port bands: $port_cells registers and gates beside the north and east pads."
