# Spare cells on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPARE_START_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
source [file join [file dirname [info script]] spare_common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Mirror each I/O ground pad in its slot, and an output pad beyond it
# The kit's IOVss pad draws a wide Metal2 plate flush with one side. The IOVdd pad
# beside it, mirrored against contact faults at its other side, ends a Metal2 line
# 0.42 um from that side, and rule M2.f asks for 0.6 um where a line over 10 um wide
# runs beside another for over 10 um. Mirrored, the IOVss plate faces the pad on its
# other side, which an input pad leaves clear. An Out30mA pad there has a line 0.3 um
# inside that side, so it is mirrored as well, and its signal pins move with it. The
# pads' rings and bond pad joints are symmetric.
proc slot_corners {inst} {
  set corners {}
  set transform [$inst getTransform]
  set master [$inst getMaster]
  foreach local [list [list 0 0] [list [$master getWidth] 0] [list 0 [$master getHeight]]] {
    set point [odb::Point {*}$local]
    $transform apply $point
    lappend corners [list [$point getX] [$point getY]]
  }
  return $corners
}

proc mirror_in_slot {inst} {
  lassign [slot_corners $inst] origin right top
  set status [$inst getPlacementStatus]
  set old_orient [$inst getOrient]
  set target [list $right $origin [list [expr {[lindex $top 0] + [lindex $right 0] - [lindex $origin 0]}] \
    [expr {[lindex $top 1] + [lindex $right 1] - [lindex $origin 1]}]]]
  $inst setPlacementStatus PLACED
  foreach orient {R0 R90 R180 R270 MY MYR90 MX MXR90} {
    $inst setOrient $orient
    $inst setLocation 0 0
    set new_origin [lindex [slot_corners $inst] 0]
    $inst setLocation [expr {[lindex $right 0] - [lindex $new_origin 0]}] [expr {[lindex $right 1] - [lindex $new_origin 1]}]
    if {[slot_corners $inst] == $target} {
      $inst setPlacementStatus $status
      puts "SPARE: pad [$inst getName] mirrored from $old_orient to $orient."
      return
    }
  }
  error "SPARE: no orientation mirrors [$inst getName] in its slot"
}

proc abuts {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  set touch_x [expr {[$a xMax] == [$b xMin] || [$b xMax] == [$a xMin]}]
  set touch_y [expr {[$a yMax] == [$b yMin] || [$b yMax] == [$a yMin]}]
  set overlap_x [expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])}]
  set overlap_y [expr {min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}]
  return [expr {($touch_x && $overlap_y) || ($touch_y && $overlap_x)}]
}

# The router follows the changes from here on
source [file join [file dirname [info script]] grt_prepare.tcl]
global_route -start_incremental

set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads $inst
  }
}
set mirrored {}
foreach inst $pads {
  if {[[$inst getMaster] getName] != "sg13g2_IOPadIOVss"} {
    continue
  }
  lappend mirrored $inst
  foreach other $pads {
    if {[[$other getMaster] getName] == "sg13g2_IOPadOut30mA" && [abuts $inst $other]} {
      lappend mirrored $other
    }
  }
}
if {[llength $mirrored] == 0} {
  error "SPARE: no IOVss pad found"
}
foreach inst $mirrored {
  mirror_in_slot $inst
}

# Route the mirrored pads' signal nets again
set rerouted_pad_nets 0
foreach inst $mirrored {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted_pad_nets
    }
  }
}
puts "SPARE: [llength $mirrored] pads mirrored, $rerouted_pad_nets of their nets to route again."

# Count the clusters from the placed cells
set placed 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match CORE* $type] && $type != "CORE_SPACER"} {
    incr placed
  }
}
set cluster_count [expr {max(1, round($placed / 1000.0))}]
puts "SPARE: $placed placed cells, $cluster_count clusters."

set keepouts [spare_keepouts $block]
set buffer_channel [spare_buffer_channel $keepouts]
set registers [spare_registers $block]
set regions [spare_unit_regions $block $registers]
puts "SPARE: [llength $registers] registers in [dict size $regions] units, [llength $keepouts] halos and channels."

# Runs of fill in the packet buffer channel
# Its rows are nearly full, so a seed there goes to the middle of a run that takes a
# flop, with a gap of two sites or none beside it.
set flop_master [$db findMaster [lindex [lsearch -inline -index 1 $::spare_mix sg13g2_dfrbpq_1] 1]]
set flop_width [$flop_master getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc takes_flop {length} {
  global flop_width site_width
  return [expr {$length == $flop_width || $length >= $flop_width + 2 * $site_width}]
}
set row_spans [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0
      && [spare_inside [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $buffer_channel]} {
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set channel_runs {}
dict for {row spans} $row_spans {
  set run_start -1
  set run_end -1
  foreach span [concat [lsort -integer -index 0 $spans] {{-1 -1}}] {
    lassign $span span_x0 span_x1
    if {$span_x0 != $run_end} {
      if {$run_end > $run_start && [takes_flop [expr {$run_end - $run_start}]]} {
        lappend channel_runs [list [expr {$run_end - $run_start}] [expr {($run_start + $run_end) / 2}] \
          [expr {$row + [$flop_master getHeight] / 2}]]
      }
      set run_start $span_x0
    }
    set run_end $span_x1
  }
}
puts "SPARE: [llength $channel_runs] runs of fill in the packet buffer channel take a flop."

# Move a point out of the halos and channels, to the nearest free side
# The packet buffer channel is allowed. A point keeps 15 um from the edge it leaves.
proc free_point {x y} {
  global keepouts buffer_channel core dbu channel_runs
  set step [expr {15 * $dbu}]
  for {set round 0} {$round < 8} {incr round} {
    set keepout [spare_blocked $x $y $keepouts $buffer_channel]
    if {$keepout == {} && [spare_inside $x $y $buffer_channel]} {
      set nearest [lindex [lsort -integer -index 0 [lmap run $channel_runs {
        list [expr {abs([lindex $run 1] - $x)}] {*}[lrange $run 1 2]
      }]] 0]
      if {[lindex $nearest 0] <= 250 * $dbu} {
        return [lrange $nearest 1 2]
      }
      set keepout [list channel "the packet buffers" {*}$buffer_channel]
    }
    if {$keepout == {}} {
      return [list $x $y]
    }
    lassign [lrange $keepout 2 5] x0 y0 x1 y1
    set best {}
    foreach candidate [list [list [expr {$x0 - $step}] $y] [list [expr {$x1 + $step}] $y] \
                         [list $x [expr {$y0 - $step}]] [list $x [expr {$y1 + $step}]]] {
      lassign $candidate cx cy
      if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} {
        continue
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {[spare_blocked $cx $cy $keepouts $buffer_channel] == {}} {
        set distance [expr {$distance - 1e9}]
      }
      if {$best == {} || $distance < [lindex $best 2]} {
        set best [list $cx $cy $distance]
      }
    }
    lassign $best x y
  }
  error "SPARE: no free place found near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
}

proc nearest_seed {x y seeds} {
  set best 1e18
  foreach seed $seeds {
    set distance [expr {abs([lindex $seed 0] - $x) + abs([lindex $seed 1] - $y)}]
    set best [expr {min($best, $distance)}]
  }
  return $best
}

# Give the packet buffer channel its own cluster
set seeds {}
set longest [lindex [lsort -integer -decreasing -index 0 $channel_runs] 0]
lappend seeds [list [lindex $longest 1] [lindex $longest 2] "packet buffer channel"]

# Seed a cluster among the registers of each unit that has none yet
# A unit counts as served by a seed within 60 um of one of its registers, or within
# SPARE_UNIT_REACH, which leaves room for the cluster to settle away from its seed. Small
# units go first, and a unit's seed is its register nearest the median of its registers.
set unit_reach [expr {([info exists ::env(SPARE_UNIT_REACH)] ? $::env(SPARE_UNIT_REACH) : 60) * $dbu}]
set unit_order [lsort -command {apply {{a b} {
  global registers
  set count_a [llength [lsearch -all -index 1 $registers $a]]
  set count_b [llength [lsearch -all -index 1 $registers $b]]
  expr {$count_a == $count_b ? [string compare $a $b] : $count_a - $count_b}
}}} [dict keys $regions]]
foreach unit $unit_order {
  set members [lsearch -all -inline -index 1 $registers $unit]
  set served 0
  foreach member $members {
    if {[nearest_seed [lindex $member 2] [lindex $member 3] $seeds] <= $unit_reach} {
      set served 1
      break
    }
  }
  if {$served} {
    continue
  }
  set xs [lsort -integer [lmap member $members {lindex $member 2}]]
  set ys [lsort -integer [lmap member $members {lindex $member 3}]]
  set middle [expr {[llength $members] / 2}]
  set median_x [lindex $xs $middle]
  set median_y [lindex $ys $middle]
  set best {}
  foreach member $members {
    set distance [expr {abs([lindex $member 2] - $median_x) + abs([lindex $member 3] - $median_y)}]
    if {$best == {} || $distance < [lindex $best 1]} {
      set best [list $member $distance]
    }
  }
  set member [lindex $best 0]
  lappend seeds [list {*}[free_point [lindex $member 2] [lindex $member 3]] "unit $unit"]
}
puts "SPARE: [llength $seeds] clusters once each unit has one."

# Cover every register within 280 um of a seed
# Each new seed goes to the 50 um bin whose reach holds the most registers still
# uncovered. The margin to the 300 um rule leaves room for a cluster's spread.
set bin [expr {50 * $dbu}]
set cover [expr {280 * $dbu}]
proc uncovered_bins {reach} {
  global registers seeds bin
  set bins [dict create]
  foreach register $registers {
    lassign $register name unit x y
    if {[nearest_seed $x $y $seeds] > $reach} {
      dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $register
    }
  }
  return $bins
}

proc best_bin {bins reach} {
  global bin
  set span [expr {$reach / $bin + 1}]
  set best {}
  dict for {key members} $bins {
    lassign $key bin_x bin_y
    set score 0
    for {set dx -$span} {$dx <= $span} {incr dx} {
      for {set dy -$span} {$dy <= $span} {incr dy} {
        if {(abs($dx) + abs($dy)) * $bin <= $reach && [dict exists $bins "[expr {$bin_x + $dx}] [expr {$bin_y + $dy}]"]} {
          incr score [llength [dict get $bins "[expr {$bin_x + $dx}] [expr {$bin_y + $dy}]"]]
        }
      }
    }
    if {$best == {} || $score > [lindex $best 1]} {
      set best [list $key $score]
    }
  }
  return $best
}

# Seed at the register of a bin nearest the bin's centre of registers
proc bin_seed {members} {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 2]
    incr sum_y [lindex $member 3]
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  set nearest [lindex [lsort -integer -index 1 [lmap member $members {
    list $member [expr {abs([lindex $member 2] - $centre_x) + abs([lindex $member 3] - $centre_y)}]
  }]] 0 0]
  return [free_point [lindex $nearest 2] [lindex $nearest 3]]
}

while {1} {
  set bins [uncovered_bins $cover]
  if {[dict size $bins] == 0} {
    break
  }
  lassign [best_bin $bins $cover] key score
  lappend seeds [list {*}[bin_seed [dict get $bins $key]] "cover $score"]
  set before [llength [concat {*}[dict values $bins]]]
  if {[llength [concat {*}[dict values [uncovered_bins $cover]]]] == $before} {
    error "SPARE: no free place covers the registers of bin $key"
  }
}
puts "SPARE: [llength $seeds] clusters after the 280 um cover."

# Drop the seeds that the others make redundant, latest first
# A seed goes if every register stays covered and every unit served without it. The
# packet buffer channel keeps its own.
proc all_served {candidates} {
  global registers regions cover unit_reach
  set served [dict create]
  foreach register $registers {
    lassign $register name unit x y
    set distance [nearest_seed $x $y $candidates]
    if {$distance > $cover} {
      return 0
    }
    if {$distance <= $unit_reach} {
      dict set served $unit 1
    }
  }
  foreach unit [dict keys $regions] {
    if {![dict exists $served $unit]} {
      return 0
    }
  }
  return 1
}

for {set index [expr {[llength $seeds] - 1}]} {$index > 0} {incr index -1} {
  set without [lreplace $seeds $index $index]
  if {[all_served $without]} {
    set seeds $without
  }
}
puts "SPARE: [llength $seeds] clusters once the redundant ones are dropped."

# Add the rest where most registers lie far from a seed
# Each goes where the most registers have no seed within 150 um.
set reach [expr {150 * $dbu}]
while {[llength $seeds] < $cluster_count} {
  set bins [uncovered_bins $reach]
  if {[dict size $bins] == 0} {
    break
  }
  lassign [best_bin $bins $reach] key score
  lappend seeds [list {*}[bin_seed [dict get $bins $key]] "density $score"]
}

# Number the clusters from south to north in 300 um bands, west to east in each
set seeds [lsort -command {apply {{a b} {
  global dbu
  set band_a [expr {[lindex $a 1] / (300 * $dbu)}]
  set band_b [expr {[lindex $b 1] / (300 * $dbu)}]
  expr {$band_a == $band_b ? [lindex $a 0] - [lindex $b 0] : $band_a - $band_b}
}}} $seeds]
set index 0
foreach seed $seeds {
  lassign $seed x y reason
  puts [format "SPARE: cluster %02d at (%.1f, %.1f) um, %s" $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $reason]
  incr index
}

# Clear fill cells around each seed, outside the halos and channels
# The box grows until the fill that it frees holds twice the cluster's width, with two
# runs of free sites that each take a flop. It grows to 30 um in height, or to
# SPARE_CLEAR_HEIGHT where a seed may lie in a narrow band between keep-outs.
set fill_masters $::env(FILL_CELLS)
set cluster_width 0
foreach entry $::spare_mix {
  incr cluster_width [[$db findMaster [lindex $entry 1]] getWidth]
}
set input_count [tcl::mathop::+ {*}[lmap entry $::spare_mix {llength [lindex $entry 2]}]]
set tie_count [expr {($input_count + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
incr cluster_width [expr {$tie_count * [[$db findMaster $::spare_tie_master] getWidth]}]

proc flop_runs {boxes} {
  set runs 0
  set rows [dict create]
  foreach box $boxes {
    dict lappend rows [lindex $box 1] [list [lindex $box 0] [lindex $box 2]]
  }
  dict for {row spans} $rows {
    set run_start -1
    set run_end -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 != $run_end} {
        if {$run_end > $run_start && [takes_flop [expr {$run_end - $run_start}]]} {
          incr runs
        }
        set run_start $x0
      }
      set run_end $x1
    }
    if {$run_end > $run_start && [takes_flop [expr {$run_end - $run_start}]]} {
      incr runs
    }
  }
  return $runs
}

set fill_bin [expr {20 * $dbu}]
set fills [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend fills "[expr {$centre_x / $fill_bin}] [expr {$centre_y / $fill_bin}]" [list $inst $centre_x $centre_y]
  }
}
set clear_height [expr {[info exists ::env(SPARE_CLEAR_HEIGHT)] ? $::env(SPARE_CLEAR_HEIGHT) : 30}]
set cleared 0
foreach seed $seeds {
  lassign $seed x y
  set freed {}
  set width 0
  for {set half 15} {($width < 2 * $cluster_width || [flop_runs $freed] < 2) && $half <= 400} {incr half 5} {
    set reach_x [expr {$half * $dbu}]
    set reach_y [expr {min($half, $clear_height) * $dbu / 2}]
    for {set bin_x [expr {($x - $reach_x) / $fill_bin}]} {$bin_x <= ($x + $reach_x) / $fill_bin} {incr bin_x} {
      for {set bin_y [expr {($y - $reach_y) / $fill_bin}]} {$bin_y <= ($y + $reach_y) / $fill_bin} {incr bin_y} {
        if {![dict exists $fills "$bin_x $bin_y"]} {
          continue
        }
        set kept {}
        foreach fill [dict get $fills "$bin_x $bin_y"] {
          lassign $fill inst centre_x centre_y
          if {abs($centre_x - $x) > $reach_x || abs($centre_y - $y) > $reach_y
              || [spare_blocked $centre_x $centre_y $keepouts $buffer_channel] != {}} {
            lappend kept $fill
            continue
          }
          set box [$inst getBBox]
          lappend freed [list [$box xMin] [$box yMin] [$box xMax]]
          incr width [$box dx]
          odb::dbInst_destroy $inst
          incr cleared
        }
        dict set fills "$bin_x $bin_y" $kept
      }
    }
  }
  if {$width < 2 * $cluster_width || [flop_runs $freed] < 2} {
    error [format "SPARE: too few free sites near (%.1f, %.1f) um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
puts "SPARE: $cleared fill cells cleared."

# Lock every cell of the start database
set old_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend old_insts $inst
  }
}

# Create the clusters at their seeds and legalize them into the cleared sites
# The flops go first, so that they take the runs of free sites that are long enough.

proc place_at_seed {inst} {
  global seeds
  set seed [lindex $seeds [scan [lindex [split [$inst getName] _] 1] %d]]
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $seed 0] - [$master getWidth] / 2}] [expr {[lindex $seed 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set spares {}
foreach pass {flops rest} {
  set created {}
  for {set index 0} {$index < [llength $seeds]} {incr index} {
    set prefix [format "spare_%02d" $index]
    foreach entry $::spare_mix {
      lassign $entry suffix master_name pins
      set master [$db findMaster $master_name]
      if {[$master isSequential] == ($pass == "flops")} {
        lappend created [odb::dbInst_create $block $master ${prefix}_$suffix]
      }
    }
    if {$pass == "rest"} {
      for {set tie 0} {$tie < $tie_count} {incr tie} {
        lappend created [odb::dbInst_create $block [$db findMaster $::spare_tie_master] ${prefix}_tie$tie]
      }
    }
  }
  foreach inst $created {
    place_at_seed $inst
  }
  detailed_placement
  foreach inst $created {
    $inst setPlacementStatus LOCKED
  }
  lappend spares {*}$created
}
foreach inst [concat $old_insts $spares] {
  $inst setPlacementStatus PLACED
}

# Tie every input of a cluster, eight to a tie cell
for {set index 0} {$index < [llength $seeds]} {incr index} {
  set prefix [format "spare_%02d" $index]
  set inputs {}
  foreach entry $::spare_mix {
    lassign $entry suffix master_name pins
    foreach pin $pins {
      lappend inputs [[$block findInst ${prefix}_$suffix] findITerm $pin]
    }
  }
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set net [odb::dbNet_create $block ${prefix}_tie${tie}_low]
    [[$block findInst ${prefix}_tie$tie] getFirstOutput] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $::spare_tie_fanout}] [expr {($tie + 1) * $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }
}
foreach inst $spares {
  $inst setDoNotTouch 1
}

# Check each spare against its seed, the halos and the channels
set farthest 0
foreach inst $spares {
  set seed [lindex $seeds [scan [lindex [split [$inst getName] _] 1] %d]]
  set box [$inst getBBox]
  set farthest [expr {max($farthest, abs([$box xMin] - [lindex $seed 0]) + abs([$box yMin] - [lindex $seed 1]))}]
  foreach corner [list "[$box xMin] [$box yMin]" "[$box xMax] [$box yMax]" "[$box xMin] [$box yMax]" "[$box xMax] [$box yMin]"] {
    set keepout [spare_blocked {*}$corner $keepouts $buffer_channel]
    if {$keepout != {}} {
      error "SPARE: [$inst getName] lies in the [lindex $keepout 0] of [lindex $keepout 1]"
    }
  }
}
puts [format "SPARE: %d spare cells placed, at most %.1f um from their seeds." [llength $spares] [expr {double($farthest) / $dbu}]]
if {$farthest > 150 * $dbu} {
  error "SPARE: a spare cell lies over 150 um from its seed"
}

# Route the tie nets
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/spare_route_drc.rpt -verbose 1

# Time the result from extracted parasitics
# This stage repairs nothing, so it stops on negative slack.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(SPARE_RESULTS_DIR)/spare_routed.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "SPARE: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]
if {$setup < 0 || $hold < 0} {
  error "SPARE: the routed database misses timing (setup $setup ns, hold $hold ns)"
}

# Check the antennas and fill the rows again
check_antennas -report_file $::env(REPORTS_DIR)/spare_antennas.log
filler_placement -prefix $::env(SPARE_FILL_PREFIX) $::env(FILL_CELLS)
global_connect
check_placement

# Hand the result to the final stage as its filled database
write_db $::env(SPARE_RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(SPARE_RESULTS_DIR)/6_1_fill.sdc
