#!/usr/bin/env python3
# Testbench runs of either part, on the RTL or on a faulty copy

import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from run_bench import bench_files, faulty_copy, verdict  # noqa: E402
from run_scan_shift import prepare_cells, simulate  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Run testbench runs of a design description in the simulator.")
    parser.add_argument("--design", default="design.json", help="design description, such as design_j.json")
    parser.add_argument("--run", action="append",
                        help="plusargs of one run, separated by commas or spaces (default: every run of the design)")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--fault", help="patch applied to a copy of rtl/, which then replaces it")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    rtl = faulty_copy(work, args.fault, False) if args.fault else None
    files = bench_files(design, rtl) + prepare_cells(args.pdk_root, work)
    include_dirs = [ROOT / name for name in bench["inc"]]
    defines = bench.get("defines", [])
    print(f"bench: {args.design}, top {design['top']}, defines {' '.join(defines) or 'none'}")
    if rtl:
        print(f"bench: RTL from {rtl}")

    # Run each one as sign-off names it
    runs = args.run or bench["plusargs"]
    failed = 0
    for run in runs:
        name = re.sub(r"\W+", "_", run).strip("_")
        plusargs = [word.lstrip("+") for word in run.replace(",", " ").split()] + [f"period_ns={period:g}"]
        print(f"bench: run {run}")
        status = simulate(work, files, bench["top"], work / f"{name}.log", include_dirs=include_dirs,
                          plusargs=plusargs, defines=defines)
        passed, reason = verdict(work / f"{name}.log")
        if status != 0:
            passed, reason = False, f"simulator exit code {status}, {reason}"
        print(f"bench: run {run} {'PASS' if passed else 'FAIL'}, {reason}")
        failed += not passed
    print(f"bench: {len(runs) - failed} of {len(runs)} runs passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
