#!/usr/bin/env bash
# Netlist against RTL equivalence
set -euo pipefail

netlist=$1
work=$2
stages=$3
shift 3

# Lay the inputs one folder below the real work folder
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in"/*
echo "equivalence: reference from the RTL"
$GATESYN ref --top "$DESIGN" --threads "$THREADS" $(printf -- '--lib %s ' $LIBERTY) -o "$work/in/reference.v" "$@"
python3 "$(dirname "$0")/scan_off.py" "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

# Compare with every clock and scan held off
# With several clocks the pulse rule is off, so glitches and crossings go unchecked here.
# The RTL reads past the end of some arrays, which the reference leaves as x, so an x
# of the reference may take any value.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$(echo $LIBERTY | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [line_clk, sys_clk, ring_clk, tck]
reset: {rst_n: 0}
reset_cycles: 4
control_rule: off
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $BUDGET
report_json: report.json
log_file: eqcheck.log
JOB
cd "$work"
echo "equivalence: $netlist"
$EQCHECK --config job.yaml
