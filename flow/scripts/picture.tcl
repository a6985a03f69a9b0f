# Placement picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw cells and macros without wires
set pixels 1200
if {[info exists ::env(IMAGE_PIXELS)]} {
  set pixels $::env(IMAGE_PIXELS)
}
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / double($pixels)}]
gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Shape Types/Routing/*} visible false
  gui::set_display_controls {Misc/Instances/Blockages} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  save_image -resolution $resolution $::env(IMAGE_FILE)
" false
