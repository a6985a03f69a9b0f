# Macro placement

set block [ord::get_db_block]
set ::dbu [$block getDefUnits]
set core [$block getCoreArea]
set ::core_x [expr {double([$core xMin]) / $::dbu}]
set ::core_y [expr {double([$core yMin]) / $::dbu}]
set core_width [expr {double([$core dx]) / $::dbu}]
set core_height [expr {double([$core dy]) / $::dbu}]
set site [[lindex [$block getRows] 0] getSite]
set ::site_width [expr {double([$site getWidth]) / $::dbu}]
set ::row_height [expr {double([$site getHeight]) / $::dbu}]

# Band kept free of macros beside each pad edge, and halos
set pad_band 60.0
set pin_halo 40.0
set side_halo 10.0
set edge_gap [expr {$pad_band + $side_halo}]

# Find the macros by master and wrapper
proc find_macro {block master_pattern wrapper} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]
        && [regexp "^${wrapper}\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 201 "No $master_pattern macro found in $wrapper."
}

set two_port RM_IHPSG13_2P_256x32_*
set one_port RM_IHPSG13_1P_1024x32_*
set es_ram0 [find_macro $block $two_port u_es_ram0]
set es_ram1 [find_macro $block $two_port u_es_ram1]
set df_ram [find_macro $block $two_port u_df_ram]
foreach index {0 1 2 3} {
  set pb_ram$index [find_macro $block $one_port u_pb_ram$index]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

# Snap core offsets to the site and row grid
proc snap_x {offset} {
  return [expr {ceil($offset / $::site_width - 1e-6) * $::site_width}]
}
proc snap_y {offset} {
  return [expr {ceil($offset / $::row_height - 1e-6) * $::row_height}]
}
proc snap_y_down {offset} {
  return [expr {floor($offset / $::row_height + 1e-6) * $::row_height}]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [expr {$::core_x + $x}] [expr {$::core_y + $y}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Place the elastic store north of the line logic
# MX turns the pins to the north, toward the reader and the POS engine.
lassign [macro_size $es_ram0] es_width es_height
set es_y [snap_y 340.0]

# Centre the row and open a channel between its macros
# The writer's wires to the north pin edge, and every other wire from the line logic
# northward, pass the row at its ends and through the channel. A 70 um gap at the west
# end alone left them more wires than tracks at global route.
set store_channel 100.0
set es0_x [snap_x [expr {($core_width - 2 * $es_width - $store_channel) / 2.0}]]
set es1_x [snap_x [expr {$es0_x + $es_width + $store_channel}]]
place_at $es_ram0 $es0_x $es_y MX
place_at $es_ram1 $es1_x $es_y MX

# Stack the packet buffer pairs in the northwest
# The lower pair faces north and the upper pair south, onto one channel.
lassign [macro_size $pb_ram0] pb_width pb_height
set channel [expr {2 * $pin_halo + 20.0}]
set left_x [snap_x $edge_gap]
set right_x [snap_x [expr {$left_x + $pb_width + $side_halo}]]
set upper_y [snap_y_down [expr {$core_height - $edge_gap - $pb_height}]]
set lower_y [snap_y_down [expr {$upper_y - $channel - $pb_height}]]
place_at $pb_ram0 $left_x $lower_y MX
place_at $pb_ram1 $right_x $lower_y MX
place_at $pb_ram2 $left_x $upper_y R0
place_at $pb_ram3 $right_x $upper_y R0

# Place the descriptor FIFO in the northeast
lassign [macro_size $df_ram] df_width df_height
set df_x [expr {floor(($core_width - $edge_gap - $df_width) / $::site_width) * $::site_width}]
set df_y [snap_y_down [expr {$core_height - $edge_gap - $df_height}]]
place_at $df_ram $df_x $df_y R0

# Keep cells out of the halos
# Pins lie on the bottom edge of the master, so MX puts them on top.
foreach inst [list $es_ram0 $es_ram1 $df_ram $pb_ram0 $pb_ram1 $pb_ram2 $pb_ram3] {
  set box [$inst getBBox]
  set pin_edge [expr {[$inst getOrient] == "MX" ? "top" : "bottom"}]
  set south [expr {$pin_edge == "bottom" ? $pin_halo : $side_halo}]
  set north [expr {$pin_edge == "top" ? $pin_halo : $side_halo}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($side_halo * $::dbu)}] [expr {[$box yMin] - round($south * $::dbu)}] \
    [expr {[$box xMax] + round($side_halo * $::dbu)}] [expr {[$box yMax] + round($north * $::dbu)}] $inst
  puts "Placed [$inst getName] at ([expr {[$box xMin] / double($::dbu)}], [expr {[$box yMin] / double($::dbu)}]) [$inst getOrient]"
}
