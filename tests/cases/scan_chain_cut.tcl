# Scan chain with a cut

read_db $::env(SCAN_DATABASE)

# Open the scan input of the middle scan flop by name
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] findMTerm SCD] != "NULL"} {
    lappend flops [$inst getName]
  }
}
set victim [[ord::get_db_block] findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]
puts "Cut: scan input of [$victim getName] opened"
[$victim findITerm SCD] disconnect

source [file join [file dirname [info script]] .. .. flow scripts scan_description.tcl]
