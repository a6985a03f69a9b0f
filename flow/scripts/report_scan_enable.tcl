# Scan enable tree report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ODB_NAME).odb
set block [ord::get_db_block]

# Walk the fan-out of the scan enable pad to the scan pins
# Every buffer, inverter and gate on the way is counted by its kind, with its depth
# from the pad, until the walk reaches a flop's SCE or a clock gate's GATE pin.
set pad [$block findInst u_pad_line_data_16.u_cell]
if {$pad == "NULL"} {
  utl::error FLW 1201 "No pad cell u_pad_line_data_16.u_cell."
}
set start [[$pad findITerm p2c] getNet]
set queue [list [list $start 0]]
set seen [dict create]
set kinds [dict create]
set sinks 0
set deepest 0
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin in {SCE GATE} || [string match sg13g2_sdf* $master] || [string match sg13g2_slgcp* $master]} {
      incr sinks
      set deepest [expr {max($deepest, $depth)}]
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    regexp {^([a-z_]+?)_?[0-9]*$} [lindex [split [$inst getName] /] end] -> prefix
    if {[string match scan_enable_tree_* [$inst getName]]} {
      set prefix scan_enable_tree
    } elseif {[string match _* [$inst getName]]} {
      set prefix logic
    }
    set key "$prefix $master"
    dict incr kinds $key
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
        lappend queue [list [$out getNet] [expr {$depth + 1}]]
      }
    }
  }
}

# Print the counts
puts "Scan enable from [$start getName]: $sinks scan pins, at most $deepest cells deep"
set total 0
foreach key [lsort [dict keys $kinds]] {
  puts [format "  %-40s %5d" $key [dict get $kinds $key]]
  incr total [dict get $kinds $key]
}
puts "Scan enable: $total cells between the pad and the scan pins"
