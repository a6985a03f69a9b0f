#!/usr/bin/env python3
# Four-state reset simulation of the netlist

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from run_scan_shift import ROOT, DESIGNS, stop, check_design, connect_pin, prepare_cells, simulate  # noqa: E402


def register_instance(text, register):
    """Find the flop of a register by its name, with or without the suffix synthesis gives it."""
    names = set(re.findall(r" \\(" + re.escape(register) + r"(?:\$\S*)?) +\(", text))
    if len(names) != 1:
        stop(f"no single flop for register {register}: {sorted(names)}")
    return names.pop()


def main():
    parser = argparse.ArgumentParser(description="Check in four states that no control output is unknown after reset.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--unreset", metavar="REGISTER",
                        help="remove the reset of this register, so that the check must fail")
    parser.add_argument("--design", default="rapla_frm", choices=sorted(DESIGNS), help="top cell of the netlist")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()

    # Tie the register's reset pin inactive in a copy of the netlist
    text = netlist.read_text()
    defines = check_design(text, args.design)
    if args.unreset:
        flop = register_instance(text, args.unreset)
        text = connect_pin(text, flop, "RESET_B", "1'b1")
        netlist = work / "netlist_unreset.v"
        netlist.write_text(text)
        print(f"fault: {flop} has no reset")

    files = [ROOT / "tests/fourstate/four_state_tb.sv", netlist] + prepare_cells(args.pdk_root, work)
    print(f"four state: design {args.design}, netlist {netlist}")
    status = simulate(work, files, "four_state_tb", work / "simulation.log", include_dirs=[ROOT / "tests/scan"],
                      defines=defines)
    print("four state:", "PASS" if status == 0 else "FAIL")
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
