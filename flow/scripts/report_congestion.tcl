# Congestion map of a placed stage

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Route globally as the flow does, and keep going past overflow
source [file join [file dirname [info script]] grt_prepare.tcl]
global_route -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion -verbose

# Draw the routing congestion over the cells
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 1200.0}]
gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  gui::set_heatmap Routing rebuild
  gui::set_display_controls {Misc/Scale bar} visible true
  save_image -resolution $resolution $::env(IMAGE_FILE)
" false
