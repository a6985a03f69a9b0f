# Picture of the spare clusters over the placed cells

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Find the clusters and the middle of each
set block [ord::get_db_block]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
if {[dict size $clusters] == 0} {
  error "no spare cells in $::env(DEF_FILE)"
}
puts "Spare picture: [dict size $clusters] clusters"

# Highlight the spares, and label each cluster with its number
set marks ""
dict for {cluster insts} $clusters {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    append marks "gui::highlight_inst {[$inst getName]} 4\n"
    lappend xs [$box xMax]
    lappend ys [$box yMax]
  }
  set x [ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]]
  set y [ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]]
  append marks "gui::add_label $x $y {$cluster} {bottom left} white 12\n"
}

set die [$block getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 1000.0}]
gui::show "
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Labels} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  $marks
  save_image -resolution $resolution $::env(IMAGE_FILE)
" false
