# Scan procedures

# Name the clock that reaches a register's clock pin
proc scan_clock_of {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm == "NULL"} {
    return ""
  }
  set pin [sta::db_to_sta_pin $iterm]
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return [lsort -unique $names]
}

# Find the net that drives the scan enable
# The RTL names it scan_en. Synthesis may rename it, and then the
# clock gates' test inputs show which net it became.
proc scan_enable_net {block} {
  foreach net [$block getNets] {
    if {[regexp {(^|[./])scan_en$} [$net getName]]} {
      return $net
    }
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "sg13g2_slgcp_1"} {
      set net [[$inst findITerm SCE] getNet]
      if {$net != "NULL"} {
        lappend found [$net getName]
      }
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    utl::error FLW 301 "No single scan enable net: found {$found}."
  }
  return [$block findNet [lindex $found 0]]
}

# Count the inverters between a clock pin and its source
proc scan_clock_inverted {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver == ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set input [[$driver getInst] findITerm A]
    } elseif {[string match sg13g2_buf_* $master]} {
      set input [[$driver getInst] findITerm A]
    } elseif {$master == "sg13g2_slgcp_1" || $master == "sg13g2_lgcp_1"} {
      set input [[$driver getInst] findITerm CLK]
    } else {
      break
    }
    set net [$input getNet]
  }
  return $inverted
}
