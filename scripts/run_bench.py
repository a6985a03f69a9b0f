#!/usr/bin/env python3
# Testbench runs in the simulator

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from run_scan_shift import ROOT, stop, prepare_cells, simulate  # noqa: E402


def bench_files(design, rtl_dir):
    """Return the RTL and testbench files of design.json, with the RTL taken from rtl_dir."""
    files = []
    for name in design["files"]:
        path = Path(name)
        if rtl_dir is not None and path.parts[0] == "rtl":
            path = Path(rtl_dir) / Path(*path.parts[1:])
        else:
            path = ROOT / path
        if not path.is_file():
            stop(f"missing source {path}")
        files.append(path)
    files += [ROOT / name for name in design["bench"]["files"]]
    return files


def split_patch(text):
    """Split a unified diff into its files, as (path without the first folder, text) pairs."""
    lines = text.splitlines(keepends=True)
    files = []
    header = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if not (line.startswith("--- ") and index + 1 < len(lines) and lines[index + 1].startswith("+++ ")):
            header = [line] if line.startswith("diff ") else header + [line]
            index += 1
            continue
        names = [entry[4:].split("\t")[0].strip() for entry in lines[index:index + 2]]
        name = names[1] if names[1] != "/dev/null" else names[0]
        body = header + lines[index:index + 2]
        header = []
        index += 2

        # Count each hunk's lines, since a removed line may itself begin with "-- "
        while index < len(lines) and lines[index].startswith("@@ "):
            match = re.match(r"@@ -\d+(?:,(\d+))? \+\d+(?:,(\d+))? @@", lines[index])
            if not match:
                stop(f"unreadable hunk header in the patch: {lines[index].strip()}")
            old = int(match.group(1)) if match.group(1) is not None else 1
            new = int(match.group(2)) if match.group(2) is not None else 1
            body.append(lines[index])
            index += 1
            while index < len(lines) and (old > 0 or new > 0 or lines[index].startswith("\\")):
                line = lines[index]
                body.append(line)
                index += 1
                if line.startswith("\\"):
                    continue
                if line.startswith("-"):
                    old -= 1
                elif line.startswith("+"):
                    new -= 1
                else:
                    old -= 1
                    new -= 1
        files.append((Path(*Path(name).parts[1:]), "".join(body)))
    return files


def faulty_copy(work, patch, reverse, source=None):
    """Copy rtl/, or the folder that replaces it, into the work folder and apply the rtl/ part of a patch to the
    copy, or take it back out."""
    patch = (ROOT / patch) if not Path(patch).is_absolute() else Path(patch)
    if not patch.is_file():
        stop(f"no patch {patch}")

    # Keep the files under rtl/ and leave out the rest, such as the testbench
    kept = []
    for name, section in split_patch(patch.read_text()):
        if name.parts[:1] == ("rtl",):
            kept.append(section)
        else:
            print(f"bench: {name} of {patch.name} left out, outside rtl/")
    if not kept:
        stop(f"patch {patch} changes nothing in rtl/")
    rtl_patch = work / "fault_rtl.patch"
    rtl_patch.write_text("".join(kept))

    copy = work / "faulty"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(Path(source) if source else ROOT / "rtl", copy / "rtl")
    command = ["patch", "-p1", "-d", str(copy), "-i", str(rtl_patch)] + (["-R"] if reverse else [])
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        stop(f"patch {patch} did not apply: {result.stderr.strip()}")
    return copy / "rtl"


def verdict(log):
    """Judge a run by its log as sign-off judges the bench."""
    lines = [line.strip() for line in Path(log).read_text(errors="replace").splitlines()]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if failures:
        return False, f"{len(failures)} BENCH FAIL lines, first: {failures[0]}"
    if not verdicts or verdicts[-1] != "BENCH PASS":
        return False, "no BENCH PASS line"
    return True, "BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description="Run testbench runs of design.json in the simulator.")
    parser.add_argument("--run", action="append",
                        help="plusargs of one run, separated by commas or spaces, such as "
                             "'test=slowsys,sys_period_ps=13200' (default: every run of design.json)")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--rtl", help="folder that replaces rtl/, such as a scratch copy of an older release")
    parser.add_argument("--fault", help="patch applied to a copy of rtl/ (or of --rtl), which then replaces it; the "
                                         "patch's changes to files outside rtl/, such as the testbench, are left out")
    parser.add_argument("--reverse", action="store_true", help="take the patch of --fault back out instead")
    parser.add_argument("--period-ns", type=float, help="sys_clk period, default the first clock of design.json")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    period = args.period_ns if args.period_ns else design["clocks"][0]["period_ns"]
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    rtl = faulty_copy(work, args.fault, args.reverse, args.rtl) if args.fault else args.rtl
    files = bench_files(design, rtl) + prepare_cells(args.pdk_root, work)
    include_dirs = [ROOT / name for name in design["bench"]["inc"]]
    if rtl:
        print(f"bench: RTL from {Path(rtl).resolve()}")

    runs = args.run or design["bench"]["plusargs"]
    failed = 0
    for run in runs:
        name = re.sub(r"\W+", "_", run).strip("_")
        plusargs = [word.lstrip("+") for word in run.replace(",", " ").split()] + [f"period_ns={period:g}"]
        print(f"bench: run {run}")
        status = simulate(work, files, design["bench"]["top"], work / f"{name}.log", include_dirs=include_dirs,
                          plusargs=plusargs)
        passed, reason = verdict(work / f"{name}.log")
        if status != 0:
            passed, reason = False, f"simulator exit code {status}, {reason}"
        print(f"bench: run {run} {'PASS' if passed else 'FAIL'}, {reason}")
        failed += not passed
    print(f"bench: {len(runs) - failed} of {len(runs)} runs passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
