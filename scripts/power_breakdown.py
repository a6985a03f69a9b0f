#!/usr/bin/env python3
# Power by kind and by unit

import argparse
import json
import os
import re
import sys
import time
from bisect import bisect_right
from collections import defaultdict
from fnmatch import fnmatch

from liberty import LibertyError, cells, parse, pins

KINDS = [
    ("packet", "packet bus pads"),
    ("pad", "other pads"),
    ("register", "flops and latches"),
    ("clock", "clock tree buffers"),
    ("gate", "clock gates"),
    ("logic", "logic and other buffers"),
    ("physical", "ties, antenna diodes and fill"),
    ("macro", "macros"),
]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
BUFFER_FUNCTIONS = {"A", "!A", "A'"}
CONSTANT = re.compile(r"\d*'[bB][01]$")
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
TOP_LEVEL = "(top level)"
started = time.time()
failures = []


def progress(message):
    print(f"power_breakdown: {message} ({time.time() - started:.1f} s)", flush=True)


def fail(message):
    failures.append(message)
    print(f"FAIL {message}", flush=True)


def stop(message):
    fail(message)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_power(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            stop(f"{path}, line 1: header is not {' '.join(POWER_COLUMNS)}")
        bad = []
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if not line.endswith("\n"):
                    raise ValueError("the line is cut off")
                if len(fields) != len(POWER_COLUMNS):
                    raise ValueError(f"{len(fields)} fields")
                internal, switching, leakage, total = (float(value) for value in fields[2:])

                # The power tool adds in single precision, so allow a part in a million
                if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                    raise ValueError("internal, switching and leakage do not add up to the total")
                if fields[0] in rows:
                    raise ValueError(f"instance {fields[0]} given twice")
            except ValueError as error:
                bad.append(f"{path}, line {number} cannot be parsed ({error}): {line.strip()[:100]}")
                continue
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
        for message in bad[:5]:
            fail(message)
        if len(bad) > 5:
            fail(f"{path}: {len(bad) - 5} more lines cannot be parsed")
    return rows


def read_verilog(path):
    """Return each instance's cell and the net on each of its pins."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    breaks = [match.start() for match in re.finditer("\n", text)]
    tokens = [(match.group(), match.start()) for match in VERILOG_TOKEN.finditer(text)]
    position = 0

    def line():
        return bisect_right(breaks, tokens[min(position, len(tokens) - 1)][1]) + 1

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            stop(f"{path}: the netlist ends inside a statement")
        word = tokens[position][0]
        if expected is not None and word != expected:
            stop(f"{path}, line {line()}: expected '{expected}', found '{word}'")
        position += 1
        return word

    def skip_statement():
        while take() != ";":
            pass

    instances = {}
    modules = 0
    while position < len(tokens):
        word = take()
        if word == "module":
            modules += 1
            if modules > 1:
                stop(f"{path}, line {line()}: a second module; the netlist must be flat")
            skip_statement()
        elif word in ("input", "output", "inout", "wire", "supply0", "supply1"):
            skip_statement()
        elif word == "endmodule":
            continue
        elif word == "assign":
            stop(f"{path}, line {line()}: assign statements are not read")
        else:
            cell = word
            name = plain(take())
            take("(")
            connections = {}
            while tokens[position][0] != ")":
                take(".")
                pin = take()
                take("(")
                nets = []
                while tokens[position][0] != ")":
                    token = take()
                    if token not in "{},":
                        nets.append(plain(token.strip()))
                take(")")
                if len(nets) == 1:
                    connections[pin] = nets[0]
                else:
                    # Concatenations list the most significant bit first
                    for bit, net in enumerate(reversed(nets)):
                        connections[f"{pin}[{bit}]"] = net
                if tokens[position][0] == ",":
                    take(",")
            take(")")
            take(";")
            if name in instances:
                stop(f"{path}, line {line()}: instance {name} given twice")
            instances[name] = (cell, connections)
    if modules != 1:
        stop(f"{path}: no module")
    return instances


def read_def(path):
    """Return each component's cell and the net on each of its pins."""
    instances = {}
    section = None
    net = None
    routing = False
    component = re.compile(r"-\s+(\S+)\s+(\S+)")
    pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                match = component.match(line.strip())
                if not match:
                    stop(f"{path}, line {number}: component cannot be parsed")
                instances[plain(match.group(1))] = (match.group(2), {})
            elif section == "NETS":
                if words[0] == "-":
                    net = plain(words[1])
                    routing = False
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if net is None or routing:
                    continue

                # Read the pins ahead of the first property, since routing points look alike
                head = re.split(r"(?:^|\s)\+\s", line, maxsplit=1)
                for name, pin_name in pin.findall(head[0].split(";")[0]):
                    if name == "PIN":
                        continue
                    name = plain(name)
                    if name not in instances:
                        stop(f"{path}, line {number}: net {net} names unknown component {name}")
                    instances[name][1][plain(pin_name)] = net
                if len(head) > 1 or ";" in line:
                    routing = True
    if not instances:
        stop(f"{path}: no components")
    return instances


def cell_kind(name, cell, pad_ring):
    if cell is None:
        return "pad" if any(fnmatch(name, pattern) for pattern in pad_ring) else None
    if cell.attributes.get("pad_cell") == "true":
        return "pad"
    if cell.all("memory") or name.startswith("RM_IHPSG13_"):
        return "macro"
    if "clock_gating_integrated_cell" in cell.attributes:
        return "gate"
    if any(cell.all(group) for group in ("ff", "latch", "ff_bank", "latch_bank")):
        return "register"
    roles = pins(cell)
    outputs = [pin for pin in roles.values() if pin.direction == "output"]
    inputs = [pin for pin in roles.values() if pin.direction == "input"]
    if not outputs or (not inputs and all(pin.function in ("0", "1") for pin in outputs)):
        return "physical"
    if len(inputs) == 1 and len(outputs) == 1:
        function = (outputs[0].function or "").replace(" ", "").replace("(", "").replace(")", "")
        if function in BUFFER_FUNCTIONS:
            return "buffer"
    return "logic"


def unit_of(name):
    """Name the unit of an instance: its top scope, or a unit inside a core."""
    parts = name.split(".")
    if len(parts) < 2:
        return TOP_LEVEL
    if parts[0].endswith("_core") and len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def table(header, rows, aligns):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) if align == "l" else text.rjust(width)
                         for text, width, align in zip(row, widths, aligns)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off power run by kind and by unit")
    parser.add_argument("--power-dir", required=True, help="sign-off's power folder, with instances.tsv")
    parser.add_argument("--netlist", required=True, help="final DEF or Verilog netlist that was measured")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report-json", help="sign-off's report.json (default: beside the power folder)")
    parser.add_argument("--packet-pads", default="u_pad_pkt_*", help="instance pattern of the packet bus pads")
    parser.add_argument("--packet-pad-count", type=int, default=39)
    parser.add_argument("--pad-ring", nargs="*", default=["sg13g2_Corner", "sg13g2_Filler*", "bondpad_*"],
                        help="pad ring cells that have no Liberty model")
    parser.add_argument("--clock-pads", nargs="+",
                        default=["u_pad_line_clk", "u_pad_sys_clk", "u_pad_ring_clk", "u_pad_tck"],
                        help="input pads of the clock domains, each named after its pad less u_pad_")
    parser.add_argument("--forwarded-clock-pad", default="u_pad_pkt_clk",
                        help="output pad whose own buffers are counted as a domain of their own")
    parser.add_argument("--tolerance-mw", type=float, default=0.0005)
    parser.add_argument("--output", help="text table to write as well")
    args = parser.parse_args()

    # Read the cell models
    models = {}
    for path in args.liberty:
        try:
            models.update(cells(parse(path)))
        except (OSError, LibertyError) as error:
            stop(str(error))
    roles_of = {name: pins(cell) for name, cell in models.items()}
    progress(f"read {len(models)} cells from {len(args.liberty)} Liberty files")

    # Read the power of each instance
    power_path = os.path.join(args.power_dir, "instances.tsv")
    if not os.path.isfile(power_path):
        stop(f"no {power_path}")
    power = read_power(power_path)
    progress(f"read the power of {len(power):,} instances from {power_path}")

    # Read the netlist
    reader = read_def if args.netlist.endswith(".def") else read_verilog
    try:
        netlist = reader(args.netlist)
    except OSError as error:
        stop(str(error))
    progress(f"read {len(netlist):,} instances from {args.netlist}")

    # Classify every cell
    kinds = {}
    for name, (cell, _, _, _, _) in power.items():
        kind = cell_kind(cell, models.get(cell), args.pad_ring)
        if kind is None:
            fail(f"instance {name} of cell {cell} is unclassified: no Liberty model and not a pad ring cell")
            continue
        kinds[name] = kind
        if kind == "pad" and fnmatch(name, args.packet_pads):
            kinds[name] = "packet"
    missing = [name for name in netlist if name not in power]
    if missing:
        fail(f"{len(missing):,} instances of the netlist have no power line, e.g. {missing[0]}")
    for name, (cell, _) in netlist.items():
        if name in power and power[name][0] != cell:
            fail(f"instance {name} is a {cell} in the netlist and a {power[name][0]} in the power file")
    for name, kind in kinds.items():
        if name not in netlist and kind not in ("pad", "packet", "physical"):
            fail(f"instance {name} ({power[name][0]}) is not in the netlist")
    packet_pads = sum(1 for kind in kinds.values() if kind == "packet")
    if packet_pads != args.packet_pad_count:
        fail(f"{packet_pads} pads match {args.packet_pads}, expected {args.packet_pad_count}")

    # Find the driver of every net
    drivers = {}
    inputs = {}
    outputs = {}
    fanout = defaultdict(int)
    for name, (cell, connections) in netlist.items():
        roles = roles_of.get(cell, {})
        for pin, net in connections.items():
            role = roles.get(pin) or roles.get(pin.split("[")[0])
            if role is None:
                continue
            if role.direction == "output":
                drivers[net] = name
                outputs[name] = net
            elif role.direction == "input":
                fanout[net] += 1
                if kinds.get(name) == "buffer":
                    inputs[name] = net
    progress(f"found drivers of {len(drivers):,} nets")

    # Trace each clock pin back through buffers to a clock gate or the clock's root
    traced = {}

    def trace(net):
        buffers = []
        nets = []
        while net not in traced:
            if net in nets or CONSTANT.match(net):
                return "tied", None, buffers, []
            nets.append(net)
            driver = drivers.get(net)
            kind = kinds.get(driver)
            if kind == "gate":
                return "gated", driver, buffers, nets
            if kind == "physical":
                return "tied", driver, buffers, []
            if kind != "buffer" or driver not in inputs:
                return "free", driver, buffers, nets
            buffers.append(driver)
            net = inputs[driver]
        state, source = traced[net]
        return state, source, buffers, nets

    clock_nets = set()
    clock_buffers = set()
    gate_clocks = {}
    registers = {}
    for name, (cell, connections) in netlist.items():
        kind = kinds.get(name)
        if kind not in ("register", "gate", "macro"):
            continue
        roles = roles_of.get(cell, {})
        for pin, net in connections.items():
            role = roles.get(pin) or roles.get(pin.split("[")[0])
            if role is None or not role.clock:
                continue
            state, source, buffers, nets = trace(net)
            for passed in nets:
                traced[passed] = (state, source)
            if kind == "register":
                registers[name] = (state, source)
            if kind == "gate":
                gate_clocks[name] = net
            if state != "tied":
                clock_nets.update(nets)
                clock_buffers.update(buffers)

    # Take in the buffers hanging on clock nets, such as dummy loads and forwarded clocks
    loads = defaultdict(list)
    for buffer, net in inputs.items():
        loads[net].append(buffer)
    pending = list(clock_nets)
    while pending:
        net = pending.pop()
        for buffer in loads.get(net, []):
            if buffer in clock_buffers:
                continue
            clock_buffers.add(buffer)
            output = outputs.get(buffer)
            if output is not None and output not in clock_nets:
                clock_nets.add(output)
                pending.append(output)
    behind_gates = [buffer for buffer in clock_buffers if traced.get(outputs.get(buffer), ("",))[0] == "gated"]
    for name, kind in kinds.items():
        if kind == "buffer":
            kinds[name] = "clock" if name in clock_buffers else "logic"
    unclocked = [name for name, kind in kinds.items() if kind == "register" and name not in registers]
    if unclocked:
        fail(f"{len(unclocked)} flops or latches have no clock pin in the netlist, e.g. {unclocked[0]}")
    progress(f"traced {len(registers):,} flops and latches, {len(clock_buffers):,} clock tree buffers "
             f"on {len(clock_nets):,} clock nets")

    # Trace each clock pad forward through buffers, inverters and clock gates
    clock_inputs = {name: net for name, net in inputs.items() if kinds.get(name) == "clock"}
    clock_inputs.update(gate_clocks)
    tree_loads = defaultdict(list)
    for name, net in clock_inputs.items():
        tree_loads[net].append(name)
    domains_of = defaultdict(list)
    behind_gate = set()
    roots = {}
    for pad in args.clock_pads:
        domain = pad.removeprefix("u_pad_")
        found = [name for name in netlist if (name == pad or name.startswith(pad + ".")) and kinds.get(name) == "pad"]
        if len(found) != 1 or found[0] not in outputs:
            fail(f"clock pad {pad} matches {len(found)} pad cells with a power line, expected one with a core net")
            continue
        roots[domain] = found[0]
        pending = [(outputs[found[0]], False)]
        seen = set()
        while pending:
            net, gated = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name in tree_loads.get(net, []):
                domains_of[name].append(domain)
                if gated:
                    behind_gate.add(name)
                if name in outputs:
                    pending.append((outputs[name], gated or kinds[name] == "gate"))

    # Hold every clock tree cell to exactly one domain
    tree_cells = sorted(name for name, kind in kinds.items() if kind in ("clock", "gate"))
    tree_kind = {"clock": "clock tree buffer", "gate": "clock gate"}
    lost = {name for name in tree_cells if not domains_of.get(name)}
    heads = defaultdict(int)
    for name in lost:
        head = name
        passed = {name}
        while drivers.get(clock_inputs.get(head)) in lost - passed:
            head = drivers[clock_inputs[head]]
            passed.add(head)
        heads[head] += 1
    for head, count in sorted(heads.items())[:5]:
        net = clock_inputs.get(head)
        behind = f" and the {count - 1:,} cells behind it lie" if count > 1 else " lies"
        fail(f"{tree_kind[kinds[head]]} {head} ({power[head][0]}){behind} in no clock domain: its clock "
             f"input {net} is driven by {drivers.get(net) or 'nothing'}")
    if len(heads) > 5:
        fail(f"{len(heads) - 5:,} more branches of the clock tree lie in no clock domain")
    doubled = [name for name in tree_cells if len(domains_of.get(name, [])) > 1]
    for name in doubled[:5]:
        fail(f"{tree_kind[kinds[name]]} {name} ({power[name][0]}) lies in {len(domains_of[name])} clock "
             f"domains: {', '.join(domains_of[name])}")
    if len(doubled) > 5:
        fail(f"{len(doubled) - 5:,} more clock tree cells lie in more than one clock domain")

    # Give the buffers that feed only the forwarded clock pad a domain of their own
    # They hang on the system clock's root net, so the forward trace counts them as sys_clk.
    order = [pad.removeprefix("u_pad_") for pad in args.clock_pads]
    labels = {domain: domain for domain in order}
    forwarded = [name for name in netlist if name == args.forwarded_clock_pad
                 or name.startswith(args.forwarded_clock_pad + ".")]
    if len(forwarded) == 1:
        cell, connections = netlist[forwarded[0]]
        roles = roles_of.get(cell, {})
        net = next((net for pin, net in connections.items()
                    if getattr(roles.get(pin), "direction", "") == "input"), None)
        domain = args.forwarded_clock_pad.removeprefix("u_pad_")
        source = None
        while kinds.get(drivers.get(net)) == "clock" and fanout[net] == 1 and len(domains_of[drivers[net]]) == 1:
            source = domains_of[drivers[net]][0]
            domains_of[drivers[net]] = [domain]
            net = clock_inputs[drivers[net]]
        if source:
            order.insert(order.index(source) + 1, domain)
            labels[domain] = f"{domain} (from {source})"
    progress(f"traced {len(order)} clock domains forward from their pads")

    # Add up by kind
    sums = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in KINDS}
    for name, kind in kinds.items():
        _, internal, switching, leakage, total = power[name]
        entry = sums[kind]
        entry[0] += 1
        for position, value in enumerate((internal, switching, leakage, total), 1):
            entry[position] += value * 1e3
    totals = [sum(entry[position] for entry in sums.values()) for position in range(5)]
    all_instances = [sum(row[position] for row in power.values()) * 1e3 for position in range(1, 5)]
    if abs(totals[4] - all_instances[3]) > args.tolerance_mw:
        fail(f"the kinds add up to {totals[4]:.4f} mW, the instances to {all_instances[3]:.4f} mW")

    # Compare with sign-off's figures
    report_path = args.report_json or os.path.join(os.path.dirname(os.path.abspath(args.power_dir)), "report.json")
    try:
        figures = json.load(open(report_path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        stop(f"sign-off's figures cannot be read from {report_path}: {error}")
    pads = sums["packet"][4] + sums["pad"][4]
    comparisons = [
        ("power_mw", "all kinds", totals[4]),
        ("internal_power_mw", "internal power of all kinds", totals[1]),
        ("switching_power_mw", "switching power of all kinds", totals[2]),
        ("leakage_power_mw", "leakage of all kinds", totals[3]),
        ("pad_power_mw", "packet bus and other pads", pads),
        ("macro_power_mw", "macros", sums["macro"][4]),
    ]
    checks = []
    for figure, what, value in comparisons:
        if figure not in figures:
            fail(f"{report_path} has no {figure}")
            continue
        if abs(figures[figure] - value) > args.tolerance_mw:
            fail(f"{what} give {value:.4f} mW, sign-off's {figure} is {figures[figure]:.4f} mW")
        else:
            checks.append(f"{what}: {value:.3f} mW, sign-off's {figure} {figures[figure]:.3f} mW")
    progress("compared the sums with sign-off's figures")

    # Add up the clock tree by domain
    parts = ("free", "gated", "gate")
    domain_sums = {domain: {part: [0, 0.0] for part in parts + ("wire", "pad")} for domain in order}
    for name in tree_cells:
        if len(domains_of.get(name, [])) != 1:
            continue
        entry = domain_sums[domains_of[name][0]]
        part = "gate" if kinds[name] == "gate" else "gated" if name in behind_gate else "free"
        entry[part][0] += 1
        entry[part][1] += power[name][4] * 1e3
        if name in outputs:
            entry["wire"][0] += 1
            entry["wire"][1] += power[name][2] * 1e3
    for domain, pad in roots.items():
        domain_sums[domain]["pad"] = [1, power[pad][2] * 1e3]
    domain_checks = []
    for kind, counted in (("clock", ("free", "gated")), ("gate", ("gate",))):
        cells_in = sum(entry[part][0] for entry in domain_sums.values() for part in counted)
        mw = sum(entry[part][1] for entry in domain_sums.values() for part in counted)
        what = dict(KINDS)[kind]
        if cells_in != sums[kind][0] or abs(mw - sums[kind][4]) > args.tolerance_mw:
            fail(f"the clock domains hold {cells_in:,} {what} of {mw:.4f} mW, the kind holds "
                 f"{sums[kind][0]:,} of {sums[kind][4]:.4f} mW")
        else:
            domain_checks.append(f"{what} over the domains: {cells_in:,} cells, {mw:.3f} mW, "
                                 f"by kind {sums[kind][0]:,} cells, {sums[kind][4]:.3f} mW")

    # Compare the tree with sign-off's clock power, which older reports lack
    tree_mw = sum(entry[part][1] for entry in domain_sums.values() for part in parts)
    if "clock_power_mw" not in figures:
        domain_checks.append(f"the clock tree over the domains: {tree_mw:.3f} mW, sign-off gives no clock_power_mw")
    elif abs(figures["clock_power_mw"] - tree_mw) > args.tolerance_mw:
        fail(f"the clock tree over the domains gives {tree_mw:.4f} mW, sign-off's clock_power_mw is "
             f"{figures['clock_power_mw']:.4f} mW")
    else:
        domain_checks.append(f"the clock tree over the domains: {tree_mw:.3f} mW, sign-off's clock_power_mw "
                             f"{figures['clock_power_mw']:.3f} mW")

    # Add up flops by unit
    units = defaultdict(lambda: {"flops": 0, "gated": 0, "free": 0, "tied": 0, "mw": 0.0, "free_mw": 0.0})
    for name, (state, _) in registers.items():
        entry = units[unit_of(name)]
        entry["flops"] += 1
        entry[state] += 1
        entry["mw"] += power[name][4] * 1e3
        if state == "free":
            entry["free_mw"] += power[name][4] * 1e3
    gates = {source for state, source in registers.values() if state == "gated"}
    by_state = defaultdict(list)
    for name, (state, _) in registers.items():
        by_state[state].append(power[name][4] * 1e6)

    # Write the tables
    total = totals[4] or 1.0
    kind_rows = [[label, f"{sums[key][0]:,}", f"{sums[key][1]:.3f}", f"{sums[key][2]:.3f}", f"{sums[key][3]:.3f}",
                  f"{sums[key][4]:.3f}", f"{100 * sums[key][4] / total:.1f}%"] for key, label in KINDS]
    kind_rows.append(["total", f"{totals[0]:,}", f"{totals[1]:.3f}", f"{totals[2]:.3f}", f"{totals[3]:.3f}",
                      f"{totals[4]:.3f}", "100.0%"])
    unit_rows = [[unit, f"{entry['flops']:,}", f"{entry['gated']:,}", f"{entry['free']:,}", f"{entry['tied']:,}",
                  f"{entry['mw']:.3f}", f"{entry['free_mw']:.3f}"]
                 for unit, entry in sorted(units.items(), key=lambda item: -item[1]["mw"])]
    flop_totals = [sum(entry[key] for entry in units.values()) for key in ("flops", "gated", "free", "tied", "mw", "free_mw")]
    unit_rows.append(["total", *(f"{value:,}" for value in flop_totals[:4]), f"{flop_totals[4]:.3f}",
                      f"{flop_totals[5]:.3f}"])
    core = totals[4] - pads
    lines = [f"Power of {power_path}", f"on {args.netlist}", "",
             "Power by kind (mW)", ""]
    lines += table(["Kind", "Cells", "Internal", "Switching", "Leakage", "Total", "Share"], kind_rows,
                   "lrrrrrr")
    lines += ["", f"Core, all but the pads: {core:.3f} mW"]
    lines += [f"Sum of {check}" for check in checks]
    domain_rows = []
    for domain in order + ["total"]:
        if domain == "total":
            entry = {part: [sum(domain_sums[name][part][position] for name in order) for position in (0, 1)]
                     for part in parts + ("wire", "pad")}
        else:
            entry = domain_sums[domain]
        tree = sum(entry[part][1] for part in parts)
        domain_rows.append([labels.get(domain, domain), *(text for part in parts for text in (
            f"{entry[part][0]:,}", f"{entry[part][1]:.3f}")), f"{tree:.3f}", f"{entry['wire'][0]:,}",
            f"{entry['wire'][1]:.3f}", f"{entry['pad'][1]:.3f}" if entry["pad"][0] else "-"])
    lines += ["", "Clock tree by domain, traced forward from each clock pad through buffers, inverters and "
              "clock gates (mW)", ""]
    lines += table(["Domain", "Free buffers", "Free power", "Gated buffers", "Gated power", "Gates", "Gate power",
                    "Tree", "Nets", "Wire", "Pad net"], domain_rows, "lrrrrrrrrrr")
    lines += ["",
              "Buffers and inverters behind a clock gate are gated, the others free-running. Power is internal,",
              "switching and leakage together. Wire is the switching power of the clock nets that the tree's",
              "buffers, inverters and gates drive (Nets counts them), as sign-off books it on each net's driver,",
              "so it is part of the tree and includes the input pins of the loads. Pad net is the switching power",
              "of the net from the clock pad to the tree, which sign-off books on the pad in the other pads row.",
              "The power of the registers' and macros' own clock pins stays in the flops and latches and macros",
              "rows."]
    lines += [f"Sum of {check}" for check in domain_checks]
    lines += ["", "Flops and latches by unit, with the clock pin traced back through clock tree buffers "
              "to a clock gate (gated), a clock root (free) or a tie (tied); power in mW", ""]
    lines += table(["Unit", "Flops", "Gated", "Free", "Tied", "Power", "Free power"], unit_rows, "lrrrrrr")
    behind_mw = sum(power[buffer][4] for buffer in behind_gates) * 1e3
    lines += ["", f"{len(gates)} clock gates drive flops, {len(clock_buffers):,} buffers and inverters stand "
              f"on {len(clock_nets):,} clock nets, {len(behind_gates):,} of them behind clock gates "
              f"({behind_mw:.3f} mW)"]
    for state in ("gated", "free", "tied"):
        values = sorted(by_state[state])
        if values:
            lines.append(f"{state} flops: {len(values):,}, mean {sum(values) / len(values):.2f} uW, "
                         f"median {values[len(values) // 2]:.2f} uW, highest {values[-1]:.2f} uW")
    if failures:
        print(f"power_breakdown: {len(failures)} failures, no table written", flush=True)
        sys.exit(1)
    print("\n".join(lines), flush=True)
    if args.output:
        with open(args.output, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        progress(f"wrote {args.output}")
    print("PASS power breakdown adds up to sign-off's figures", flush=True)


if __name__ == "__main__":
    main()
