#!/usr/bin/env python3
# Memory BIST simulation of the netlist

import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from run_scan_shift import ROOT, stop, connect_pin, escaped, instance_span, prepare_cells, simulate  # noqa: E402
from run_four_state import register_instance  # noqa: E402

# Macros that get a stuck cell in the failing case, with the model that has it
FAULTY = {
    "u_es_ram1.u_sram": ("RM_IHPSG13_2P_256x32_c2_bm_bist", "sram_fault_2p_256x32"),
    "u_pb_ram2.u_sram": ("RM_IHPSG13_1P_1024x32_c2_bm_bist", "sram_fault_1p_1024x32"),
}


def inject_faults(text):
    """Put the stuck-cell models in place of the kit's for a few macros."""
    for name, (kit_model, fault_model) in FAULTY.items():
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


# Flops whose outputs time the engines, by testbench macro
PROBES = {
    "BIST_START": "u_jtag_tap.bist_start",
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
    parser.add_argument("--fault", choices=["stuck_cells", "short_drain"],
                        help="give two macros a stuck cell, or end the line engine early, so that BIST must fail")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    files = [ROOT / "tests/bist/bist_tb.sv"]
    if args.fault == "stuck_cells":
        netlist_copy = work / "netlist_fault.v"
        netlist_copy.write_text(inject_faults(netlist.read_text()))
        netlist = netlist_copy
        files.append(ROOT / "tests/bist/sram_fault.sv")
    elif args.fault == "short_drain":
        netlist_copy = work / "netlist_short_drain.v"
        netlist_copy.write_text(shorten_drain(netlist.read_text()))
        netlist = netlist_copy
    files.append(netlist)
    files += prepare_cells(args.pdk_root, work)
    write_probes(netlist.read_text(), work / "bist_probes.svh")

    print(f"bist: netlist {netlist}")
    status = simulate(work, files, "bist_tb", work / "simulation.log", include_dirs=[work, ROOT / "tests/scan"])
    print("bist netlist:", "PASS" if status == 0 else "FAIL")
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
