#!/usr/bin/env python3
# BIST at the TAP, on the RTL or on a faulty copy

import argparse
import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from run_bench import faulty_copy, verdict  # noqa: E402
from run_scan_shift import DESIGNS, prepare_cells, simulate, stop  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Run BIST through the TAP on the RTL: a fault in u_es_ram1 with "
                                                 "an engine's fail bit late at the TAP's synchronizer, or a second "
                                                 "load while the line engine marches u_es_ram1.")
    parser.add_argument("--design", default="design.json", help="design description, such as design_j.json")
    parser.add_argument("--case", default="sys_skew", choices=["sys_skew", "line_skew", "line_restart"])
    parser.add_argument("--delay-ns", type=float, default=35.0,
                        help="sys_skew: lag of the fail bit behind the engine, below one tck period of 40 ns")
    parser.add_argument("--restart-us", type=float, default=100.0,
                        help="line_restart: time of the second load after the first")
    parser.add_argument("--fault", help="patch applied to a copy of rtl/, which then replaces it")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    if design["top"] not in DESIGNS:
        stop(f"unknown top {design['top']} in {args.design}")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    rtl = faulty_copy(work, args.fault, False) if args.fault else ROOT / "rtl"
    files = [rtl / Path(name).relative_to("rtl") if Path(name).parts[0] == "rtl" else ROOT / name
             for name in design["files"]]
    files += [ROOT / "tests/bist_done/bist_done_tb.sv"] + prepare_cells(args.pdk_root, work)

    # Name the run by its case and setting
    setting = {"sys_skew": f"delay {args.delay_ns:g} ns", "line_skew": "line fail bit past one tck edge",
               "line_restart": f"second load at {args.restart_us:g} us"}[args.case]
    print(f"bist tap: {args.design}, top {design['top']}, case {args.case}, {setting}"
          + (f", RTL from {rtl}" if args.fault else ""))
    plusargs = [f"case={args.case}", f"delay_ns={args.delay_ns:g}", f"restart_us={args.restart_us:g}"]
    status = simulate(work, files, "bist_done_tb", work / "simulation.log", plusargs=plusargs,
                      defines=DESIGNS[design["top"]])
    passed, reason = verdict(work / "simulation.log")
    if status != 0:
        passed, reason = False, f"simulator exit code {status}, {reason}"
    print(f"bist tap: {design['top']}, case {args.case}, {setting} {'PASS' if passed else 'FAIL'}, {reason}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
