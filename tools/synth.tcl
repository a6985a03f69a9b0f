# Chip synthesis

set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Read the slow corner, macros last
read_liberty -dont_use $::env(DONT_USE_CELLS) $::env(STDCELL_SLOW_LIB)
foreach lib [concat $::env(IO_SLOW_LIB) $::env(SRAM_SLOW_LIBS)] {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library [concat $::env(STDCELL_LEF) $::env(IO_LEF) $::env(SRAM_LEFS)]

# Keep every register of the source
# Registers that are constant or equal from reset on would otherwise be joined,
# which the equivalence and the rtl checks of sign-off cannot follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Keep the sources that this netlist comes from for the equivalence check
file delete -force $out_dir/rtl
file mkdir $out_dir/rtl
foreach source $::env(RTL_FILES) {
  file copy $source $out_dir/rtl
}
read_rtl -top $top -language 1800-2017 {*}[glob $out_dir/rtl/*]
link_design $top

read_sdc -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

# Map with the platform's ties
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_layout_estimate -no_port_buffers

synthesize -stages $out_dir/stages -removed $out_dir/removed_registers.tsv

write_netlist -flat $out_dir/$top.v
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_cell_usage -flat > $out_dir/cells.rpt
write_register_record -flat $out_dir/registers.tsv

# Count cells from the written netlist
set netlist [open $out_dir/$top.v]
set text [read $netlist]
close $netlist
set counts [dict create]
foreach {whole master} [regexp -all -inline -line {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(} $text] {
  dict incr counts $master
}
set all 0
set logic 0
set flops 0
set pads 0
set macros 0
dict for {master count} $counts {
  incr all $count
  if {[string match sg13g2_IOPad* $master]} {
    incr pads $count
  } elseif {[string match RM_IHPSG13_* $master]} {
    incr macros $count
  } elseif {![regexp {^sg13g2_(buf|tiehi|tielo)} $master]} {
    incr logic $count
  }
  if {[regexp {^sg13g2_s?dfr} $master]} {
    incr flops $count
  }
}
set summary [open $out_dir/cell_count.txt w]
puts $summary "all_cells $all"
puts $summary "logic_cells $logic"
puts $summary "flops $flops"
puts $summary "pads $pads"
puts $summary "macros $macros"
dict for {master count} [lsort -stride 2 -index 0 $counts] {
  puts $summary "cell $master $count"
}
close $summary
puts "cells: all $all, logic without buffers and ties $logic, flops $flops, pads $pads, macros $macros"
