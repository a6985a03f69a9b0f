#!/usr/bin/env python3
# BIST done against the last fail bit, on the RTL

import argparse
import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from run_bench import verdict  # noqa: E402
from run_scan_shift import DESIGNS, prepare_cells, simulate, stop  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Run BIST on the RTL with a fault in port B of u_es_ram1 and the "
                                                 "system engine's fail bit 1 late at the TAP's synchronizer.")
    parser.add_argument("--design", default="design.json", help="design description, such as design_j.json")
    parser.add_argument("--delay-ns", type=float, default=35.0,
                        help="lag of the fail bit behind the engine, below one tck period of 40 ns")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    if design["top"] not in DESIGNS:
        stop(f"unknown top {design['top']} in {args.design}")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    files = [ROOT / name for name in design["files"]]
    files += [ROOT / "tests/bist_done/bist_done_tb.sv"] + prepare_cells(args.pdk_root, work)

    print(f"bist done: {args.design}, top {design['top']}, fail bit delayed {args.delay_ns:g} ns")
    status = simulate(work, files, "bist_done_tb", work / "simulation.log", plusargs=[f"delay_ns={args.delay_ns:g}"],
                      defines=DESIGNS[design["top"]])
    passed, reason = verdict(work / "simulation.log")
    if status != 0:
        passed, reason = False, f"simulator exit code {status}, {reason}"
    print(f"bist done: {design['top']}, delay {args.delay_ns:g} ns {'PASS' if passed else 'FAIL'}, {reason}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
