#!/usr/bin/env bash
# Netlist against netlist equivalence
# Arguments: golden netlist, candidate netlist, work folder
set -euo pipefail

golden=$1
candidate=$2
work=$3

# Lay the inputs one folder below the real work folder, each with scan held off
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in"/* "$work/report.json" "$work/eqcheck.log"
python3 "$(dirname "$0")/scan_off.py" "$golden" "$work/in/golden.v"
python3 "$(dirname "$0")/scan_off.py" "$candidate" "$work/in/candidate.v"

# Compare with every clock, from the reset, as the RTL comparison does
# With several clocks the pulse rule is off, so glitches and crossings go unchecked here.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$(echo $LIBERTY | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
mode: replace
golden_x: dont_care
clock: [line_clk, sys_clk, ring_clk, tck]
reset: {rst_n: 0}
reset_cycles: 4
control_rule: off
threads: $THREADS
budget_wall_s: $BUDGET
report_json: report.json
log_file: eqcheck.log
JOB
cd "$work"
echo "equivalence: $candidate against $golden"
$EQCHECK --config job.yaml
