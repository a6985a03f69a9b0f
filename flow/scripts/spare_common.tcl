# Spare cell geometry

# Macro halos and the channels between them, in database units
# A channel is the gap between two halos that face each other across at most
# channel_width. The one between the packet buffer pairs is marked, since it gets a
# cluster of its own.
proc spare_keepouts {block} {
  set dbu [$block getDbUnitsPerMicron]
  set channel_width [expr {150 * $dbu}]
  set halos {}
  foreach blockage [$block getBlockages] {
    set inst [$blockage getInstance]
    if {$inst == "NULL" || [$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend halos [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set keepouts {}
  foreach halo $halos {
    lappend keepouts [list halo [lindex $halo 0] {*}[lrange $halo 1 4]]
  }
  foreach first $halos {
    foreach second $halos {
      lassign $first name_a ax0 ay0 ax1 ay1
      lassign $second name_b bx0 by0 bx1 by1
      if {[string compare $name_a $name_b] >= 0} {
        continue
      }
      set x0 [expr {max($ax0, $bx0)}]
      set x1 [expr {min($ax1, $bx1)}]
      set y0 [expr {max($ay0, $by0)}]
      set y1 [expr {min($ay1, $by1)}]
      # Facing across a horizontal gap, one above the other
      if {$x1 > $x0 && $y0 > $y1 && $y0 - $y1 <= $channel_width} {
        lappend keepouts [list channel "$name_a $name_b" $x0 $y1 $x1 $y0]
      }
      # Facing across a vertical gap, side by side
      if {$y1 > $y0 && $x0 > $x1 && $x0 - $x1 <= $channel_width} {
        lappend keepouts [list channel "$name_a $name_b" $x1 $y0 $x0 $y1]
      }
    }
  }
  return $keepouts
}

# Box around the channels whose two sides are both packet buffers
proc spare_buffer_channel {keepouts} {
  set boxes {}
  foreach keepout $keepouts {
    lassign $keepout kind names x0 y0 x1 y1
    if {$kind == "channel" && [llength [lsearch -all -regexp $names {^u_pb_ram[0-9]}]] == 2} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  if {[llength $boxes] == 0} {
    error "SPARE: no channel between the packet buffer pairs"
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  return [list $x0 $y0 $x1 $y1]
}

proc spare_inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Keep-outs that hold a point, less the packet buffer channel
proc spare_blocked {x y keepouts buffer_channel} {
  foreach keepout $keepouts {
    set box [lrange $keepout 2 5]
    if {[spare_inside $x $y $box] && !([lindex $keepout 0] == "channel" && [spare_inside $x $y $buffer_channel])} {
      return $keepout
    }
  }
  return {}
}

# Registers of the design: every sequential core cell but the spares
# A register's unit is the first level of its name, or the second where the first
# level only groups units: one that holds at most 1% of its registers itself. Top-level
# cells have no unit.
proc spare_registers {block} {
  set registers {}
  set own [dict create]
  set total [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] != "CORE" || ![$master isSequential] || [string match spare_* [$inst getName]]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set levels [split $name ./]
    if {[llength $levels] > 1} {
      dict incr total [lindex $levels 0]
      if {[llength $levels] == 2 || ![string match u_* [lindex $levels 1]]} {
        dict incr own [lindex $levels 0]
      }
    }
    lappend registers [list $name $levels [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set result {}
  foreach register $registers {
    lassign $register name levels x y
    set unit ""
    if {[llength $levels] > 1} {
      set top [lindex $levels 0]
      set own_count [expr {[dict exists $own $top] ? [dict get $own $top] : 0}]
      if {$own_count <= 0.01 * [dict get $total $top] && [llength $levels] > 2 && [string match u_* [lindex $levels 1]]} {
        set unit "$top.[lindex $levels 1]"
      } else {
        set unit $top
      }
    }
    lappend result [list $name $unit $x $y]
  }
  return $result
}

# Region of each unit with registers: the box around them, grown on every side
proc spare_unit_regions {block registers} {
  set margin [expr {30 * [$block getDbUnitsPerMicron]}]
  set regions [dict create]
  foreach register $registers {
    lassign $register name unit x y
    if {$unit == ""} {
      continue
    }
    if {![dict exists $regions $unit]} {
      dict set regions $unit [list $x $y $x $y]
    }
    lassign [dict get $regions $unit] x0 y0 x1 y1
    dict set regions $unit [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  dict for {unit box} $regions {
    lassign $box x0 y0 x1 y1
    dict set regions $unit [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  return $regions
}

# Cells of one cluster and the inputs that each ties
# The tie cells follow, each with at most the library's fan-out of eight inputs.
set ::spare_mix {
  {dff0 sg13g2_dfrbpq_1 {D CLK RESET_B}}
  {dff1 sg13g2_dfrbpq_1 {D CLK RESET_B}}
  {inv0 sg13g2_inv_1 {A}}
  {inv1 sg13g2_inv_1 {A}}
  {nand0 sg13g2_nand2_1 {A B}}
  {nand1 sg13g2_nand2_1 {A B}}
  {nor0 sg13g2_nor2_1 {A B}}
  {nor1 sg13g2_nor2_1 {A B}}
  {aoi sg13g2_a21oi_1 {A1 A2 B1}}
  {oai sg13g2_o21ai_1 {A1 A2 B1}}
  {mux sg13g2_mux2_1 {A0 A1 S}}
  {xor sg13g2_xor2_1 {A B}}
  {buf sg13g2_buf_4 {A}}
}
set ::spare_tie_master sg13g2_tielo
set ::spare_tie_fanout 8
