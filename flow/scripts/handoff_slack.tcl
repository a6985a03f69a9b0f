# Worst slack of each path group

# Give the worst path of a group as its slack in ns, startpoint and endpoint
proc worst_path_of {group delay corner} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner \
    -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# Find the worst setup and hold path of each group that holds a path
proc group_worst_paths {corner} {
  set groups {}
  foreach group [sta::path_group_names] {
    if {$group == "unconstrained"} {
      continue
    }
    set setup [worst_path_of $group max $corner]
    set hold [worst_path_of $group min $corner]
    if {$setup == "" && $hold == ""} {
      continue
    }
    lappend groups [list [string map {" " _} $group] $setup $hold]
  }
  return $groups
}

# List each group with its setup and hold slack in ns
proc group_slack_lines {corner groups} {
  set lines {}
  foreach entry $groups {
    lassign $entry group setup hold
    set figures {}
    foreach path [list $setup $hold] {
      if {$path == ""} {
        lappend figures "-"
      } else {
        lappend figures [format %.3f [lindex $path 0]]
      }
    }
    lappend lines [format "%-6s %-13s %9s %9s" $corner $group {*}$figures]
  }
  return $lines
}

# List each setup or hold check that a group fails, with its worst path
proc failing_checks {groups} {
  set failing {}
  foreach entry $groups {
    lassign $entry group setup hold
    foreach check {setup hold} path [list $setup $hold] {
      if {$path != "" && [lindex $path 0] < 0} {
        lassign $path slack from to
        lappend failing [format "%s %s %.3f ns from %s to %s" $group $check $slack $from $to]
      }
    }
  }
  return $failing
}
