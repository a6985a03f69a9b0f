# Placement picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw cells and macros, and the wires of a routed stage if asked
set pixels 1200
if {[info exists ::env(IMAGE_PIXELS)]} {
  set pixels $::env(IMAGE_PIXELS)
}
set routing [expr {[info exists ::env(IMAGE_ROUTING)] && $::env(IMAGE_ROUTING)}]
set units [expr {[info exists ::env(IMAGE_UNITS)] && $::env(IMAGE_UNITS)}]

# Highlight the nets that a picture is about
set highlight ""
if {[info exists ::env(IMAGE_NETS)]} {
  foreach pattern $::env(IMAGE_NETS) {
    append highlight "select -type Net -name {$pattern} -highlight 0\n"
  }
}

# Give each unit a highlight group and a label
# The group numbers fix the colours: 0 green, 1 yellow, 2 cyan, 3 magenta, 4 red
# and 7 blue. Synthesis leaves most gates with numbered names outside any unit,
# so these take the unit of the named cells that their nets reach.
set unit_groups {
  0 {^u_line_core[./]} line
  7 {^u_es_read[./]} {ES read}
  1 {^u_pos_core[./]} POS
  2 {^u_pkt_core[./]} packet
  3 {^u_(ring_if|line_target|sys_target)[./]} ring
  4 {^u_(jtag_tap|mbist_line|mbist_sys)[./]} test
}

proc unit_of_name {name} {
  foreach {group pattern label} $::unit_groups {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return ""
}

# Spread the units over the numbered gates, a net at a time
# Nets of more than 16 pins (clocks, resets, enables) say nothing about a unit.
proc unit_labels {} {
  set labels [dict create]
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] != "CORE"} {
      continue
    }
    set group [unit_of_name [string map {\\ {}} [$inst getName]]]
    if {$group != ""} {
      dict set labels $inst $group
    } else {
      lappend open $inst
    }
  }
  for {set pass 0} {$pass < 8 && [llength $open] > 0} {incr pass} {
    set still {}
    set found [dict create]
    foreach inst $open {
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $labels $neighbour]} {
            dict incr votes [dict get $labels $neighbour]
          }
        }
      }
      if {[dict size $votes] == 0} {
        lappend still $inst
        continue
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set found $inst $best
    }
    set labels [dict merge $labels $found]
    set open $still
  }
  puts "Shaded [dict size $labels] cells by unit, [llength $open] cells reach no unit."
  return $labels
}

# Name each unit where its cells lie densest, and each macro
# A unit may lie in several places (the test logic does), so its label goes to
# the busiest tile of a 16 by 16 grid rather than to the mean of its cells, and
# to a less busy one where an earlier label stands.
proc shade_units {} {
  set labels [unit_labels]
  set die [[ord::get_db_block] getDieArea]
  set tile [expr {max([$die dx], [$die dy]) / 16}]
  set counts [dict create]
  dict for {inst group} $labels {
    gui::highlight_inst [$inst getName] $group
    lassign [$inst getLocation] x y
    dict incr counts [list $group [expr {$x / $tile}] [expr {$y / $tile}]]
  }
  set placed {}
  foreach {group pattern text} $::unit_groups {
    set tiles {}
    dict for {key count} $counts {
      lassign $key key_group column row
      if {$key_group == $group} {
        lappend tiles [list $column $row $count]
      }
    }
    foreach candidate [lsort -integer -decreasing -index 2 $tiles] {
      lassign $candidate column row
      set clear 1
      foreach other $placed {
        if {abs([lindex $other 0] - $column) < 3 && abs([lindex $other 1] - $row) < 1} {
          set clear 0
        }
      }
      if {$clear} {
        lappend placed [list $column $row]
        gui::add_label [ord::dbu_to_microns [expr {round(($column + 0.5) * $tile)}]] \
          [ord::dbu_to_microns [expr {round(($row + 0.5) * $tile)}]] $text center white 12
        break
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] == "BLOCK"} {
      set box [$inst getBBox]
      regexp {^[^./]+} [$inst getName] wrapper
      gui::add_label [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $wrapper center gray 9
    }
  }
  gui::set_display_controls {Misc/Labels} visible true
}

# Name the layout in the seal ring's margin below the pads
set title ""
if {[info exists ::env(IMAGE_TITLE)]} {
  set die [[ord::get_db_block] getDieArea]
  set title "gui::add_label [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] {$::env(IMAGE_TITLE)}\
    {bottom left} white 9\ngui::set_display_controls {Misc/Labels} visible true"
}

set shading [expr {$units ? "shade_units" : ""}]
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / double($pixels)}]
gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Layers/*} visible [expr {!$units}]
  gui::set_display_controls {Nets/*} visible $routing
  gui::set_display_controls {Shape Types/Routing/*} visible $routing
  gui::set_display_controls {Instances/Physical/*} visible [expr {!$routing && !$units}]
  gui::set_display_controls {Misc/Instances/Blockages} visible [expr {!$units}]
  gui::set_display_controls {Misc/Scale bar} visible true
  $highlight
  $shading
  $title
  save_image -resolution $resolution $::env(IMAGE_FILE)
" false
