# Scan chains

set timing_mode [expr {[info exists ::timing_mode] ? $::timing_mode : "all"}]

# Find the scan inputs that a link from another clock tree reaches
# Such a link leaves a lockup latch, or runs from a scan-in pin to a chain that starts
# outside the line domain.
proc cross_tree_scan_inputs {} {
  set line_inputs [all_registers -clock line_clk -data_pins]
  set found {}
  foreach pin [get_fanout -from [get_ports {line_data[*]}] -endpoints_only -flat] {
    if {[string match */SCD [get_full_name $pin]] && $pin ni $line_inputs} {
      lappend found $pin
    }
  }
  set lockups [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_dllrq_1"]
  if {[llength $lockups]} {
    foreach pin [get_fanout -from [get_pins -of_objects $lockups -filter "direction == output"] -endpoints_only -flat] {
      if {[string match */SCD [get_full_name $pin]]} {
        lappend found $pin
      }
    }
  }
  return $found
}

# Find the chain ends outside the system domain
proc cross_tree_scan_ends {} {
  set system_clock_pins [all_registers -clock sys_clk -clock_pins]
  set found {}
  foreach pin [get_fanin -to [get_pins {u_scan_out_*/A}] -startpoints_only -flat] {
    if {$pin ni $system_clock_pins} {
      lappend found $pin
    }
  }
  return $found
}

# Time links between trees as in shift, where the tester drives the clocks in phase at 40 ns
# Outside shift the functional periods have no common edge, and scan enable selects D. The
# hold checks stay, so that the layout closes the shift hold at every corner.
if {$timing_mode ne "shift" && [llength [get_pins -quiet -hierarchical */SCD]]} {
  set scan_links [cross_tree_scan_inputs]
  set scan_ends [cross_tree_scan_ends]
  if {[llength $scan_links]} {
    # Bound links from other trees by the 20 ns from a lockup latch opening to the next edge
    set_max_delay 20.0 -to $scan_links
  }
  if {[llength $scan_ends]} {
    # Bound chain ends outside the system domain to the scan outputs as in shift
    # The tester strobes 16 ns before the next 40 ns edge. With the 4.5 ns output delay and
    # the 0.3 ns uncertainty that the port keeps here, 27.6 ns leave the same 22.8 ns.
    set_max_delay 27.6 -from $scan_ends -to [get_ports {pkt_data[*]}]
  }
}
