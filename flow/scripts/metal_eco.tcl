# Metal-only ECO on the spare cells

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step $::env(METAL_ECO_STEP)
set prefix $::env(METAL_ECO_PREFIX)
set report [open $::env(REPORTS_DIR)/metal_eco_$step.rpt w]

proc say {message} {
  global report
  puts "ECO: $message"
  puts $report $message
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Find a register by its netlist name, in which the database escapes brackets
proc find_register {name} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string first "$name\$" [string map {\\ ""} [$inst getName]]] == 0} {
      return $inst
    }
  }
  error "ECO: no register $name in the database"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  error "ECO: [$inst getName] drives no net"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Time from extracted parasitics, every corner at once
proc extract {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(METAL_ECO_RESULTS_DIR)/metal_eco_$label.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Find the nets of the change
# The line engine's done leaves its synchronizer in the engine's HOLD condition. The
# start pulse is the XOR of the start synchronizer's last stage and start_last. The
# layout's own XNOR of the two already drives eight loads, so the spare XOR2 makes it.
set done_flop [find_register u_mbist_sys.u_sync_line_done.stage\[1\]]
set done_net [output_net $done_flop]
set hold_pins {}
set scan_pins {}
foreach iterm [loads $done_net] {
  if {[[$iterm getMTerm] getName] == "SCD"} {
    lappend scan_pins $iterm
  } else {
    lappend hold_pins $iterm
  }
}
if {[llength $hold_pins] == 0} {
  error "ECO: [$done_net getName] reaches no HOLD logic"
}
say "line done seen: net [$done_net getName], from [$done_flop getName], HOLD logic at [lmap pin $hold_pins {pin_name $pin}], scan path at [lmap pin $scan_pins {pin_name $pin}]"

set start_flop [find_register u_mbist_sys.u_sync_bist_start.stage\[1\]]
set last_flop [find_register u_mbist_sys.start_last]
set start_net [output_net $start_flop]
set last_net [output_net $last_flop]
say "start seen: net [$start_net getName], start last: net [$last_net getName]"

# Choose the cluster nearest the pins that the change joins
set anchors [list [centre $done_flop] [centre $start_flop] [centre $last_flop] {*}[lmap pin $hold_pins {centre [$pin getInst]}]]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName]]} {
    dict lappend clusters [lindex [split [$inst getName] _] 1] $inst
  }
}
set best ""
dict for {cluster insts} $clusters {
  set total 0
  foreach anchor $anchors {
    incr total [distance [centre [lindex $insts 0]] $anchor]
  }
  if {$best == "" || $total < $best_total} {
    set best $cluster
    set best_total $total
  }
}
set cluster $best
proc spare {cell} {
  global cluster
  set inst [[ord::get_db_block] findInst spare_${cluster}_$cell]
  if {$inst == "NULL"} {
    error "ECO: cluster $cluster has no spare $cell"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      error "ECO: spare_${cluster}_$cell is in use"
    }
  }
  return $inst
}
set flop [spare dff0]
set flop_place [centre $flop]
say [format "cluster %s, %.1f um from the joined pins in all" $cluster [um $best_total]]

# Time the start database
extract before
set hold_endpoints [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 50 -sort_by_slack] {
  dict set hold_endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

# Walk a buffer tree down from its root net
# The walk passes buffers and inverters only, so that a net behind a clock gate or other
# logic is not taken for a branch of the tree. Each net comes with the count of
# inverters above it, modulo two.
proc tree_nets {root} {
  set nets [dict create [$root getName] [list $root 0]]
  set todo [list [list $root 0]]
  while {[llength $todo] > 0} {
    lassign [lindex $todo 0] net inverted
    set todo [lrange $todo 1 end]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_} $master]} {
        continue
      }
      set next [output_net $inst]
      set next_inverted [expr {[string match sg13g2_inv_* $master] ? 1 - $inverted : $inverted}]
      if {![dict exists $nets [$next getName]]} {
        dict set nets [$next getName] [list $next $next_inverted]
        lappend todo [list $next $next_inverted]
      }
    }
  }
  return [dict values $nets]
}

proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc polarity {tree net} {
  foreach entry $tree {
    if {[lindex $entry 0] == $net} {
      return [lindex $entry 1]
    }
  }
  error "ECO: net [$net getName] is not in the tree"
}

proc branch_figures {net} {
  set sinks [loads $net]
  set worst ""
  set first ""
  set last ""
  foreach iterm $sinks {
    set pin [get_pins [pin_name $iterm]]
    set arrival [get_property $pin arrival_max_rise]
    if {$first == "" || $arrival < $first} {
      set first $arrival
    }
    if {$last == "" || $arrival > $last} {
      set last $arrival
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      foreach data [[$inst getMaster] getMTerms] {
        if {[$data getName] in {D SCD}} {
          set slack [get_property [get_pins "[$inst getName]/[$data getName]"] slack_min]
          if {$worst == "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
    }
  }
  return [list [llength $sinks] $first $last $worst]
}

# Choose an ungated leaf of the system clock near the spare flop
# The library's fan-out limit of eight holds the leaves, and a metal-only change adds
# no buffer, so the leaf must have seven sinks or fewer. A leaf that clocks one of the
# worst hold endpoints is left alone, since its wire changes.
set clock_root [tree_root [[$done_flop findITerm CLK] getNet]]
set clock_tree [tree_nets $clock_root]
set clock_polarity [polarity $clock_tree [[$done_flop findITerm CLK] getNet]]
set leaves {}
foreach entry $clock_tree {
  lassign $entry net inverted
  if {$inverted != $clock_polarity} {
    continue
  }
  set sinks [loads $net]
  set buffers [lmap iterm $sinks {expr {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]] ? 1 : [continue]}}]
  set registers [lmap iterm $sinks {expr {[[[$iterm getInst] getMaster] isSequential]
    && ![regexp {lgcp_} [[[$iterm getInst] getMaster] getName]] ? 1 : [continue]}}]
  if {[llength $buffers] == 0 && [llength $sinks] > 0 && [llength $registers] == [llength $sinks]} {
    lappend leaves $net
  }
}
say "system clock tree from net [$clock_root getName]: [llength $clock_tree] nets, [llength $leaves] ungated leaves of registers alone, of the engine's polarity"
set clock_leaf ""
foreach net $leaves {
  set sinks [loads $net]
  if {[llength $sinks] > 7} {
    continue
  }
  set worst_sink 0
  foreach iterm $sinks {
    foreach endpoint [dict keys $hold_endpoints] {
      if {[string match "[[$iterm getInst] getName]/*" $endpoint]} {
        set worst_sink 1
      }
    }
  }
  if {$worst_sink} {
    continue
  }
  set reach [distance [centre [[$net getFirstOutput] getInst]] $flop_place]
  if {$clock_leaf == "" || $reach < $clock_reach} {
    set clock_leaf $net
    set clock_reach $reach
  }
}
if {$clock_leaf == ""} {
  error "ECO: no system clock leaf with seven sinks or fewer"
}
set clock_before [branch_figures $clock_leaf]
say [format "clock leaf %s, driver %.1f um from the spare flop" [$clock_leaf getName] [um $clock_reach]]

# Choose a branch of the engine's reset tree near the spare flop
set reset_root [tree_root [[$done_flop findITerm RESET_B] getNet]]
set reset_tree [tree_nets $reset_root]
set reset_polarity [polarity $reset_tree [[$done_flop findITerm RESET_B] getNet]]
set reset_branch ""
foreach entry $reset_tree {
  lassign $entry net inverted
  set driver [$net getFirstOutput]
  if {$inverted != $reset_polarity} {
    continue
  }
  if {$driver == "NULL" || [llength [loads $net]] > 7} {
    continue
  }
  set reach [distance [centre [$driver getInst]] $flop_place]
  if {$reset_branch == "" || $reach < $reset_reach} {
    set reset_branch $net
    set reset_reach $reach
  }
}
if {$reset_branch == ""} {
  error "ECO: no branch of the reset tree with seven loads or fewer"
}
set reset_before [llength [loads $reset_branch]]
say [format "reset branch %s of root %s, driver %.1f um from the spare flop, %d loads" [$reset_branch getName] \
  [$reset_root getName] [um $reset_reach] $reset_before]

# Note every cell's master, place and orientation
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}
set start_places [cell_places]

# The route step follows the edits in the global router
# The router's incremental session drops the detailed wires of every net whose pins
# change. The nets that only gain a pin keep theirs: each wire is taken off its net for
# the session and put back after it, and the router then adds the branch to the new pin.
set growing_nets [list $clock_leaf $reset_branch $start_net $last_net]
set growing_pins [dict create]
set kept_wires {}
if {$step == "route"} {
  foreach net $growing_nets {
    dict set growing_pins [$net getName] [lmap iterm [$net getITerms] {pin_name $iterm}]
    set wire [$net getWire]
    if {$wire != "NULL"} {
      $wire detach
      lappend kept_wires [list $net $wire]
    }
  }
  source [file join [file dirname [info script]] grt_prepare.tcl]
  global_route -start_incremental
}

# Wire the spares
# Each spare input leaves its tie net for the net that the change gives it. Ties stay in
# place, also where they lose every load. The flop starts the run low and is set while
# the line engine's done is low, then cleared by a start pulse while done stays high:
#   next = OAI21(NOT cleared, start pulse, line done)
#   HOLD exit = cleared ? line done : 0
set mapping {}

# Move a pin to another net
# Spares, their tie nets and the clock nets are dont_touch, so each mark is lifted for the
# edit and put back after it.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marked [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old != "NULL"} {
    lappend marked $old [$old isDoNotTouch]
  }
  foreach {object mark} $marked {
    $object setDoNotTouch 0
  }
  if {$old != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach {object mark} $marked {
    $object setDoNotTouch $mark
  }
}

proc join_pin {cell pin net function} {
  global mapping
  set inst [spare $cell]
  move_pin [$inst findITerm $pin] $net
  lappend mapping [list $function [$inst getName] [[$inst getMaster] getName] $pin [$net getName]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# The flop's output takes the RTL register's name, so that the equivalence proofs pair
# the two.
set cleared [new_net u_mbist_sys.line_done_cleared]
set cleared_low [new_net ${prefix}_line_done_cleared_n]
set pulse [new_net ${prefix}_start_pulse]
set next [new_net ${prefix}_cleared_next]
set hold_exit [new_net ${prefix}_hold_exit]

join_pin dff0 CLK $clock_leaf "register clock, a system clock leaf"
join_pin dff0 RESET_B $reset_branch "register reset, a branch of the engine's reset"
join_pin dff0 D $next "register input"
join_pin dff0 Q $cleared "register output, line done cleared since the start"
join_pin xor A $start_net "start pulse"
join_pin xor B $last_net "start pulse"
join_pin xor X $pulse "start pulse"
join_pin inv0 A $cleared "register output inverted"
join_pin inv0 Y $cleared_low "register output inverted"
join_pin oai A1 $cleared_low "next state, set while line done is low, else cleared by a start pulse"
join_pin oai A2 $pulse "next state, set while line done is low, else cleared by a start pulse"
join_pin oai B1 $done_net "next state, set while line done is low, else cleared by a start pulse"
join_pin oai Y $next "next state, set while line done is low, else cleared by a start pulse"
join_pin mux S $cleared "HOLD exit, line done once cleared"
join_pin mux A1 $done_net "HOLD exit, line done once cleared"
join_pin mux X $hold_exit "HOLD exit, line done once cleared"
foreach iterm $hold_pins {
  move_pin $iterm $hold_exit
  lappend mapping [list "HOLD logic input, was line done" [[$iterm getInst] getName] \
    [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] [$hold_exit getName]]
}

say "mapping: function | cell | master | pin | net"
foreach entry $mapping {
  say "  [join $entry { | }]"
}
foreach net [list $done_net $start_net $last_net $clock_leaf $reset_branch $cleared $cleared_low $pulse $next $hold_exit] {
  set count [llength [loads $net]]
  say "net [$net getName]: $count loads"
  if {$count > 8} {
    error "ECO: net [$net getName] has $count loads, over the library's fan-out limit of eight"
  }
}

# Write the netlist for the checks before routing, or check that the route step edits
# the netlist that they passed
set netlist $::env(METAL_ECO_RESULTS_DIR)/metal_eco_$step.v
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_Filler* sg13g2_Corner bondpad_*} $netlist
if {$step == "netlist"} {
  close $report
  exit
}
set proved [open $::env(METAL_ECO_NETLIST)]
set routed [open $netlist]
if {[read $proved] != [read $routed]} {
  error "ECO: the netlist to route differs from the checked netlist $::env(METAL_ECO_NETLIST)"
}
close $proved
close $routed
say "netlist to route equals the checked netlist"

# Route the changed nets on Metal2 to Metal5
# The router goes on from the wires that the changed nets keep. The clock leaf goes
# first and gives way last, so that its wire stays as it is where it can.
global_connect
global_route -end_incremental
foreach net $growing_nets {
  set pins [lmap iterm [$net getITerms] {pin_name $iterm}]
  foreach pin [dict get $growing_pins [$net getName]] {
    if {[lsearch -exact $pins $pin] < 0} {
      error "ECO: net [$net getName] lost pin $pin, so its old wire cannot stay"
    }
  }
}
foreach entry $kept_wires {
  lassign $entry net wire
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
}
say "wires kept for the router to extend: [lmap entry $kept_wires {[lindex $entry 0] getName}]"
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -first_nets [list [$clock_leaf getName]] \
  -output_drc $::env(REPORTS_DIR)/metal_eco_route_drc.rpt -verbose 1

# Check the wiring for opens, dead ends and rings
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  error "ECO: $wiring_faults wiring faults after the route"
}
say "wiring: no open, dead end or ring"

# Check that no cell was added, removed, moved or resized
set end_places [cell_places]
set changed_cells {}
foreach name [lsort -unique [concat [dict keys $start_places] [dict keys $end_places]]] {
  if {![dict exists $start_places $name] || ![dict exists $end_places $name]
      || [dict get $start_places $name] != [dict get $end_places $name]} {
    lappend changed_cells $name
  }
}
if {[llength $changed_cells] > 0} {
  error "ECO: [llength $changed_cells] cells added, removed, moved or resized, first [lindex $changed_cells 0]"
}
say "cells: [dict size $end_places], none added, removed, moved or resized"

# Time the result and compare the chosen nets with the start
extract after
set clock_after [branch_figures $clock_leaf]
set reset_after [llength [loads $reset_branch]]
say "clock leaf [$clock_leaf getName]"
say [format "  before: %d sinks, arrival %.3f to %.3f ns, worst sink hold slack %.3f ns" {*}$clock_before]
say [format "  after:  %d sinks, arrival %.3f to %.3f ns, worst sink hold slack %.3f ns" {*}$clock_after]
say "reset branch [$reset_branch getName]"
say "  before: $reset_before loads, after: $reset_after loads"
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
say [format "worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]
foreach kind {max min} {
  report_checks -path_delay $kind -through [get_pins -of_objects [get_nets [list [$cleared getName] [$hold_exit getName]]]] \
    -format full_clock_expanded > $::env(REPORTS_DIR)/metal_eco_$kind.rpt
}

# Stop where timing is missed, since a metal-only change repairs nothing
if {$setup < 0 || $hold < 0} {
  error "ECO: the routed change misses timing (setup $setup ns, hold $hold ns)"
}

check_antennas -report_file $::env(REPORTS_DIR)/metal_eco_antennas.log
check_placement
close $report

# Hand the result to the final stage as its filled database
write_db $::env(METAL_ECO_RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(METAL_ECO_RESULTS_DIR)/6_1_fill.sdc
