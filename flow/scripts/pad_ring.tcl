# Pad ring from the pad order table

set pad_table [file join [file dirname [info script]] .. pad_order]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set pad_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# Connect the ring supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Build the pad rows
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

# Read the pad order
set edges {south west north east}
foreach edge $edges {
  dict set order $edge {}
}
set table [open $pad_table]
foreach line [split [read $table] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge name
  dict lappend order $edge $name
}
close $table

# Find the pad cells by their wrapper's name
set pads [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    regexp {^[^./]+} [$inst getName] wrapper
    if {[dict exists $pads $wrapper]} {
      utl::error FLW 103 "Two pad cells belong to $wrapper."
    }
    dict set pads $wrapper $inst
  }
}

# Spread each edge's pads evenly between the corners
# An edge of 24 pads fills its row exactly, so its pads abut. Positions are whole
# microns so that the I/O fillers close the gaps of a shorter edge.
foreach edge $edges {
  set names [dict get $order $edge]
  set count [llength $names]
  if {$edge in {south north}} {
    set span $die_width
  } else {
    set span $die_height
  }
  set row_start [expr {$pad_offset + $::env(IO_LENGTH)}]
  set row_length [expr {$span - 2 * $row_start}]
  set gap [expr {($row_length - $count * $::env(IO_WIDTH)) / ($count + 1)}]
  if {$gap < 0.0} {
    utl::error FLW 101 "The $edge edge has no room for $count pads."
  }
  set index 0
  foreach name $names {
    if {![dict exists $pads u_pad_$name]} {
      utl::error FLW 102 "No pad cell found for u_pad_$name."
    }
    set pad [dict get $pads u_pad_$name]
    set location [expr {round($row_start + $gap * ($index + 1) + $::env(IO_WIDTH) * $index)}]

    # Mirror the I/O supply pads of IOVDD
    # Their contacts come within 0.085 um of one side, and a pad abutting that side breaks the
    # kit's contact spacing of 0.18 um unless it is an output pad. Mirrored, that side meets the
    # neighbour's side that keeps its contacts away, so the ring stays clean without fillers.
    set mirror [expr {[[$pad getMaster] getName] == "sg13g2_IOPadIOVdd" ? "-mirror" : ""}]
    place_pad -row IO_[string toupper $edge] -location $location {*}$mirror [$pad getName]
    incr index
  }
}

if {[dict size $pads] != [llength [concat {*}[dict values $order]]]} {
  utl::error FLW 104 "The netlist has [dict size $pads] pads, the pad order lists [llength [concat {*}[dict values $order]]]."
}

# Close the ring
place_corners sg13g2_Corner
foreach edge $edges {
  place_io_fill -row IO_[string toupper $edge] {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment

# Add bond pads and the chip's terminals
set pad_names [lmap inst [dict values $pads] {$inst getName}]
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pad_names -offset [list 5.0 [expr {-double($::env(IO_BONDPAD_SIZE))}]]
place_io_terminals */pad
remove_io_rows
