#!/usr/bin/env python3
# Registers behind clock gates, by unit

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

GATE_CELL = "sg13g2_slgcp_1"
FLOP_CELL = re.compile(r"^sg13g2_s?df")
CLOCK_PASS_CELL = re.compile(r"^sg13g2_(buf|clkbuf|inv|clkinv)_")
GROUPING_UNITS = ("u_line_core", "u_pos_core", "u_pkt_core")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.DOTALL)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]:]+)\s*=\s*(\\\S+|[\w\[\]:']+)\s*;", re.MULTILINE)


def fail(message):
    print(f"gated_registers: FAIL, {message}")
    sys.exit(1)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def unit_of(instance):
    """Name the unit of an instance: its first level, or its second inside the grouping units."""
    parts = instance.lstrip("\\").split(".")
    if len(parts) == 1:
        return "(top)"
    if parts[0] in GROUPING_UNITS and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def read_netlist(path):
    """Return the flops with their clock nets, the gate outputs and the net drivers of clock buffers."""
    if not path.is_file():
        fail(f"no netlist {path}")
    text = path.read_text(errors="replace")
    if not re.search(r"^\s*module\s", text, re.MULTILINE):
        fail(f"{path} holds no module")

    flops = {}
    gate_outputs = set()
    passes = {}
    aliases = {}
    for master, instance, body in INSTANCE.findall(text):
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        if master == GATE_CELL:
            gate_outputs.add(pins.get("GCLK", ""))
        elif FLOP_CELL.match(master):
            if "CLK" not in pins:
                fail(f"flop {instance} of {path} has no CLK pin")
            flops[net_name(instance)] = pins["CLK"]
        elif CLOCK_PASS_CELL.match(master):
            output = pins.get("X", pins.get("Y"))
            if output is not None and "A" in pins:
                passes[output] = pins["A"]
    for target, source in ASSIGN.findall(text):
        aliases[net_name(target)] = net_name(source)
    return flops, gate_outputs, passes, aliases


def behind_gate(net, gate_outputs, passes, aliases):
    """Follow a clock net back through buffers, inverters and assignments to a gate output."""
    seen = set()
    while net not in seen:
        if net in gate_outputs:
            return True
        seen.add(net)
        if net in passes:
            net = passes[net]
        elif net in aliases:
            net = aliases[net]
        else:
            return False
    return False


def count(path):
    flops, gate_outputs, passes, aliases = read_netlist(path)
    if not flops:
        fail(f"{path} holds no flops")
    units = defaultdict(lambda: [0, 0])
    for instance, clock in flops.items():
        unit = units[unit_of(instance)]
        unit[0] += 1
        unit[1] += behind_gate(clock, gate_outputs, passes, aliases)
    print(f"gated_registers: {path}: {len(flops)} flops, {len(gate_outputs)} gates")
    return units


def main():
    parser = argparse.ArgumentParser(description="Count the flops of a netlist behind clock gates, by unit.")
    parser.add_argument("netlist", type=Path, help="flat gate-level netlist")
    parser.add_argument("--before", type=Path, help="netlist of an earlier release, counted beside it")
    args = parser.parse_args()

    # Count both netlists
    after = count(args.netlist)
    before = count(args.before) if args.before else None

    # Print one row a unit, largest first
    names = set(after) | set(before or {})
    rows = sorted(names, key=lambda name: (-after.get(name, [0, 0])[0], name))
    if before is None:
        print(f"{'unit':32} {'flops':>6} {'gated':>6} {'free':>6}")
    else:
        print(f"{'unit':32} {'flops':>6} {'gated':>6} {'free':>6} {'gated before':>13} {'free before':>12}")
    totals = [0, 0, 0, 0]
    for name in rows:
        flops, gated = after.get(name, [0, 0])
        line = f"{name:32} {flops:6d} {gated:6d} {flops - gated:6d}"
        totals[0] += flops
        totals[1] += gated
        if before is not None:
            old_flops, old_gated = before.get(name, [0, 0])
            line += f" {old_gated:13d} {old_flops - old_gated:12d}"
            totals[2] += old_flops
            totals[3] += old_gated
        print(line)
    line = f"{'all':32} {totals[0]:6d} {totals[1]:6d} {totals[0] - totals[1]:6d}"
    if before is not None:
        line += f" {totals[3]:13d} {totals[2] - totals[3]:12d}"
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
