# Spare cell report and list

read_db $::env(SPARE_DATABASE)
source [file join [file dirname [info script]] spare_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {$::env(SPARE_DISTANCE_LIMIT) * $dbu}]
set leave_out [expr {[info exists ::env(SPARE_LEAVE_OUT)] ? $::env(SPARE_LEAVE_OUT) : ""}]
set faults 0
proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {value} {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

# Gather the clusters by name
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_(\S+)$} [$inst getName] -> cluster suffix]} {
    if {[lsearch -exact $leave_out $cluster] >= 0} {
      continue
    }
    dict lappend clusters $cluster $inst
  }
}
if {$leave_out != ""} {
  puts "Spare report: clusters [join $leave_out {, }] left out."
}
if {[dict size $clusters] == 0} {
  fault "no spare cells in the database"
}
puts "Spare report: [dict size $clusters] clusters, [llength [concat {*}[dict values $clusters]]] cells."

# Check each cluster's mix, its ties and its open outputs
set expected [dict create]
set input_count 0
foreach entry $::spare_mix {
  lassign $entry suffix master pins
  dict set expected $suffix $master
  incr input_count [llength $pins]
}
set tie_count [expr {($input_count + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
for {set tie 0} {$tie < $tie_count} {incr tie} {
  dict set expected tie$tie $::spare_tie_master
}
set spare_flops {}
dict for {cluster insts} $clusters {
  set found [dict create]
  foreach inst $insts {
    regexp {^spare_[0-9]+_(\S+)$} [$inst getName] -> suffix
    set master [[$inst getMaster] getName]
    dict set found $suffix $master
    if {![dict exists $expected $suffix] || [dict get $expected $suffix] != $master} {
      fault "[$inst getName] is a $master that the cluster's mix does not hold"
    }
    if {![$inst isDoNotTouch]} {
      fault "[$inst getName] is not marked dont_touch"
    }
    if {[[$inst getMaster] isSequential]} {
      lappend spare_flops $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] != "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$master == $::spare_tie_master} {
          if {$net == "NULL"} {
            fault "[$inst getName] ties nothing"
          } elseif {[llength [$net getITerms]] - 1 > $::spare_tie_fanout} {
            fault "[$inst getName] drives [expr {[llength [$net getITerms]] - 1}] inputs"
          }
        } elseif {$net != "NULL"} {
          fault "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        }
        continue
      }
      # Every input must hang on a tie cell of its own cluster
      set driver ""
      if {$net != "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[$other getInst] getName]
          }
        }
      }
      if {![string match spare_${cluster}_tie* $driver]} {
        fault "[$inst getName]/[[$iterm getMTerm] getName] is not tied in its cluster"
      } elseif {[$net getSigType] == "CLOCK"} {
        fault "[$inst getName]/[[$iterm getMTerm] getName] is on a clock net"
      }
    }
  }
  dict for {suffix master} $expected {
    if {![dict exists $found $suffix]} {
      fault "cluster $cluster has no $suffix ($master)"
    }
  }
}

# Keep clusters out of the halos and of every channel but the packet buffers'
set keepouts [spare_keepouts $block]
set buffer_channel [spare_buffer_channel $keepouts]
set places [dict create]
set in_channel 0
dict for {cluster insts} $clusters {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    foreach corner [list "[$box xMin] [$box yMin]" "[$box xMax] [$box yMax]" "[$box xMin] [$box yMax]" "[$box xMax] [$box yMin]"] {
      set keepout [spare_blocked {*}$corner $keepouts $buffer_channel]
      if {$keepout != {}} {
        fault "[$inst getName] lies in the [lindex $keepout 0] of [lindex $keepout 1]"
        break
      }
    }
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  dict set places $cluster [list $x $y]
  if {[spare_inside $x $y $buffer_channel]} {
    set in_channel 1
  }
}
if {!$in_channel} {
  fault "no cluster lies in the channel between the packet buffer pairs"
}

# Find a cluster among the registers of each unit, within 60 um of one of them
set registers [spare_registers $block]
set regions [spare_unit_regions $block $registers]
set unit_reach [expr {60 * $dbu}]
set served [dict create]
foreach register $registers {
  lassign $register name unit x y
  if {$unit == "" || [dict exists $served $unit]} {
    continue
  }
  dict for {cluster place} $places {
    if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= $unit_reach} {
      dict set served $unit $cluster
      break
    }
  }
}
foreach unit [lsort [dict keys $regions]] {
  if {![dict exists $served $unit]} {
    fault "unit $unit has no cluster within 60 um of its registers"
  }
}
puts "Spare report: [dict size $served] of [dict size $regions] units with registers have a cluster among them."

# Measure each register's distance to its nearest spare flop
set flop_places [lmap inst $spare_flops {list [$inst getName] {*}[centre $inst]}]
set worst {"" "" -1}
set over 0
foreach register $registers {
  lassign $register name unit x y
  set best {"" 1e18}
  foreach flop $flop_places {
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$distance < [lindex $best 1]} {
      set best [list [lindex $flop 0] $distance]
    }
  }
  if {[lindex $best 1] > $limit} {
    incr over
  }
  if {[lindex $best 1] > [lindex $worst 2]} {
    set worst [list $name [lindex $best 0] [lindex $best 1]]
  }
}
lassign $worst worst_register worst_flop worst_distance
puts "Spare report: worst register to spare flop distance [um $worst_distance] um, from $worst_register to $worst_flop."
if {$over > 0} {
  fault "$over registers lie over [um $limit] um from a spare flop, the farthest [um $worst_distance] um ($worst_register)"
}

# Write the list, one row a cell, clusters from south to north as numbered
if {[info exists ::env(SPARE_LIST)]} {
  set nearest_unit [dict create]
  dict for {cluster place} $places {
    set best {"" 1e18}
    foreach register $registers {
      lassign $register name unit x y
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$unit != "" && $distance < [lindex $best 1]} {
        set best [list $unit $distance]
      }
    }
    dict set nearest_unit $cluster [lindex $best 0]
  }
  file mkdir [file dirname $::env(SPARE_LIST)]
  set stream [open $::env(SPARE_LIST) w]
  puts $stream "# Generated by flow/scripts/spare_report.tcl from 6_final.odb of run $::env(LAYOUT_RUN); do not edit"
  puts $stream "cluster,cluster_x_um,cluster_y_um,nearest_unit,cell,master,x_um,y_um,orientation"
  foreach cluster [lsort [dict keys $clusters]] {
    lassign [dict get $places $cluster] x y
    set where [expr {[spare_inside $x $y $buffer_channel] ? "packet buffer channel" : [dict get $nearest_unit $cluster]}]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $clusters $cluster]] {
      lassign [$inst getLocation] cell_x cell_y
      puts $stream [join [list $cluster [um $x] [um $y] $where [$inst getName] [[$inst getMaster] getName] \
        [um $cell_x] [um $cell_y] [$inst getOrient]] ","]
    }
  }
  close $stream
  puts "Spare report: list written to $::env(SPARE_LIST)."
}

if {$faults > 0} {
  error "Spare report: $faults faults"
}
puts "Spare report: every check passed."
