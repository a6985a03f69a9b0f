#!/usr/bin/env bash
# Netlist simulation run
set -euo pipefail

files=""
top=""
log=""
options=()
while [ $# -gt 0 ]; do
  case "$1" in
    --files) files=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --log) log=$2; shift 2 ;;
    --define) options+=("+define+$2"); shift 2 ;;
    --plusarg) options+=("+$2"); shift 2 ;;
    *) echo "simulate.sh: unknown option $1" >&2; exit 2 ;;
  esac
done

# Leave out the cells' specify blocks, which hold only zero delays and checks
# Files without a time scale, such as the netlist, take that of the cell models.
SIMULATOR=${SIMULATOR:-poppy}
echo "simulate: $SIMULATOR sim, top $top, $(grep -c . "$files") files"
set +e
"$SIMULATOR" sim -f "$files" --top "$top" -nospecify --timescale 1ns/10ps \
  --threads "${SIM_THREADS:-3}" "${options[@]}" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
set -e
exit "$status"
