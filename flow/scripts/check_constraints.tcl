# Constraint check on the placed design

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the constraints and catch what matches nothing
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set messages [sta::redirect_string_end]
set unmatched {}
foreach line [split $messages "\n"] {
  if {[regexp {not found|does nothing|there is no clock|no -clock} $line]} {
    lappend unmatched $line
  }
}
foreach line $unmatched {
  puts "Unmatched constraint: $line"
}

# List the endpoints that no constraint times
# A port that carries a forwarded clock is a clock, not a data endpoint.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set messages [sta::redirect_string_end]
set unconstrained {}
set listing 0
foreach line [split $messages "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
    set port [get_ports -quiet $endpoint]
    if {$port != "" && [get_property $port clocks] != ""} {
      continue
    }
    lappend unconstrained $endpoint
  }
}
foreach endpoint $unconstrained {
  puts "Unconstrained endpoint: $endpoint"
}

set report [open $::env(REPORTS_DIR)/constraint_check.rpt w]
puts $report "unmatched [llength $unmatched]"
puts $report "unconstrained [llength $unconstrained]"
close $report
if {[llength $unmatched] > 0 || [llength $unconstrained] > 0} {
  utl::error FLW 701 "[llength $unmatched] constraints match nothing, [llength $unconstrained] endpoints are unconstrained."
}
puts "Constraint check: every constraint matches, every endpoint is constrained."
