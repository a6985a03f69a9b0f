# Scan flop swap

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [scan_enable_net $block]

# Find each flop's clock before any change
# Every swap makes the timer trace the clocks anew, so the queries come first.
set flops {}
set skipped 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_dfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [scan_clock_of $inst]
  if {"tck" in $clocks} {
    incr skipped
    continue
  }
  if {[llength $clocks] != 1} {
    utl::error FLW 302 "Flop [$inst getName] has clocks {$clocks}."
  }
  lappend flops $inst
}

# Replace every flop but the TAP's with its scan twin
# The TAP runs on tck and stays out of the chains.
foreach inst $flops {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  $scan_flop setDoNotTouch $dont_touch
}
puts "Scan swap: [llength $flops] flops to sg13g2_sdfrbpq_1, $skipped TAP flops kept, enable [$scan_enable getName]."
