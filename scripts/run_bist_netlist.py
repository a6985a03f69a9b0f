#!/usr/bin/env python3
# Memory BIST simulation of the netlist

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from run_scan_shift import (ROOT, DESIGNS, stop, check_design, connect_pin, escaped, instance_span,  # noqa: E402
                            prepare_cells, simulate)
from run_four_state import register_instance  # noqa: E402

# Macros that get a stuck cell in each failing case, with the model that has it
# Rapla-FRM-J splits its five macros over two cases, so that each result bit is seen
# set alone of its neighbours.
STORE = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "sram_fault_2p_256x32")
FAULTY = {
    "rapla_frm": {
        "stuck_cells": {
            "u_es_ram1.u_sram": STORE,
            "u_pb_ram2.u_sram": ("RM_IHPSG13_1P_1024x32_c2_bm_bist", "sram_fault_1p_1024x32"),
        },
    },
    "rapla_frm_j": {
        "stuck_cells": {
            "u_es_ram1.u_sram": STORE,
            "u_pb_ram0.u_sram": ("RM_IHPSG13_1P_2048x64_c2_bm_bist", "sram_fault_1p_2048x64"),
            "u_df_ram.u_sram": ("RM_IHPSG13_2P_512x32_c2_bm_bist", "sram_fault_2p_512x32"),
        },
        "other_stuck_cells": {
            "u_es_ram0.u_sram": STORE,
            "u_pb_ram1.u_sram": ("RM_IHPSG13_1P_2048x64_c2_bm_bist", "sram_fault_1p_2048x64"),
        },
    },
}


def inject_faults(text, faulty):
    """Put the stuck-cell models in place of the kit's for a few macros."""
    for name, (kit_model, fault_model) in faulty.items():
        start, _ = instance_span(text, name)
        model_start = start - len(kit_model)
        if text[model_start:start] != kit_model:
            stop(f"{name} is not a {kit_model}")
        text = text[:model_start] + fault_model + text[start:]
        print(f"fault: {name} has a stuck cell ({fault_model})")
    return text


# Drain flop of the line engine that the short-drain case holds at 0
DRAIN_MSB = "u_mbist_line.u_march.drain[1]"


def shorten_drain(text):
    """Let the line engine signal done two cycles early, before its last read is compared."""
    flop = register_instance(text, DRAIN_MSB)
    print(f"fault: {flop} held at 0, so the line engine drains in one cycle instead of three")
    return connect_pin(text, flop, "D", "1'b0")


# Register whose rise closes the packet bus, and the bus output registers
BIST_EN = "u_mbist_sys.bist_en"
BUS_REGISTERS = "u_pkt_core.u_pl3_out."
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
STATE_CELLS = re.compile(r"sg13g2_(s?dfr|dll|slgcp|IOPad)|RM_IHPSG13")
BUFFER_CELLS = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER_CELLS = re.compile(r"sg13g2_inv_")


def read_cells(text):
    """Return each instance's cell and the nets on its pins."""
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        cells[match.group(2).lstrip("\\")] = (match.group(1), {pin: net.strip() for pin, net in pins.items()})
    return cells


def open_bus(text):
    """Cut bist_en out of the close logic of the bus registers, as release 1.0 had it."""
    cells = read_cells(text)
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name

    # Collect the logic between the other registers and the D pins of the bus registers
    cone = set()
    todo = [pins["D"] for name, (cell, pins) in cells.items()
            if name.startswith(BUS_REGISTERS) and STATE_CELLS.match(cell) and "D" in pins]
    while todo:
        name = driver.get(todo.pop())
        if name is None or name in cone or STATE_CELLS.match(cells[name][0]):
            continue
        cone.add(name)
        todo += [net for pin, net in cells[name][1].items() if pin not in OUTPUT_PINS]

    # Follow bist_en through buffers and inverters, and tie each gate input on it inactive
    bist_flop = register_instance(text, BIST_EN)
    level = {cells[bist_flop][1]["Q"]: 0}
    todo = list(level)
    while todo:
        net = todo.pop()
        for name in cone:
            cell, pins = cells[name]
            output = pins.get("X", pins.get("Y"))
            if net in pins.values() and output not in level:
                if BUFFER_CELLS.match(cell):
                    level[output] = level[net]
                    todo.append(output)
                elif INVERTER_CELLS.match(cell):
                    level[output] = 1 - level[net]
                    todo.append(output)
    tied = []
    for name in sorted(cone):
        cell, pins = cells[name]
        if BUFFER_CELLS.match(cell) or INVERTER_CELLS.match(cell):
            continue
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net in level:
                text = connect_pin(text, name, pin, f"1'b{level[net]}")
                tied.append(f"{name}/{pin}")
    if not tied:
        stop(f"{BIST_EN} reaches no register {BUS_REGISTERS}*")
    print(f"fault: bist_en cut from the bus registers' close logic at {' '.join(tied)}")
    return text


# Flops whose outputs time the engines, by testbench macro
PROBES = {
    "BIST_START": "u_jtag_tap.bist_start",
    "BIST_EN": BIST_EN,
    "LINE_DONE": "u_mbist_line.done",
    "SYS_DONE": "u_mbist_sys.done",
}


def write_probes(text, path):
    """Point the testbench at the start and done flops of the netlist."""
    lines = ["// BIST flops of the netlist under test, written by scripts/run_bist_netlist.py", ""]
    for macro, register in PROBES.items():
        lines.append(f"`define {macro} dut.{escaped(register_instance(text, register))}.Q")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Run the memory BIST through the TAP on the netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--fault", choices=["stuck_cells", "other_stuck_cells", "short_drain", "open_bus"],
                        help="give a few macros a stuck cell (other_stuck_cells: the rest of Rapla-FRM-J's), end "
                             "the line engine early, or leave the packet bus open during BIST, so that the run must "
                             "fail")
    parser.add_argument("--case", choices=["default", "line_stop"], default="default",
                        help="line_stop runs BIST once with line_clk, then with line_clk stopped and returned, "
                             "then loads it twice with line_clk stopped and expects it to wait for rst_n")
    parser.add_argument("--design", default="rapla_frm", choices=sorted(DESIGNS), help="top cell of the netlist")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    defines = check_design(netlist.read_text(), args.design)
    files = [ROOT / "model/rapla_model_pkg.sv", ROOT / "tests/bist/bist_tb.sv"]
    if args.fault in ("stuck_cells", "other_stuck_cells"):
        if args.fault not in FAULTY[args.design]:
            stop(f"{args.design} has no case {args.fault}")
        netlist_copy = work / "netlist_fault.v"
        netlist_copy.write_text(inject_faults(netlist.read_text(), FAULTY[args.design][args.fault]))
        netlist = netlist_copy
        files.append(ROOT / "tests/bist/sram_fault.sv")
    elif args.fault == "short_drain":
        netlist_copy = work / "netlist_short_drain.v"
        netlist_copy.write_text(shorten_drain(netlist.read_text()))
        netlist = netlist_copy
    elif args.fault == "open_bus":
        netlist_copy = work / "netlist_open_bus.v"
        netlist_copy.write_text(open_bus(netlist.read_text()))
        netlist = netlist_copy
    files.append(netlist)
    files += prepare_cells(args.pdk_root, work)
    write_probes(netlist.read_text(), work / "bist_probes.svh")

    print(f"bist: design {args.design}, netlist {netlist}, case {args.case}")
    status = simulate(work, files, "bist_tb", work / "simulation.log", include_dirs=[work, ROOT / "tests/scan"],
                      plusargs=[f"case={args.case}"], defines=defines)
    label = "bist netlist" if args.case == "default" else f"bist netlist, case {args.case}"
    print(f"{label}:", "PASS" if status == 0 else "FAIL")
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
