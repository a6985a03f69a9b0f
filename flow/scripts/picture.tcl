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

# Highlight the nets that a picture is about
set highlight ""
if {[info exists ::env(IMAGE_NETS)]} {
  foreach pattern $::env(IMAGE_NETS) {
    append highlight "select -type Net -name {$pattern} -highlight 0\n"
  }
}
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / double($pixels)}]
gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Nets/*} visible $routing
  gui::set_display_controls {Shape Types/Routing/*} visible $routing
  gui::set_display_controls {Instances/Physical/*} visible [expr {!$routing}]
  gui::set_display_controls {Misc/Instances/Blockages} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  $highlight
  save_image -resolution $resolution $::env(IMAGE_FILE)
" false
