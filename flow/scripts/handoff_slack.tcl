# Worst slack of each path group

proc worst_slack_of {group delay corner} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner \
    -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# List each group that holds a path, with its setup and hold slack in ns
proc group_slack_lines {corner} {
  set lines {}
  foreach group [sta::path_group_names] {
    if {$group == "unconstrained"} {
      continue
    }
    set setup [worst_slack_of $group max $corner]
    set hold [worst_slack_of $group min $corner]
    if {$setup == "" && $hold == ""} {
      continue
    }
    set figures {}
    foreach slack [list $setup $hold] {
      if {$slack == ""} {
        lappend figures "-"
      } else {
        lappend figures [format %.3f $slack]
      }
    }
    lappend lines [format "%-6s %-13s %9s %9s" $corner [string map {" " _} $group] {*}$figures]
  }
  return $lines
}
