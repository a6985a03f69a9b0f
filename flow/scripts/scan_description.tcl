# Scan chain description

# Load the layout unless a test case has loaded and edited it
if {[ord::get_db_block] == "NULL"} {
  read_db $::env(SCAN_DATABASE)
}
set block [ord::get_db_block]
set chain_count 16
set faults 0

proc fault {message} {
  incr ::faults
  utl::warn FLW 1101 $message
}

# Sort the cells that a scan or clock path may pass through
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match PAD* [$master getType]]} {
    return pad
  }
  if {[$master findMTerm SCD] != "NULL" && [$master findMTerm SCE] != "NULL"} {
    return scan_flop
  }
  if {[$master findMTerm D] != "NULL" && [$master findMTerm GATE_N] != "NULL"} {
    return latch_low
  }
  if {[$master findMTerm D] != "NULL" && [$master findMTerm GATE] != "NULL"} {
    return latch_high
  }
  if {[string match sg13g2_inv_* $name]} {
    return inverter
  }
  if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
    return buffer
  }
  if {[string match sg13g2_mux2_* $name]} {
    return mux
  }
  if {[$master findMTerm GCLK] != "NULL"} {
    return clock_gate
  }
  return other
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] != "pad"} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] != "pad"} {
      return $iterm
    }
  }
  return NULL
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc port_of {net} {
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  return [lindex $ports 0]
}

# Follow a net forward through buffers and inverters to the next scan cells
# Returns one {inst pin inverted} for each scan data input, lockup latch input
# and scan-out pad that the net reaches. With ends set, the path may also
# pass the multiplexers that select the scan outputs.
proc scan_sinks {net ends} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {$net == "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [cell_kind $inst]
      if {$kind == "scan_flop" && $pin == "SCD"} {
        lappend found [list $inst $pin $inverted]
      } elseif {[string match latch_* $kind] && $pin == "D"} {
        lappend found [list $inst $pin $inverted]
      } elseif {$kind == "buffer"} {
        lappend queue [list [[output_of $inst] getNet] $inverted]
      } elseif {$kind == "inverter"} {
        lappend queue [list [[output_of $inst] getNet] [expr {!$inverted}]]
      } elseif {$ends && $kind == "mux" && $pin in {A0 A1}} {
        lappend queue [list [[output_of $inst] getNet] $inverted]
      } elseif {$ends && $kind == "pad" && $pin == "c2p"} {
        lappend found [list $inst $pin $inverted]
      }
    }
  }
  return $found
}

# Follow a clock or enable pin back to the port or cell that drives it
# Returns {port inverted} for a port, or {"" inverted net} where another cell drives.
proc trace_back {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net == "NULL"} {
      return [list "" $inverted NULL]
    }
    set port [port_of $net]
    if {$port != ""} {
      return [list $port $inverted $net]
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return [list "" $inverted $net]
    }
    set inst [$driver getInst]
    switch [cell_kind $inst] {
      pad {
        set net [[$inst findITerm pad] getNet]
      }
      buffer {
        set net [[$inst findITerm A] getNet]
      }
      inverter {
        set net [[$inst findITerm A] getNet]
        set inverted [expr {!$inverted}]
      }
      clock_gate {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        return [list "" $inverted $net]
      }
    }
  }
  return [list "" $inverted $net]
}

proc clock_of {inst pin} {
  lassign [trace_back [$inst findITerm $pin]] port inverted net
  if {$port == ""} {
    set through [expr {$net == "NULL" ? "an open pin" : "net [$net getName]"}]
    fault "[plain_name $inst] $pin reaches no clock port, it stops at $through"
  }
  return [list $port $inverted]
}

# Collect the scan flops and find the scan enable behind their SCE pins
set scan_flops {}
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if {[cell_kind $inst] == "scan_flop"} {
    lappend scan_flops $inst
    lassign [trace_back [$inst findITerm SCE]] port inverted net
    set key [expr {$net == "NULL" ? "open" : [$net getName]}]
    dict lappend enable_nets $key [plain_name $inst]
  }
}
if {[llength $scan_flops] == 0} {
  utl::error FLW 1102 "The layout holds no scan flops."
}
if {[dict size $enable_nets] != 1} {
  foreach key [dict keys $enable_nets] {
    fault "[llength [dict get $enable_nets $key]] scan flops take their enable from $key,\
      e.g. [lindex [dict get $enable_nets $key] 0]"
  }
  utl::error FLW 1103 "The scan flops have no single scan enable."
}
set enable_net [$block findNet [lindex [dict keys $enable_nets] 0]]
set enable_driver [driver_of $enable_net]
set enable_ports {}
if {$enable_driver != "NULL"} {
  foreach iterm [[$enable_driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      set port [lindex [trace_back $iterm] 0]
      if {$port != ""} {
        lappend enable_ports $port
      }
    }
  }
}
if {[llength $enable_ports] != 1} {
  utl::error FLW 1104 "The scan enable [$enable_net getName] reaches ports {$enable_ports}, not exactly one."
}
set enable_port [lindex $enable_ports 0]
puts "Scan enable: [$enable_net getName] from port $enable_port, [llength $scan_flops] scan flops."

# Trace each chain from its scan-in port to its scan-out port
set chains {}
set chained [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in "line_data\[$chain\]"
  set scan_out "pkt_data\[$chain\]"
  set bterm [$block findBTerm $scan_in]
  if {$bterm == "NULL"} {
    utl::error FLW 1105 "No port $scan_in."
  }
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[cell_kind [$iterm getInst]] == "pad"} {
      set pad [$iterm getInst]
    }
  }
  if {$pad == ""} {
    fault "chain $chain: port $scan_in reaches no pad cell"
    continue
  }
  set net [[output_of $pad] getNet]
  set after "port $scan_in"
  set lines {}
  set flops 0
  set lockups 0
  set ended 0
  while {1} {
    set next [scan_sinks $net 0]
    if {[llength $next] > 1} {
      fault "chain $chain: $after feeds [llength $next] scan inputs,\
        [join [lmap item $next {plain_name [lindex $item 0]}] {, }]"
      break
    }
    if {[llength $next] == 0} {
      break
    }
    lassign [lindex $next 0] inst pin inverted
    if {$inverted} {
      fault "chain $chain: the path from $after to [plain_name $inst] inverts the data"
    }
    if {[dict exists $chained [$inst getName]]} {
      fault "chain $chain: [plain_name $inst] stands in chain [dict get $chained [$inst getName]] already"
      break
    }
    dict set chained [$inst getName] $chain
    set kind [cell_kind $inst]
    if {$kind == "scan_flop"} {
      lassign [clock_of $inst CLK] clock clock_inverted
      lappend lines "  flop [plain_name $inst] $clock [expr {$clock_inverted ? "fall" : "rise"}]"
      incr flops
    } else {
      set pin [expr {$kind == "latch_low" ? "GATE_N" : "GATE"}]
      lassign [clock_of $inst $pin] clock clock_inverted
      set open_low [expr {($kind == "latch_low") != $clock_inverted}]
      lappend lines "  lockup [plain_name $inst] $clock [expr {$open_low ? "low" : "high"}]"
      incr lockups
    }
    set after [plain_name $inst]
    set net [[output_of $inst] getNet]
  }

  # End at the scan-out pad through the stub and the test mode multiplexer
  set reached {}
  foreach item [scan_sinks $net 1] {
    lassign $item inst pin inverted
    if {$pin == "c2p"} {
      set port [port_of [[$inst findITerm pad] getNet]]
      if {$port == $scan_out && !$inverted} {
        set ended 1
      }
      lappend reached $port
    }
  }
  if {!$ended} {
    set where [expr {[llength $reached] ? "reaches [join $reached {, }] only" : "reaches no scan input and no pad"}]
    fault "chain $chain breaks after $after: its output $where, not $scan_out"
    continue
  }
  lappend chains [list $chain $scan_in $scan_out $flops $lockups $lines]
  puts "Chain $chain: $scan_in to $scan_out, $flops flops, $lockups lockup latches."
}

# Every scan flop must stand in a chain
set loose {}
foreach inst $scan_flops {
  if {![dict exists $chained [$inst getName]]} {
    lappend loose [plain_name $inst]
  }
}
if {[llength $loose] > 0} {
  fault "[llength $loose] scan flops stand in no chain, e.g. [lindex $loose 0]"
}
if {$faults > 0 || [llength $chains] != $chain_count} {
  utl::error FLW 1106 "Scan chains not traced: $faults faults, [llength $chains] of $chain_count chains complete."
}

# Write the description
set run $::env(LAYOUT_RUN)
set description [open $::env(SCAN_DESCRIPTION) w]
puts $description "# Generated by flow/scripts/scan_description.tcl from [file tail $::env(SCAN_DATABASE)] of run $run; do not edit"
puts $description "# Scan chains of [$block getName], traced net by net in the layout"
puts $description "# Test mode comes with the TAP instruction SCAN, scan enable is $enable_port."
puts $description "# Each chain lists its cells from scan in to scan out. CLOCK is the clock port that"
puts $description "# drives the cell, EDGE the edge of that port on which a flop samples, and PHASE the"
puts $description "# level of that port while a lockup latch is open."
puts $description "# chain INDEX SCAN_IN SCAN_OUT FLOPS LOCKUPS, then flop NAME CLOCK EDGE or lockup NAME CLOCK PHASE"
foreach chain $chains {
  lassign $chain index scan_in scan_out flops lockups lines
  puts $description "chain $index $scan_in $scan_out $flops $lockups"
  foreach line $lines {
    puts $description $line
  }
}
close $description
set lengths [lsort -integer [lmap chain $chains {lindex $chain 3}]]
set latches [tcl::mathop::+ {*}[lmap chain $chains {lindex $chain 4}]]
puts "Scan description: [llength $scan_flops] flops in $chain_count chains of [lindex $lengths 0] to\
  [lindex $lengths end], $latches lockup latches, written to $::env(SCAN_DESCRIPTION)."
