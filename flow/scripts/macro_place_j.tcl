# Macro placement of Rapla-FRM-J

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
  utl::error FLW 211 "No $master_pattern macro found in $wrapper."
}

set es_ram0 [find_macro $block RM_IHPSG13_2P_256x32_* u_es_ram0]
set es_ram1 [find_macro $block RM_IHPSG13_2P_256x32_* u_es_ram1]
set df_ram [find_macro $block RM_IHPSG13_2P_512x32_* u_df_ram]
set pb_ram0 [find_macro $block RM_IHPSG13_1P_2048x64_* u_pb_ram0]
set pb_ram1 [find_macro $block RM_IHPSG13_1P_2048x64_* u_pb_ram1]

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

# Snap core offsets to the site and row grid
proc snap_x {offset} {
  return [expr {ceil($offset / $::site_width - 1e-6) * $::site_width}]
}
proc snap_x_down {offset} {
  return [expr {floor($offset / $::site_width + 1e-6) * $::site_width}]
}
proc snap_y_down {offset} {
  return [expr {floor($offset / $::row_height + 1e-6) * $::row_height}]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [expr {$::core_x + $x}] [expr {$::core_y + $y}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Stand the packet buffer banks side by side below the north pad band
# In R0 their pins face south, onto the channel that holds the bank ports of the writer,
# the reader and the arbiter. Against the west band they leave the northeast corner to
# pl3_out and to its wires up to the north pads.
lassign [macro_size $pb_ram0] pb_width pb_height
set pb_y [snap_y_down [expr {$core_height - $edge_gap - $pb_height}]]
set pb0_x [snap_x $edge_gap]
set pb1_x [snap_x [expr {$pb0_x + $pb_width + $side_halo}]]
place_at $pb_ram0 $pb0_x $pb_y R0
place_at $pb_ram1 $pb1_x $pb_y R0

# Find where the system clock enters the core
set clock_pin ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [regexp {^u_pad_sys_clk[./]} [$inst getName]]} {
    set clock_pin [$inst findITerm p2c]
  }
}
if {$clock_pin == ""} {
  utl::error FLW 212 "No pad cell found for u_pad_sys_clk."
}
set clock_pin_y [expr {double([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2.0 / $::dbu - $::core_y}]

# Place the descriptor FIFO on the east side below the channel
# MX turns its pins north to the channel, where its read register sits beside it. The
# channel keeps at least 80 um of rows between the two pin halos. The FIFO with its halo
# also stays below the system clock pad's pin: in front of it, the FIFO turned the root of
# the tree around its north side, and the balanced tree missed the 3.5 ns insertion limit
# after routing.
set channel_rows 80.0
lassign [macro_size $df_ram] df_width df_height
set df_x [snap_x_down [expr {$core_width - $edge_gap - $df_width}]]
set df_y [snap_y_down [expr {min($pb_y - $pin_halo - $channel_rows, $clock_pin_y - 10.0) - $pin_halo - $df_height}]]
place_at $df_ram $df_x $df_y MX

# Place the elastic store north of the line logic
# MX turns the pins to the north, toward the reader and the POS engine. The row stands
# at release 2.0's 340 um, or lower where the FIFO above it would otherwise face its pin
# halo across 150 um or less: spares may not go into such a channel, and registers in its
# middle would lie beyond the spare clusters' reach. The 100 um gap between the macros
# passes the wires from the line logic northward.
set spare_channel 160.0
lassign [macro_size $es_ram0] es_width es_height
set es_y [snap_y_down [expr {min(340.0, $df_y - $side_halo - $spare_channel - $pin_halo - $es_height)}]]
set store_channel 100.0
set es0_x [snap_x [expr {($core_width - 2 * $es_width - $store_channel) / 2.0}]]
set es1_x [snap_x [expr {$es0_x + $es_width + $store_channel}]]
place_at $es_ram0 $es0_x $es_y MX
place_at $es_ram1 $es1_x $es_y MX

# Keep cells out of the halos
# Pins lie on the bottom edge of the master, so MX puts them on top.
foreach inst [list $es_ram0 $es_ram1 $df_ram $pb_ram0 $pb_ram1] {
  set box [$inst getBBox]
  set pin_edge [expr {[$inst getOrient] == "MX" ? "top" : "bottom"}]
  set south [expr {$pin_edge == "bottom" ? $pin_halo : $side_halo}]
  set north [expr {$pin_edge == "top" ? $pin_halo : $side_halo}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($side_halo * $::dbu)}] [expr {[$box yMin] - round($south * $::dbu)}] \
    [expr {[$box xMax] + round($side_halo * $::dbu)}] [expr {[$box yMax] + round($north * $::dbu)}] $inst
  puts "Placed [$inst getName] at ([expr {[$box xMin] / double($::dbu)}], [expr {[$box yMin] / double($::dbu)}]) [$inst getOrient]"
}
