# Clock gate copies

# Split the registers of each clock gate into groups of neighbours, one gate copy each
# The registers of a gate lie along the datapath, up to 800 um apart. One gate of the
# only size the kit has would feed them through a slow tree of its own, which the
# builder cannot balance against the ungated registers.
set block [ord::get_db_block]
set group_size [expr {[info exists ::env(CLOCK_GATE_GROUP_SIZE)] ? $::env(CLOCK_GATE_GROUP_SIZE) : 8}]

# The kit's integrated clock gates
set gate_pattern {^sg13g2_s?lgcp_\d+$}

proc split_loads {loads count} {
  if {$count <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set first_count [expr {$count / 2}]
  set split [expr {round([llength $sorted] * double($first_count) / $count)}]
  return [concat [split_loads [lrange $sorted 0 [expr {$split - 1}]] $first_count] \
    [split_loads [lrange $sorted $split end] [expr {$count - $first_count}]]]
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

set gates {}
foreach inst [$block getInsts] {
  if {[regexp $gate_pattern [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set output ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      set output $iterm
    }
  }
  if {$output == ""} {
    continue
  }
  set gated_net [$output getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set count [expr {([llength $loads] + $group_size - 1) / $group_size}]
  set index 0
  foreach group [split_loads $loads $count] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    if {$index == 0} {
      set copy $gate
    } else {
      set name "[$gate getName]_copy$index"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
      set copy_net [odb::dbNet_create $block "${name}_clock"]
      $copy_net setSigType CLOCK
      [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
      foreach load $group {
        move_load [lindex $load 0] $copy_net
      }
      incr copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
global_connect
puts "Clock gates: [llength $gates] gates, $copies copies added for groups of $group_size registers at most."
