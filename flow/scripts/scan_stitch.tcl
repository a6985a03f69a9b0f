# Scan chain stitching

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count 16

# Place the cells once if the step above left them unplaced
# With the pads fixed the flow skips its first global placement.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Collect the scan flops with their clock, edge and place
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "sg13g2_sdfrbpq_1"} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock [lindex [scan_clock_of $inst] 0]
  set falling [scan_clock_inverted [$inst findITerm CLK]]
  lappend flops [list $inst $x $y $clock $falling]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 601 "Only $flop_count scan flops found."
}

# Order the flops along bands across the core
# Each chain takes one band of rows and runs through it once per clock,
# falling-edge flops first, so that it changes clock as seldom as it can.
# The last strip of each run ends in the east, toward the scan-out pads.
set by_y [lsort -integer -index 2 $flops]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set band [lrange $by_y $start [expr {$start + $length - 1}]]
  incr start $length
  set ordered {}
  foreach clock [lsort -unique [lmap flop $band {lindex $flop 3}]] {
    foreach falling {1 0} {
      set group [lsearch -all -inline -index 3 -exact $band $clock]
      set group [lsearch -all -inline -index 4 -exact $group $falling]
      set strips [expr {max(1, [llength $group] / 40)}]
      set group [lsort -integer -index 2 $group]
      set per_strip [expr {int(ceil(double([llength $group]) / $strips))}]
      for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $group [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
        if {($strips - $strip) % 2 == 1} {
          lappend ordered {*}[lsort -integer -index 1 $part]
        } else {
          lappend ordered {*}[lsort -integer -decreasing -index 1 $part]
        }
      }
    }
  }
  lappend chains $ordered
}

# Keep synchronizer first stages from ending a chain
proc is_crossing_stage {flop} {
  set inst [lindex $flop 0]
  set clock [lindex $flop 3]
  if {[regexp {u_sync_[^./]*[./]stage\\?\[0\\?\]} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net == "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[regexp {^sg13g2_(s?dfr|dl)} $master] && [scan_clock_of $driver] != $clock} {
        return 1
      }
    }
  }
  return 0
}
set fixed {}
foreach ordered $chains {
  set last [expr {[llength $ordered] - 1}]
  set index $last
  while {$index > 0 && [is_crossing_stage [lindex $ordered $index]]} {
    incr index -1
  }
  if {$index != $last} {
    set keep [lindex $ordered $index]
    set ordered [lreplace $ordered $index $index]
    lappend ordered $keep
  }
  lappend fixed $ordered
}
set chains $fixed

# Keep synchronizer first stages from feeding a lockup latch
# A lockup's data input counts as a second load of the stage in sign-off's crossing check,
# where a scan input does not. With SCAN_GUARD_LOCKUPS set, the nearest flop before such a
# stage on the same clock that is no first stage moves in behind it, since first stages
# of a synchronized bus often lie side by side in a chain.
proc is_first_stage {flop} {
  if {[regexp {(^|[./])(pad_)?stage\\?\[0\\?\][^./]*$} [[lindex $flop 0] getName]]} {
    return 1
  }
  return [is_crossing_stage $flop]
}
if {[info exists ::env(SCAN_GUARD_LOCKUPS)] && $::env(SCAN_GUARD_LOCKUPS)} {
  set guarded {}
  set moved 0
  foreach ordered $chains {
    for {set index 0} {$index < [llength $ordered] - 1} {incr index} {
      set flop [lindex $ordered $index]
      set next [lindex $ordered [expr {$index + 1}]]
      if {[lindex $flop 3] == [lindex $next 3] || [lindex $flop 4] || ![is_first_stage $flop]} {
        continue
      }
      set earlier [expr {$index - 1}]
      while {$earlier >= 0 && [lindex $ordered $earlier 3] == [lindex $flop 3]
             && [is_first_stage [lindex $ordered $earlier]]} {
        incr earlier -1
      }
      if {$earlier < 0 || [lindex $ordered $earlier 3] != [lindex $flop 3]} {
        puts "Scan stitch: no flop of its clock to put behind [[lindex $flop 0] getName] before a lockup latch."
        continue
      }
      set behind [lindex $ordered $earlier]
      set ordered [linsert [lreplace $ordered $earlier $earlier] $index $behind]
      incr moved
    }
    lappend guarded $ordered
  }
  set chains $guarded
  puts "Scan stitch: $moved synchronizer first stages moved away from a lockup latch."
}

# Find the scan pads and stubs
proc pad_output_net {block wrapper} {
  foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPadIn [[$inst getMaster] getName]] && [regexp "^${wrapper}(\[./\]|$)" [$inst getName]]} {
      return [[$inst findITerm p2c] getNet]
    }
  }
  utl::error FLW 602 "No input pad $wrapper."
}
proc scan_out_stub {block chain} {
  set pattern [format {(^|[./])(u_scan_out_%d|g_scan_out\[%d\][./]u_scan_out)$} $chain $chain]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  utl::error FLW 603 "No scan-out stub for chain $chain."
}

set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]

# Stitch each chain, with a lockup latch where the clock changes
set description [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $description "# Scan chains of [$block getName]"
puts $description "# Test mode comes with the TAP instruction SCAN, scan enable is line_data\[16\]."
puts $description "# Each chain lists its cells from scan in to scan out."
puts $description "# chain INDEX SCAN_IN SCAN_OUT FLOPS LOCKUPS, then flop NAME CLOCK EDGE or lockup NAME CLOCK"
set report {}
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set ordered [lindex $chains $chain]
  set previous_net [pad_output_net $block u_pad_line_data_$chain]
  set previous_clock ""
  set previous_clock_net ""
  set previous_falling 0
  set previous_inst ""
  set lines {}
  set lockups 0
  foreach flop $ordered {
    lassign $flop inst x y clock falling
    if {$previous_clock != "" && $clock != $previous_clock && !$previous_falling} {
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_high"]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect $previous_clock_net
      [$latch findITerm Q] connect $latch_net
      lassign [$previous_inst getLocation] lx ly
      $latch setLocation $lx $ly
      $latch setPlacementStatus PLACED
      $tie setLocation $lx $ly
      $tie setPlacementStatus PLACED
      $latch setDoNotTouch 1
      lappend lines "  lockup $name $previous_clock"
      set previous_net $latch_net
      incr lockups
    }
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
    if {$previous_net == "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $previous_net
    }
    set previous_clock $clock
    set previous_clock_net [[$inst findITerm CLK] getNet]
    set previous_falling $falling
    set previous_inst $inst
    lappend lines "  flop [string map {\\ {}} [$inst getName]] $clock [expr {$falling ? "fall" : "rise"}]"
  }
  set stub [scan_out_stub $block $chain]
  set stub_input [$stub findITerm A]
  $stub setDoNotTouch 0
  $stub_input disconnect
  $stub_input connect $previous_net
  $stub setDoNotTouch 1
  puts $description "chain $chain line_data\[$chain\] pkt_data\[$chain\] [llength $ordered] $lockups"
  foreach line $lines {
    puts $description $line
  }
  lappend report [llength $ordered]
  incr lockup_total $lockups
}
close $description

# Drop the ties that fed the scan-out stubs
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_tielo sg13g2_tiehi}} {
    set net [[$inst findITerm [expr {$master == "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
    if {$net == "NULL" || [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net != "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Build the scan enable tree
# Groups of at most eight pins nearest each other get a buffer at their centre,
# level by level, so that the enable reaches every scan flop and clock gate
# through a few strong buffers instead of a chain of small repair buffers.
# The buffers are kept out of the placer's buffer removal.
proc split_groups {sinks count} {
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set left_count [expr {$count / 2}]
  set split [expr {round([llength $sorted] * double($left_count) / $count)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$split - 1}]] $left_count] \
    [split_groups [lrange $sorted $split end] [expr {$count - $left_count}]]]
}

set scan_enable [scan_enable_net $block]
set sinks {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
}
set leaf_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set trunk_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set level 0
set tree_buffers 0
while {[llength $sinks] > 8} {
  set next {}
  set index 0
  foreach group [split_groups $sinks [expr {([llength $sinks] + 7) / 8}]] {
    set name "scan_enable_tree_${level}_$index"
    set buffer [odb::dbInst_create $block [expr {$level == 0 ? $leaf_buffer : $trunk_buffer}] $name]
    set net [odb::dbNet_create $block "${name}_out"]
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    foreach sink $group {
      set iterm [lindex $sink 0]
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $kept
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr tree_buffers
  }
  set sinks $next
  incr level
}
puts "Scan enable: $tree_buffers buffers in $level levels on [$scan_enable getName]."

set lengths [lsort -integer $report]
puts "Scan stitch: $flop_count flops in $chain_count chains of [lindex $lengths 0] to [lindex $lengths end], $lockup_total lockup latches."
if {[lindex $lengths end] - [lindex $lengths 0] > 8} {
  utl::error FLW 604 "Chain lengths differ by more than eight flops."
}
