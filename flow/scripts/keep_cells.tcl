# Cells the flow must keep

# Hold the scan-out stubs and the pads
# The stitching reconnects the stubs later, so no buffer removal may take them.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {(^|[./])(u_scan_out_\d+|g_scan_out\[\d+\][./]u_scan_out)$} [string map {\\ {}} $name]] || [string match sg13g2_IOPad* $master]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "Kept $kept scan-out stubs and pad cells."
