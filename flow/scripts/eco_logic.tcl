# Functional ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the logic patch: new cells and nets, their pins, and the inputs to rewire
source $::env(ECO_PATCH)
puts "ECO: patch with [llength $eco_cells] cells, [llength $eco_nets] nets and [llength $eco_endpoints] rewired inputs."

# Find an instance by its netlist name, in which the database escapes brackets
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst == "NULL"} {
    error "ECO: instance $name is not in the database"
  }
  return $inst
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc routed_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] != "NULL" && ![$net isSpecial]} {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  return $signatures
}

# Destroy the wires of nets whose pins changed, so that the router routes them anew
proc drop_changed_wires {before} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [net_signature $net] != [dict get $before $name]} {
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $name
    }
  }
  return $changed
}

set start_signatures [routed_signatures]
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [list $inst [$inst getPlacementStatus]]
}

source [file join [file dirname [info script]] grt_prepare.tcl]
global_route -start_incremental

# Resolve the patch's old nets before anything is rewired
proc old_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "ECO: $name/$pin has no net in the database"
  }
  return [$iterm getNet]
}

set new_nets [dict create]
foreach entry $eco_nets {
  lassign $entry index name
  dict set new_nets $index [odb::dbNet_create $block $name]
}

proc patch_net {word} {
  global new_nets
  if {[lindex $word 0] == "new"} {
    return [dict get $new_nets [lindex $word 1]]
  }
  return [old_net [lindex $word 1] [lindex $word 2]]
}

set resolved {}
foreach entry $eco_connections {
  lassign $entry cell pin word
  lappend resolved [list $cell $pin [patch_net $word]]
}
set substituted {}
foreach entry $eco_substitutions {
  lassign $entry name pin word targets
  lappend substituted [list [old_net $name $pin] [patch_net $word] $targets]
}
set rewired {}
foreach entry $eco_endpoints {
  lassign $entry name pin word
  lappend rewired [list [[find_inst $name] findITerm $pin] [patch_net $word]]
}

# Add the new cells and join their pins
set new_cells [dict create]
foreach entry $eco_cells {
  lassign $entry name master_name source
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    error "ECO: no cell $master_name"
  }
  dict set new_cells $name [odb::dbInst_create $block $master $name]
}
foreach entry $resolved {
  lassign $entry cell pin net
  [[dict get $new_cells $cell] findITerm $pin] connect $net
}

# Give the changed side of each substituted net its new driver
# A load reached through buffers moves with the whole buffer where every load behind
# that buffer moves.
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc collect_moves {net targets found_name} {
  global eco_buffer_masters
  upvar $found_name found
  set all 1
  set moves {}
  if {[llength [$net getBTerms]] > 0} {
    set all 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set key "[plain_name $inst]/[[$iterm getMTerm] getName]"
    if {[dict exists $targets $key]} {
      dict set found $key 1
      lappend moves $iterm
    } elseif {[lsearch -exact $eco_buffer_masters [[$inst getMaster] getName]] >= 0} {
      set output [$inst getFirstOutput]
      if {$output == "NULL" || [$output getNet] == "NULL"} {
        set all 0
        continue
      }
      lassign [collect_moves [$output getNet] $targets found] buffer_all buffer_moves
      if {$buffer_all && [llength $buffer_moves] > 0} {
        lappend moves $iterm
      } else {
        set all 0
        lappend moves {*}$buffer_moves
      }
    } else {
      set all 0
    }
  }
  return [list $all $moves]
}

set moved_pins 0
foreach entry $substituted {
  lassign $entry net new_net target_list
  set targets [dict create]
  foreach target $target_list {
    dict set targets "[lindex $target 0]/[lindex $target 1]" 1
  }
  set found [dict create]
  lassign [collect_moves $net $targets found] all moves
  dict for {key value} $targets {
    if {![dict exists $found $key]} {
      error "ECO: load $key is not reached from [$net getName]"
    }
  }
  foreach iterm $moves {
    $iterm disconnect
    $iterm connect $new_net
    incr moved_pins
  }
}
puts "ECO: [llength $substituted] substitutions moved $moved_pins pins."

# Move each changed input onto its new logic
set dropped {}
foreach entry $rewired {
  lassign $entry iterm net
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old != "NULL"} {
    lappend dropped [$old getName]
  }
}

# Remove the old logic that now drives nothing
# Only plain core cells go, from the nets that lost an input onwards.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed_cells {}
set removed_nets 0
while {[llength $dropped] > 0} {
  set net [$block findNet [lindex $dropped 0]]
  set dropped [lrange $dropped 1 end]
  if {$net == "NULL" || [has_loads $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isOutputSignal] || [$master getType] != "CORE" || [$master isSequential]} {
      continue
    }
    set live 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL" && [$output getNet] != $net && [has_loads [$output getNet]]} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] != "NULL"} {
        lappend inputs [[$input getNet] getName]
      }
    }
    lappend removed_cells "[$inst getName] [$master getName]"
    dict unset old_insts [$inst getName]
    odb::dbInst_destroy $inst
    lappend dropped {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "ECO: [llength $removed_cells] cells and $removed_nets nets of the old logic removed."
foreach cell $removed_cells {
  puts "ECO: removed $cell"
}

# Place each new cell at the centre of the pins it joins
# Cells that join only new cells follow their neighbours over a few rounds.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set position [dict create]
for {set round 0} {$round < 6} {incr round} {
  dict for {name inst} $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net isSpecial]} {
        continue
      }
      # Fan-in counts by its driver, fan-out by each of its loads
      foreach other [$net getITerms] {
        if {[$iterm isInputSignal] ? ![$other isOutputSignal] : ![$other isInputSignal]} {
          continue
        }
        set neighbour [$other getInst]
        set other_name [$neighbour getName]
        if {$other_name == $name} {
          continue
        }
        if {[dict exists $new_cells $other_name]} {
          if {[dict exists $position $other_name]} {
            lassign [dict get $position $other_name] x y
            lappend xs $x
            lappend ys $y
          }
        } else {
          lassign [inst_centre $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set position $name [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}

# Clear the fill cells around each place, so that the legalizer finds free sites there
set fill_masters $::env(FILL_CELLS)
set clear_x [expr {8 * $dbu}]
set clear_y [expr {8 * $dbu}]
set cleared 0
set xs {}
set ys {}
dict for {name place} $position {
  lappend xs [lindex $place 0]
  lappend ys [lindex $place 1]
}
set area_x0 [expr {[tcl::mathfunc::min {*}$xs] - $clear_x}]
set area_x1 [expr {[tcl::mathfunc::max {*}$xs] + $clear_x}]
set area_y0 [expr {[tcl::mathfunc::min {*}$ys] - $clear_y}]
set area_y1 [expr {[tcl::mathfunc::max {*}$ys] + $clear_y}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $area_x0 || [$box xMin] > $area_x1 || [$box yMax] < $area_y0 || [$box yMin] > $area_y1} {
    continue
  }
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  dict for {name place} $position {
    lassign $place x y
    if {[$box xMax] > $x - $clear_x && [$box xMin] < $x + $clear_x && [$box yMax] > $y - $clear_y && [$box yMin] < $y + $clear_y} {
      dict unset old_insts [$inst getName]
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
}
puts "ECO: $cleared fill cells cleared around the new cells."

dict for {name inst} $new_cells {
  if {![dict exists $position $name]} {
    error "ECO: new cell $name joins no placed cell"
  }
  lassign [dict get $position $name] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells only
# Every cell of the start database is locked meanwhile and gets its status back after.
dict for {name entry} $old_insts {
  lassign $entry inst status
  if {$status == "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name entry} $old_insts {
  lassign $entry inst status
  if {$status == "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
set moved 0
dict for {name inst} $new_cells {
  lassign [dict get $position $name] x y
  lassign [inst_centre $inst] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "ECO: new cells placed, at most %.1f um from their targets." [expr {double($moved) / $dbu}]]

# Route the changed nets
global_connect
global_route -end_incremental
set changed [drop_changed_wires $start_signatures]
foreach net [$block getNets] {
  if {[$net getWire] == "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend changed [$net getName]
  }
}
set changed [lsort -unique $changed]
puts "ECO: [llength $changed] nets to route."
detailed_route -output_drc $::env(REPORTS_DIR)/eco_logic_route_drc.rpt -verbose 1

# Time the result from extracted parasitics
proc report_slack {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(ECO_RESULTS_DIR)/eco_logic_$label.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "ECO %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $label $setup $hold]
  return [list $setup $hold]
}
lassign [report_slack "routed"] setup hold
report_checks -path_delay max -through [get_pins -of_objects [get_cells [dict keys $new_cells]]] -format full_clock_expanded \
  > $::env(REPORTS_DIR)/eco_logic_setup.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells [dict keys $new_cells]]] -format full_clock_expanded \
  > $::env(REPORTS_DIR)/eco_logic_hold.rpt

# Stop where the new logic misses timing, since this stage repairs nothing
if {$setup < 0 || $hold < 0} {
  error "ECO: the routed patch misses timing (setup $setup ns, hold $hold ns)"
}

# Check the antennas and fill the rows again
check_antennas -report_file $::env(REPORTS_DIR)/eco_logic_antennas.log
filler_placement -prefix $::env(ECO_FILL_PREFIX) $::env(FILL_CELLS)
global_connect
check_placement

# Hand the result to the final stage as its filled database
write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
