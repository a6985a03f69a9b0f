#!/usr/bin/env python3
# Scan shift simulation of the netlist

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

STDCELL = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
IO = "ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v"
SRAM = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_MODELS = [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


# Top cells that the testbenches know, with the defines that select each
DESIGNS = {"rapla_frm": [], "rapla_frm_j": ["RAPLA_FRM_J"]}


def stop(message):
    """End a run that could not be set up, apart from a failed check."""
    print(message, file=sys.stderr)
    sys.exit(2)


def check_design(text, design):
    """Stop unless the netlist holds the top cell that the run was asked for."""
    if design not in DESIGNS:
        stop(f"unknown design {design}, not one of {' '.join(DESIGNS)}")
    if not re.search(r"^module " + design + r"\b", text, flags=re.M):
        stop(f"no module {design} in the netlist")
    return DESIGNS[design]


def prepare_cells(pdk_root, work):
    """Return the model files, with a run-time copy of the standard cells."""
    # Give every flop a Q delay of 0.1 ns
    # With zero delays a flop can change before a flop behind a clock gate or a
    # clock tree has sampled it, and a shift register then loses bits.
    source = Path(pdk_root) / STDCELL / "sg13g2_stdcell.v"
    text = source.read_text()
    text, count = re.subn(r"^(\s*)(ihp_dff_\w+)\s*\(", r"\1\2 #0.1 (", text, flags=re.M)
    if count == 0:
        stop(f"no flop primitive found in {source}")
    cells = Path(work) / "sg13g2_stdcell_q_delay.v"
    cells.write_text(text)
    files = [cells, Path(pdk_root) / STDCELL / "sg13g2_udp.v", Path(pdk_root) / IO]
    files += [Path(pdk_root) / SRAM / name for name in SRAM_MODELS]
    return files


def simulate(work, files, top, log, include_dirs=(), plusargs=(), defines=()):
    """Run the simulator on a file list and return its exit code."""
    file_list = Path(work) / "files.f"
    lines = [f"+incdir+{directory}" for directory in include_dirs]
    lines += [str(name) for name in files]
    file_list.write_text("\n".join(lines) + "\n")
    command = shlex.split(os.environ.get("SIMULATE", str(ROOT / "tools" / "simulate.sh")))
    command += ["--files", str(file_list), "--top", top, "--log", str(log), "--define", "FUNCTIONAL"]
    for define in defines:
        command += ["--define", define]
    for plusarg in plusargs:
        command += ["--plusarg", plusarg]
    start = time.monotonic()
    status = subprocess.call(command)
    print(f"simulation took {time.monotonic() - start:.1f} s")
    return status


def escaped(name):
    return "\\" + name + " "


def instance_span(text, name):
    """Find the text of one cell instance in the netlist."""
    start = text.find(" " + escaped(name) + " (")
    if start < 0 and re.fullmatch(r"[A-Za-z_]\w*", name):
        start = text.find(" " + name + " (")
    if start < 0:
        stop(f"instance {name} not in the netlist")
    end = text.find(");", start)
    return start, end + 2


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        stop(f"instance {name} has no pin {pin}")
    return match.group(1)


def connect_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        stop(f"instance {name} has no pin {pin}")
    return text[:start] + block + text[end:]


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                           "flops": int(words[4]), "lockups": int(words[5]), "cells": []})
        elif words[0] == "flop":
            chains[-1]["cells"].append(("flop", words[1], words[2], words[3]))
        elif words[0] == "lockup":
            chains[-1]["cells"].append(("lockup", words[1], words[2], "low"))
    for chain in chains:
        flops = sum(1 for cell in chain["cells"] if cell[0] == "flop")
        lockups = len(chain["cells"]) - flops
        if (flops, lockups) != (chain["flops"], chain["lockups"]):
            stop(f"chain {chain['index']} lists {flops} flops and {lockups} lockups, "
                 f"its header {chain['flops']} and {chain['lockups']}")
    return chains


def chain_timing(chain):
    """Return each flop's delay in shift cycles and the delay to the scan-out pin.

    Times count in clock periods, with rising edges on whole numbers and the
    scan input set half a period before the first edge. A rising-edge flop
    takes the data at the next rising edge, a falling-edge flop at the next
    falling edge, and a lockup latch, open while its clock is low, passes it
    at the next falling edge or at once. The pin is read just before a rising
    edge, so a lockup between rising-edge flops adds no cycle.
    """
    arrival = 0.5
    offsets = []
    for kind, name, clock, edge in chain["cells"]:
        if kind == "flop" and edge == "rise":
            arrival = math.floor(arrival) + 1
        elif kind == "flop":
            arrival = math.floor(arrival + 0.5) + 0.5
        elif arrival - math.floor(arrival) < 0.5:
            arrival = math.floor(arrival) + 0.5
        if kind == "flop":
            offsets.append((name, math.floor(arrival)))
    return offsets, math.floor(arrival)


def write_chain_include(chains, path):
    lines = ["// Scan chains of the netlist under test", ""]
    lines.append(f"localparam int CHAINS = {len(chains)};")
    timing = [chain_timing(chain) for chain in chains]
    lines.append(f"localparam int LONGEST = {max(cycles for _, cycles in timing)};")
    lines.append("localparam int FLOPS [CHAINS] = '{" + ", ".join(str(c["flops"]) for c in chains) + "};")
    lines.append("localparam int LOCKUPS [CHAINS] = '{" + ", ".join(str(c["lockups"]) for c in chains) + "};")
    lines.append("localparam int SHIFT_CYCLES [CHAINS] = '{" + ", ".join(str(t[1]) for t in timing) + "};")
    lines += ["", "task automatic check_order(input int shifts);"]
    for chain, (offsets, _) in zip(chains, timing):
        for name, offset in offsets:
            lines.append(f'  check_flop({chain["index"]}, {offset}, "{name}", dut.{escaped(name)}.Q, shifts);')
    lines += ["endtask", ""]
    Path(path).write_text("\n".join(lines))


def cut_chain(text, chains, chain_index):
    """Leave one flop in the middle of a chain without its scan input."""
    flops = [cell for cell in chains[chain_index]["cells"] if cell[0] == "flop"]
    name = flops[len(flops) // 2][1]
    print(f"fault: chain {chain_index} cut at the scan input of {name}")
    return connect_pin(text, name, "SCD", "1'b0")


def swap_flops(text, chains, chain_index):
    """Exchange the places of two neighbouring flops in a chain."""
    cells = chains[chain_index]["cells"]
    middle = len(cells) // 2
    for position in range(middle, len(cells) - 2):
        if all(cell[0] == "flop" for cell in cells[position - 1:position + 3]):
            break
    else:
        stop(f"chain {chain_index} has no four flops in a row")
    _, first, _, _ = cells[position]
    _, second, _, _ = cells[position + 1]
    _, after, _, _ = cells[position + 2]
    before_net = pin_net(text, first, "SCD")
    first_net = pin_net(text, first, "Q")
    second_net = pin_net(text, second, "Q")
    print(f"fault: chain {chain_index} has {second} ahead of {first}")
    text = connect_pin(text, second, "SCD", before_net)
    text = connect_pin(text, first, "SCD", second_net)
    return connect_pin(text, after, "SCD", first_net)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain description written with the netlist")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--fault", choices=["none", "cut", "swap"], default="none",
                        help="edit the netlist so that the check must fail")
    parser.add_argument("--fault-chain", type=int, default=7)
    parser.add_argument("--design", default="rapla_frm", choices=sorted(DESIGNS), help="top cell of the netlist")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    print(f"scan: {len(chains)} chains, {sum(c['flops'] for c in chains)} flops, "
          f"{sum(c['lockups'] for c in chains)} lockups in {args.chains}")
    for chain in chains:
        expected = (f"line_data[{chain['index']}]", f"pkt_data[{chain['index']}]")
        if (chain["scan_in"], chain["scan_out"]) != expected:
            stop(f"chain {chain['index']} runs from {chain['scan_in']} to {chain['scan_out']}, "
                 f"not from {expected[0]} to {expected[1]}")

    # Edit a copy of the netlist for a failing case
    netlist = Path(args.netlist).resolve()
    text = netlist.read_text()
    defines = check_design(text, args.design)
    if args.fault != "none":
        edit = cut_chain if args.fault == "cut" else swap_flops
        text = edit(text, chains, args.fault_chain)
        netlist = work / f"netlist_{args.fault}.v"
        netlist.write_text(text)

    write_chain_include(chains, work / "scan_chains.svh")
    files = [ROOT / "tests/scan/scan_shift_tb.sv", netlist] + prepare_cells(args.pdk_root, work)
    print(f"scan: design {args.design}, netlist {netlist}")
    status = simulate(work, files, "scan_shift_tb", work / "simulation.log",
                      include_dirs=[work, ROOT / "tests/scan"], defines=defines)
    print("scan shift:", "PASS" if status == 0 else "FAIL")
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
