#!/usr/bin/env python3
# Pinout of the pad ring

import argparse
import csv
import re
import sys
import textwrap
from pathlib import Path

EDGES = ["south", "east", "north", "west"]
ROTATED = {"W", "E", "FW", "FE"}
SUPPLY_USES = {"POWER": "power", "GROUND": "ground"}


def stop(message):
    """End a run whose inputs cannot be read, apart from a failed check."""
    print(f"pinout: {message}", file=sys.stderr)
    sys.exit(2)


def read_lefs(paths):
    """Return each macro's class, size and pin names."""
    macros = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = macros.setdefault(words[1], {"class": "", "size": None, "pins": set()})
            elif macro is None:
                continue
            elif words[0] == "CLASS" and not macro["class"]:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                macro["pins"].add(words[1])
    return macros


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    """Return the die, the components, the ports and the pins on each net."""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        stop(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "components": {}, "ports": {}, "nets": {}}

    # Read the components with their places
    placement = re.compile(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?",
                           re.S)
    for entry in section(text, "COMPONENTS").split(";"):
        match = placement.search(entry)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        design["components"][name.replace("\\", "")] = {
            "master": master, "x": None if x is None else int(x) / scale,
            "y": None if y is None else int(y) / scale, "orient": orient}

    # Read the ports with their direction and use
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        design["ports"][match.group(1).replace("\\", "")] = {
            "net": match.group(2).replace("\\", ""), "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL"}

    # Read the pins on each net, special or not
    for name in ("SPECIALNETS", "NETS"):
        for entry in section(text, name).split(";"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0])
            net = design["nets"].setdefault(match.group(1).replace("\\", ""), [])
            net.extend((inst.replace("\\", ""), pin) for inst, pin in connections)
    return design


def read_pad_order(path):
    """Return the pad order table, each edge in the order that it lists."""
    order = {edge: [] for edge in EDGES}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or words[0] not in order:
            stop(f"{path}:{number} is not 'EDGE NAME': {line.strip()}")
        order[words[0]].append(words[1])
    return order


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def edge_of(box, die):
    distances = {"south": box[1] - die[1], "north": die[3] - box[3], "west": box[0] - die[0], "east": die[2] - box[2]}
    return min(distances, key=distances.get)


def find_pads(design, macros):
    """Pair each pad cell with its bond pad and its port or supply net."""
    die = design["die"]
    pads = []
    bonds = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            stop(f"no LEF gives the master {component['master']} of {name}")
        kind = master["class"].split()
        if kind[:1] == ["PAD"] and kind[1:2] in (["INPUT"], ["OUTPUT"], ["INOUT"], ["POWER"]):
            if component["x"] is None:
                stop(f"pad {name} is not placed")
            pads.append({"name": name, "master": component["master"], "class": kind[1],
                         "box": box_of(component, macros)})
        elif kind[:1] == ["COVER"] and "pad" in master["pins"] and component["x"] is not None:
            bonds.append({"name": name, "box": box_of(component, macros)})

    # Find the net on each instance pin once
    pin_nets = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_nets[(inst, pin)] = net
    port_of_net = {port["net"]: name for name, port in design["ports"].items()}

    for pad in pads:
        box = pad["box"]
        pad["edge"] = edge_of(box, die)
        horizontal = pad["edge"] in ("south", "north")
        low, high = (box[0], box[2]) if horizontal else (box[1], box[3])
        pad["along"] = (low + high) / 2

        # Take the bond pad outside the pad cell and within its span
        found = []
        for bond in bonds:
            centre = ((bond["box"][0] + bond["box"][2]) / 2, (bond["box"][1] + bond["box"][3]) / 2)
            along, across = (centre[0], centre[1]) if horizontal else (centre[1], centre[0])
            outside = {"south": across < box[1], "north": across > box[3],
                       "west": across < box[0], "east": across > box[2]}[pad["edge"]]
            if outside and low <= along <= high:
                found.append((bond, centre))
        if len(found) != 1:
            pad["bond"] = None
            pad["centre"] = None
            pad["net"] = None
        else:
            pad["bond"] = found[0][0]["name"]
            pad["centre"] = (found[0][1][0] - die[0], found[0][1][1] - die[1])
            pad["net"] = pin_nets.get((pad["bond"], "pad"))
        pad["pad_net"] = pin_nets.get((pad["name"], "pad"))
        pad["port"] = port_of_net.get(pad["net"])
        port = design["ports"].get(pad["port"], {})
        if pad["class"] == "POWER":
            pad["direction"] = SUPPLY_USES.get(port.get("use"), "supply")
        elif "c2p_en" in macros[pad["master"]]["pins"]:
            pad["direction"] = "out, tri-state"
        else:
            pad["direction"] = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(port.get("direction"), "")
    return pads


def number_pads(pads):
    """Number the pads counter-clockwise from the south-west corner, seen from above."""
    descending = {"south": False, "east": False, "north": True, "west": True}
    ordered = []
    for edge in EDGES:
        on_edge = [pad for pad in pads if pad["edge"] == edge]
        ordered += sorted(on_edge, key=lambda pad: pad["along"], reverse=descending[edge])
    for number, pad in enumerate(ordered, 1):
        pad["number"] = number
    return ordered


def wrapper_name(instance):
    """Return the pad order's name of a pad instance, u_pad_NAME or u_pad_NAME.cell."""
    wrapper = re.split(r"[./]", instance)[0]
    return wrapper[len("u_pad_"):] if wrapper.startswith("u_pad_") else None


def port_as_order_name(port):
    return re.sub(r"\[(\d+)\]$", r"_\1", port)


def check(pads, design, order, def_path, pad_order_path):
    print(f"Checking the pads of {def_path} against {pad_order_path}")
    faults = []

    def fault(message):
        faults.append(message)
        print(f"FAIL {message}")

    # Hold every edge to the pad order, west to east and south to north
    for edge in EDGES:
        on_edge = sorted((pad for pad in pads if pad["edge"] == edge), key=lambda pad: pad["along"])
        names = [wrapper_name(pad["name"]) or pad["name"] for pad in on_edge]
        expected = order[edge]
        if names == expected:
            print(f"ok   {edge} edge holds its {len(names)} pads in order")
            continue
        for name in sorted(set(names) - set(expected)):
            listed = [other for other in EDGES if name in order[other]]
            fault(f"{edge} edge holds {name}, which the pad order puts "
                  f"{'on the ' + listed[0] + ' edge' if listed else 'nowhere'}")
        for name in sorted(set(expected) - set(names)):
            fault(f"{edge} edge lacks {name}")
        common = [name for name in names if name in expected]
        wanted = [name for name in expected if name in names]
        start = "west" if edge in ("south", "north") else "south"
        for position, (found, want) in enumerate(zip(common, wanted), 1):
            if found != want:
                fault(f"{edge} edge pad {position} from the {start} is {found}, the pad order says {want}")

    # Hold each pad to its bond pad, and to the port or supply that its name gives
    order_faults = len(faults)
    for pad in pads:
        name = wrapper_name(pad["name"])
        if pad["bond"] is None:
            fault(f"pad {pad['name']} has no single bond pad outside it")
            continue
        if name is None:
            fault(f"pad {pad['name']} is not named u_pad_NAME")
        elif pad["class"] == "POWER":
            supply, _, edge = name.rpartition("_")
            if pad["net"] is None or pad["net"].lower() != supply:
                fault(f"supply pad {pad['name']} bonds to net {pad['net']}, not {supply.upper()}")
            if edge != pad["edge"]:
                fault(f"supply pad {pad['name']} stands on the {pad['edge']} edge")
        elif pad["port"] is None or port_as_order_name(pad["port"]) != name:
            fault(f"pad {pad['name']} bonds to port {pad['port']}, not {name}")
        elif pad["pad_net"] != pad["net"]:
            fault(f"pad {pad['name']} and its bond pad {pad['bond']} are on nets {pad['pad_net']} and {pad['net']}")

    # Give every signal port exactly one pad
    signal_ports = [name for name, port in design["ports"].items() if port["use"] not in SUPPLY_USES]
    for port in signal_ports:
        count = sum(1 for pad in pads if pad["port"] == port)
        if count != 1:
            fault(f"port {port} bonds to {count} pads")
    if len(faults) == order_faults:
        print(f"ok   {len(pads)} pads bond to their own ports and supplies, {len(signal_ports)} signal ports")
    listed = sum(len(names) for names in order.values())
    if len(pads) != listed:
        fault(f"the layout has {len(pads)} pads, the pad order lists {listed}")

    if faults:
        print(f"Pinout check: {len(faults)} faults")
        return 1
    print("Pinout check: passed")
    return 0


def write_table(pads, design, def_path, run, script, output, csv_path):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    signals = sum(1 for pad in pads if pad["class"] != "POWER")
    introduction = (
        f"The die measures {width:,.0f} um by {height:,.0f} um and carries {len(pads)} pads, {signals} for "
        f"signals and {len(pads) - signals} for supplies. The specification does not number the pads, so "
        "they are numbered here counter-clockwise as seen from above, starting at the west end of the south "
        "edge. The south edge therefore runs west to east, the east edge south to north, the north edge east "
        "to west and the west edge north to south.")
    positions = (
        "X and Y give the centre of each bond pad in um from the die's south-west corner. The bond pads lie "
        "outside their pad cells, towards the die edge.")
    lines = [
        f".. Generated by {script} from {Path(def_path).name} of run {run}; do not edit.",
        "",
        "=================",
        "Rapla-FRM pinout",
        "=================",
        "",
        *textwrap.wrap(introduction, 78),
        "",
        *textwrap.wrap(positions, 78),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 8 20 16 26 10 10 10",
        "",
        "   * - Pad",
        "     - Signal",
        "     - Direction",
        "     - Pad cell",
        "     - Edge",
        "     - X",
        "     - Y",
    ]
    rows = []
    for pad in pads:
        signal = pad["port"] if pad["class"] != "POWER" else pad["net"]
        row = [str(pad["number"]), signal, pad["direction"], pad["master"], pad["edge"],
               f"{pad['centre'][0]:.1f}", f"{pad['centre'][1]:.1f}"]
        rows.append(row)
        lines.append(f"   * - {row[0]}")
        lines.append(f"     - ``{row[1]}``")
        lines += [f"     - {cell}" for cell in row[2:]]
    Path(output).write_text("\n".join(lines) + "\n")
    print(f"pinout: {len(pads)} pads written to {output}")
    if csv_path:
        with open(csv_path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow([f"# Generated by {script} from {Path(def_path).name} of run {run}; do not edit"])
            writer.writerow(["pad", "signal", "direction", "pad_cell", "edge", "x_um", "y_um"])
            writer.writerows(rows)
        print(f"pinout: {len(pads)} pads written to {csv_path}")


def main():
    parser = argparse.ArgumentParser(description="Write or check the pinout of the pad ring in a DEF.")
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pads", help="pad order table to check against")
    parser.add_argument("--run", help="name of the layout run, for the generated file")
    parser.add_argument("--output", help="pinout table to write (reStructuredText)")
    parser.add_argument("--csv", help="the same table as CSV")
    arguments = parser.parse_args()

    for path in [arguments.def_file] + arguments.lef:
        if not Path(path).is_file():
            stop(f"{path} does not exist")
    macros = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    pads = number_pads(find_pads(design, macros))
    if not pads:
        stop(f"{arguments.def_file} holds no pad cells")
    print(f"pinout: {len(pads)} pads in {arguments.def_file}")

    if arguments.action == "check":
        if not arguments.pads:
            stop("check needs --pads")
        return check(pads, design, read_pad_order(arguments.pads), arguments.def_file, arguments.pads)

    if not arguments.run or not arguments.output:
        stop("write needs --run and --output")
    missing = [pad["name"] for pad in pads if pad["centre"] is None or
               (pad["class"] != "POWER" and pad["port"] is None) or (pad["class"] == "POWER" and pad["net"] is None)]
    if missing:
        stop(f"no bond pad, port or supply found for {', '.join(missing)}")
    write_table(pads, design, arguments.def_file, arguments.run, "scripts/pinout.py", arguments.output, arguments.csv)
    return 0


if __name__ == "__main__":
    sys.exit(main())
