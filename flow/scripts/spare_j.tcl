# Spare stages of Rapla-FRM-J

# Find the packet buffer channel below the banks
# The banks stand side by side with their pins facing south, onto the channel above the
# descriptor FIFO, so no two packet buffer halos face each other as in release 2.0. The
# channel runs across both banks from their pin halos down to the FIFO's halo, as the
# density cap of the placement holds it.
proc spare_buffer_channel_j {keepouts} {
  set banks {}
  set fifo {}
  foreach keepout $keepouts {
    lassign $keepout kind names x0 y0 x1 y1
    if {$kind != "halo"} {
      continue
    }
    if {[regexp {^u_pb_ram[0-9]} $names]} {
      lappend banks [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^u_df_ram} $names]} {
      set fifo [list $x0 $y0 $x1 $y1]
    }
  }
  if {[llength $banks] != 2 || $fifo == {}} {
    error "SPARE: no channel between the packet buffer banks and the descriptor FIFO"
  }
  set top [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 1}]]
  set west [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 0}]]
  set east [tcl::mathfunc::max {*}[lmap box $banks {lindex $box 2}]]
  return [list $west [lindex $fifo 3] $east $top]
}

# Run a spare script of release 2.0 with this channel
# The shared geometry procedures come from spare_common.tcl, which each script reads
# itself, so the channel's procedure is replaced each time that file has been read.
proc spare_channel_after_source {command code result op} {
  if {[string match *spare_common.tcl [lindex $command end]]} {
    proc ::spare_buffer_channel {keepouts} {
      return [spare_buffer_channel_j $keepouts]
    }
  }
}
trace add execution source leave spare_channel_after_source
source [file join [file dirname [info script]] $::env(SPARE_SCRIPT)]
