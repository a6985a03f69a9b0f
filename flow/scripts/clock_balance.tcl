# Band leaves balanced to the line logic

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
set max_delays 16

# Take the latency of a register clock pin at the slow corner
# With both corners loaded, the arrival is the later of the two.
proc pin_latency {pin period} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival >= $period / 2.0} {
    set arrival [expr {$arrival - $period / 2.0}]
  }
  return $arrival
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Find the band leaves and the registers under them
set period [get_property [get_clocks line_clk] period]
set leaves {}
set band_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^line_clock_band_\d+$} [$inst getName]]} {
    set pins {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
    lappend leaves [list $inst $pins]
    lappend band_pins {*}$pins
  }
}

# Aim at the median latency of the line logic
estimate_parasitics -placement
set logic_latencies {}
foreach pin [all_registers -clock line_clk -clock_pins] {
  if {$pin ni $band_pins} {
    lappend logic_latencies [pin_latency $pin $period]
  }
}
set logic_latencies [lsort -real $logic_latencies]
set target [lindex $logic_latencies [expr {[llength $logic_latencies] / 2}]]

# Delay each band leaf with buffers in front of it until it reaches the aim
# Each round adds one buffer to every leaf that is still early, then times them all again.
set steps [dict create]
set added 0
for {set round 0} {$round < $max_delays} {incr round} {
  set early 0
  set latest [dict create]
  foreach leaf $leaves {
    lassign $leaf inst pins
    set latency [mean [lmap pin $pins {pin_latency $pin $period}]]
    set name [$inst getName]
    set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 0.0}]
    if {$target - $latency <= $step / 2.0} {
      continue
    }
    set input [$inst findITerm A]
    set trunk_net [$input getNet]
    set buffer [odb::dbInst_create $block $delay_master "${name}_delay$round"]
    set net [odb::dbNet_create $block "${name}_delay${round}_out"]
    $net setSigType CLOCK
    $trunk_net setDoNotTouch 0
    $inst setDoNotTouch 0
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm X] connect $net
    $input disconnect
    $input connect $net
    $inst setDoNotTouch 1
    $trunk_net setDoNotTouch 1
    $net setDoNotTouch 1
    $buffer setDoNotTouch 1
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    dict set latest $name $latency
    incr added
    incr early
  }
  if {$early == 0} {
    break
  }
  estimate_parasitics -placement
  foreach leaf $leaves {
    lassign $leaf inst pins
    set name [$inst getName]
    if {[dict exists $latest $name]} {
      dict set steps $name [expr {[mean [lmap pin $pins {pin_latency $pin $period}]] - [dict get $latest $name]}]
    }
  }
}

set band_latencies [lmap pin $band_pins {pin_latency $pin $period}]
puts [format "Band leaves: %d delay buffers put in, band registers at %.3f to %.3f ns, line logic median %.3f ns." \
  $added [tcl::mathfunc::min {*}$band_latencies] [tcl::mathfunc::max {*}$band_latencies] $target]
