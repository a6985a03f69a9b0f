# Picture of the ECO's cells in place

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Find the cells that the ECO added or used, and the window around them
set block [ord::get_db_block]
set cells {}
set x0 ""
foreach inst [$block getInsts] {
  set wanted 0
  foreach pattern $::env(IMAGE_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      set wanted 1
    }
  }
  if {!$wanted} {
    continue
  }
  lappend cells [$inst getName]
  set box [$inst getBBox]
  if {$x0 == ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  } else {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
if {[llength $cells] == 0} {
  error "no cell matches $::env(IMAGE_CELLS)"
}
puts "ECO picture: [llength $cells] cells"

# Widen the window to a square with a margin
set margin [expr {$::env(IMAGE_MARGIN) * [$block getDbUnitsPerMicron]}]
set side [expr {max($x1 - $x0, $y1 - $y0) + 2 * $margin}]
set cx [expr {($x0 + $x1) / 2}]
set cy [expr {($y0 + $y1) / 2}]
set area [list [ord::dbu_to_microns [expr {$cx - $side / 2}]] [ord::dbu_to_microns [expr {$cy - $side / 2}]] \
  [ord::dbu_to_microns [expr {$cx + $side / 2}]] [ord::dbu_to_microns [expr {$cy + $side / 2}]]]

# Highlight the new cells and their nets, and label each cell
set marks ""
foreach pattern $::env(IMAGE_NETS) {
  append marks "select -type Net -name {$pattern} -highlight 2\n"
}
foreach name $cells {
  set box [[$block findInst $name] getBBox]
  append marks "gui::highlight_inst {$name} 4\n"
  append marks "gui::add_label [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] {$name} {bottom left} white 9\n"
}
set resolution [expr {[ord::dbu_to_microns $side] / 800.0}]
gui::show "
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Labels} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  $marks
  save_image -area {$area} -resolution $resolution $::env(IMAGE_FILE)
" false
