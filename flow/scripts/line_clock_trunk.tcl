# Line clock trunk

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set max_fanout 8

# Space the trunk buffers along the pad bands, a few rows inside the core
set spacing [expr {round(280.0 * $dbu)}]
set inset [expr {round(12.0 * $dbu)}]
set band [expr {round(80.0 * $dbu)}]
set cluster_span [expr {round(120.0 * $dbu)}]

# Find the pad of line_clk and the net it drives
set pad ""
foreach iterm [[[$block findBTerm line_clk] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set pad [$iterm getInst]
  }
}
if {$pad == ""} {
  utl::error FLW 901 "No pad cell drives line_clk."
}
set root [[$pad findITerm p2c] getNet]

# Split the loads into the input registers in the pad bands and the line logic
set band_sinks {}
set logic_sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set in_band [expr {$x - [$core xMin] < $band || $y - [$core yMin] < $band}]
  if {$in_band && [regexp {^u_line_core[./]u_line_in[./]} [$inst getName]]} {
    lappend band_sinks [list $iterm $x $y]
  } else {
    lappend logic_sinks [list $iterm $x $y]
  }
}
if {[llength $logic_sinks] == 0} {
  utl::error FLW 903 "line_clk drives no line logic."
}

# Lay the trunk from the pad west along the south band, then north along the west band
# A point of the trunk is its distance from the pad end, the south leg first.
lassign [[$pad findITerm p2c] getAvgXY] found pad_x pad_y
set ::trunk_start_x [expr {min($pad_x, [$core xMax] - $inset)}]
set ::trunk_south_y [expr {[$core yMin] + $inset}]
set ::trunk_west_x [expr {[$core xMin] + $inset}]
set ::trunk_south_length [expr {$::trunk_start_x - $::trunk_west_x}]
set top_y $::trunk_south_y
foreach sink $band_sinks {
  set top_y [expr {max($top_y, [lindex $sink 2])}]
}
set trunk_length [expr {$::trunk_south_length + $top_y - $::trunk_south_y}]

proc trunk_point {offset} {
  if {$offset <= $::trunk_south_length} {
    return [list [expr {$::trunk_start_x - $offset}] $::trunk_south_y]
  }
  return [list $::trunk_west_x [expr {$::trunk_south_y + $offset - $::trunk_south_length}]]
}

# Take the nearer leg for a place beside the trunk
proc trunk_offset {x y} {
  if {$y - $::trunk_south_y <= $x - $::trunk_west_x} {
    return [expr {$::trunk_start_x - min(max($x, $::trunk_west_x), $::trunk_start_x)}]
  }
  return [expr {$::trunk_south_length + max($y - $::trunk_south_y, 0)}]
}

proc new_buffer {block master name x y input_net} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Move a load to another net, also on kept cells such as the lockup latches
proc move_load {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# Place the trunk buffers
set count [expr {int(ceil(double($trunk_length) / $spacing)) + 1}]
set trunk {}
set input $root
for {set index 0} {$index < $count} {incr index} {
  set offset [expr {min($index * $spacing, $trunk_length)}]
  set buffer [new_buffer $block $trunk_master line_clock_trunk_$index {*}[trunk_point $offset] $input]
  set input [[$buffer findITerm X] getNet]
  lappend trunk [list $buffer $offset]
}

proc trunk_net_at {trunk offset} {
  set chosen [lindex $trunk 0 0]
  foreach entry $trunk {
    if {[lindex $entry 1] <= $offset} {
      set chosen [lindex $entry 0]
    }
  }
  return [[$chosen findITerm X] getNet]
}

# Hang the line logic on the south leg below the centre of its loads
set logic_x [expr {[tcl::mathop::+ {*}[lmap sink $logic_sinks {lindex $sink 1}]] / [llength $logic_sinks]}]
set logic_offset [expr {min(max($::trunk_start_x - $logic_x, 0), $::trunk_south_length)}]
set logic_point [trunk_point $logic_offset]
set logic_root [new_buffer $block $trunk_master line_clock_logic_root {*}$logic_point [trunk_net_at $trunk $logic_offset]]
set logic_net [[$logic_root findITerm X] getNet]
foreach sink $logic_sinks {
  move_load [lindex $sink 0] $logic_net
}

# Group the input registers along the trunk, eight at most under one leaf buffer
set ordered [lsort -integer -index 3 [lmap sink $band_sinks {list {*}$sink [trunk_offset {*}[lrange $sink 1 2]]}]]
set clusters {}
set current {}
foreach sink $ordered {
  if {[llength $current] == $max_fanout
      || ([llength $current] > 0 && [lindex $sink 3] - [lindex $current 0 3] > $cluster_span)} {
    lappend clusters $current
    set current {}
  }
  lappend current $sink
}
if {[llength $current] > 0} {
  lappend clusters $current
}

set leaf_index 0
foreach cluster $clusters {
  set size [llength $cluster]
  set x [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / $size}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / $size}]
  set offset [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 3}]] / $size}]
  set leaf [new_buffer $block $leaf_master line_clock_band_$leaf_index $x $y [trunk_net_at $trunk $offset]]
  foreach sink $cluster {
    move_load [lindex $sink 0] [[$leaf findITerm X] getNet]
  }
  incr leaf_index
}

# Drop the buffers at the far end of the trunk that no leaf hangs on
# The last buffer stands at the trunk's end, beyond the mean of most clusters, and can be
# left with nothing to drive.
while {[llength $trunk] > 1} {
  set last [lindex $trunk end 0]
  set net [[$last findITerm X] getNet]
  if {[llength [$net getITerms]] > 1} {
    break
  }
  puts "Line clock trunk: [$last getName] drives nothing and is removed."
  odb::dbInst_destroy $last
  odb::dbNet_destroy $net
  set trunk [lrange $trunk 0 end-1]
}

# Check the fanout of every trunk net
foreach entry $trunk {
  set net [[[lindex $entry 0] findITerm X] getNet]
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > $max_fanout} {
    utl::error FLW 902 "Trunk net [$net getName] drives $loads loads."
  }
}

# Keep the trunk and the band leaves out of the tree builder's hands
# The builder would put a tree of its own on every net between two trunk buffers.
# It builds the line logic's tree on the output of line_clock_logic_root.
$root setDoNotTouch 1
foreach inst [$block getInsts] {
  if {[string match line_clock_* [$inst getName]]} {
    $inst setDoNotTouch 1
    if {[$inst getName] != "line_clock_logic_root"} {
      [[$inst findITerm X] getNet] setDoNotTouch 1
    }
  }
}
puts [format "Line clock trunk: %d buffers over %.0f um, %d band leaves for %d input registers, line logic (%d loads) hung at (%.0f, %.0f)." \
  [llength $trunk] [expr {double($trunk_length) / $dbu}] [llength $clusters] [llength $band_sinks] [llength $logic_sinks] \
  [expr {double([lindex $logic_point 0]) / $dbu}] [expr {double([lindex $logic_point 1]) / $dbu}]]
