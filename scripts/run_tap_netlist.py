#!/usr/bin/env python3
# TAP simulation of the netlist

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from run_scan_shift import (ROOT, DESIGNS, stop, check_design, connect_pin, pin_net, prepare_cells,  # noqa: E402
                            simulate)
from run_four_state import register_instance  # noqa: E402

TDO_PAD = "u_pad_tdo.u_cell"
IDCODE_MSB = "u_jtag_tap.dr_shift[31]"
TDO_FLOP = "u_jtag_tap.tdo"
RISING_FLOP = "u_jtag_tap.bypass"


def force_tdo_enable(text, design):
    """Drive the TDO pad in every state."""
    print(f"fault: {TDO_PAD} enabled at all times")
    return connect_pin(text, TDO_PAD, "c2p_en", "1'b1")


def stick_idcode_bit(text, design):
    """Hold bit 31 of the data shift register at 1 with a tie cell, so that IDCODE reads 0x9524_6001.

    Rapla-FRM-J then reads 0x9524_A001.
    """
    flop = register_instance(text, IDCODE_MSB)
    net = pin_net(text, flop, "Q").strip()
    text = connect_pin(text, flop, "Q", "")
    top = re.search(r"^module " + design + r"\b", text, flags=re.M)
    if not top:
        stop(f"no module {design} in the netlist")
    end = text.find("\nendmodule", top.start())
    tie = f"  sg13g2_tiehi u_idcode_fault_tie (\n    .L_HI({net} )\n  );"
    print(f"fault: {flop} output {net} tied to 1")
    return text[:end] + "\n" + tie + text[end:]


def launch_on_rising_edge(text, design):
    """Clock the TDO flop from the rising edge of TCK, as the BYPASS flop is."""
    flop = register_instance(text, TDO_FLOP)
    clock = pin_net(text, register_instance(text, RISING_FLOP), "CLK").strip()
    print(f"fault: {flop} clocked by {clock}")
    return connect_pin(text, flop, "CLK", clock + " ")


FAULTS = {"tdo_enable": force_tdo_enable, "idcode": stick_idcode_bit, "tdo_edge": launch_on_rising_edge}


def main():
    parser = argparse.ArgumentParser(description="Check IDCODE, BYPASS and the TDO pad through the TAP of the netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="edit the netlist so that the check must fail")
    parser.add_argument("--design", default="rapla_frm", choices=sorted(DESIGNS), help="top cell of the netlist")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()

    # Edit a copy of the netlist for a failing case
    text = netlist.read_text()
    defines = check_design(text, args.design)
    if args.fault:
        text = FAULTS[args.fault](text, args.design)
        netlist = work / f"netlist_{args.fault}.v"
        netlist.write_text(text)

    files = [ROOT / "tests/tap/tap_tb.sv", netlist] + prepare_cells(args.pdk_root, work)
    print(f"tap: design {args.design}, netlist {netlist}")
    status = simulate(work, files, "tap_tb", work / "simulation.log", include_dirs=[ROOT / "tests/scan"],
                      defines=defines)
    print("tap netlist:", "PASS" if status == 0 else "FAIL")
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
