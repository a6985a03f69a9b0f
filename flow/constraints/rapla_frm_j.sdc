# Rapla-FRM-J layout constraints

# Find the constraint files
# The flow reads a copy of this file from its results, so fall back on the design folder.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir clocks.sdc]] && [info exists ::env(DESIGN_HOME)]} {
  set constraints_dir [file join $::env(DESIGN_HOME) constraints]
}

# Close every mode at once, as release 2.0 does
source [file join $constraints_dir rapla_frm.sdc]

# Give the packet buffer reads their two cycles
source [file join $constraints_dir buffer_read_j.sdc]

# Estimate the forwarded clock's delay until the tree exists
source [file join $constraints_dir forwarded_clock_j.sdc]
