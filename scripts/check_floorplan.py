#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import math
import os
import re
import sys

PAD_DEPTH = 180.0
PAD_WIDTH = 80.0
BOND_AND_SEAL = 140.0
SUPPLY_RING_ROOM = 60.0
DIE_GRID_SLACK = 5.0
PAD_BAND = 60.0
PIN_HALO = 40.0
SIDE_HALO = 10.0
ROW_HEIGHT = 3.78
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAIN_COUNT = 16
CHAIN_SPREAD = 8
PLAN_MACROS = {"rapla_frm": 7, "rapla_frm_j": 5}
EDGE_PADS = {"south": 24, "west": 23, "north": 24, "east": 24}
DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

faults = []


def fault(message):
    faults.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def read_makefile_settings(path):
    settings = {}
    for line in open(path):
        # Read a settings file that this one includes from its own folder
        included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            settings.update(read_makefile_settings(os.path.join(os.path.dirname(path), included.group(1))))
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"components": [], "rows": [], "blockages": [], "wires": []}
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / units for value in die.groups()]
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        width = count_x * step_x if count_x > 1 else step_x
        design["rows"].append((x / units, y / units, (x + width) / units, y / units + ROW_HEIGHT))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                design["components"].append({"name": name.replace("\\", ""), "master": master,
                                             "x": int(x) / units, "y": int(y) / units, "orient": orient})
            else:
                match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
                if match:
                    design["components"].append({"name": match.group(1).replace("\\", ""), "master": match.group(2),
                                                 "x": None, "y": None, "orient": None})
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" not in entry or "SOFT" in entry:
                continue
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            owner = re.search(r"\+\s+COMPONENT\s+(\S+)", entry)
            if rect:
                design["blockages"].append({"owner": owner.group(1).replace("\\", "") if owner else None,
                                            "box": [int(value) / units for value in rect.groups()]})
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section.group(1)):
            design["wires"].append(layer)
    return design


def read_pad_order(path):
    order = {edge: [] for edge in EDGE_PADS}
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        edge, name = line.split()
        order[edge].append(name)
    return order


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if DEF_ORIENT.get(component["orient"], "R0") in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def check_core(design, settings, sizes, target):
    print("Checking the core")
    die = design["die"]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    if not design["rows"]:
        fault("the DEF has no rows")
        return None
    core = [min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"])]
    width = core[2] - core[0]
    height = core[3] - core[1]
    if abs(width - height) > ROW_HEIGHT:
        fault(f"core of {width:.2f} x {height:.2f} um is not square")
    else:
        passed(f"core of {width:.2f} x {height:.2f} um is square")
    if abs(die_width - die_height) > 1.0:
        fault(f"die of {die_width:.0f} x {die_height:.0f} um is not square")
    most_pads = max(EDGE_PADS.values())
    ring_die = 2 * (BOND_AND_SEAL + PAD_DEPTH) + most_pads * PAD_WIDTH
    ring_depth = BOND_AND_SEAL + PAD_DEPTH + SUPPLY_RING_ROOM
    ring_core = ring_die - 2 * ring_depth

    # Compare the area with the utilization target
    cell_area = 0.0
    for component in design["components"]:
        master = component["master"]
        if master.startswith("sg13g2_IOPad") or master.startswith(("sg13g2_Filler", "sg13g2_Corner", "bondpad")):
            continue
        if master not in sizes:
            fault(f"no LEF size for {master}")
            continue
        cell_area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * cell_area / (width * height)
    needed = math.sqrt(cell_area / (target / 100.0))
    side = max(width, height)
    print(f"     cell and macro area {cell_area / 1e6:.3f} mm2, utilization {utilization:.1f} %, "
          f"core for {target:.0f} % {needed:.0f} um, pad ring's core {ring_core:.0f} um")
    if side + 2 * ROW_HEIGHT < needed:
        fault(f"core of {side:.0f} um is below the {needed:.0f} um that {target:.0f} % utilization needs")
    elif side > max(needed, ring_core) + 2 * ROW_HEIGHT:
        fault(f"core of {side:.0f} um is larger than both {needed:.0f} um and the pad ring's {ring_core:.0f} um")
    else:
        passed(f"core side {side:.0f} um is the larger of {needed:.0f} um and {ring_core:.0f} um")

    # Hold the die to the pad ring's minimum, or around a core that needs more
    # A core that the pad ring cannot hold sets the die, with the supply ring, the pads, the
    # bond pads and the seal ring around it, and fillers then space the pads.
    if needed <= ring_core + 2 * ROW_HEIGHT:
        if abs(die_width - ring_die) > 1.0:
            fault(f"die of {die_width:.0f} um is not the pad ring's minimum of {ring_die:.0f} um")
        else:
            passed(f"die of {die_width:.0f} um is the pad ring's minimum of {ring_die:.0f} um")
    else:
        core_die = needed + 2 * ring_depth
        if abs(die_width - core_die) > 2 * ROW_HEIGHT + DIE_GRID_SLACK:
            fault(f"die of {die_width:.0f} um is not the {core_die:.0f} um around the core that "
                  f"{target:.0f} % utilization needs")
        else:
            passed(f"die of {die_width:.0f} um holds the {needed:.0f} um core that {target:.0f} % utilization "
                   f"needs, beyond the pad ring's minimum of {ring_die:.0f} um")
    return core


def pad_edge(component, die, sizes):
    # Judge by the pad's centre, since the pads next to a corner abut it
    box = box_of(component, sizes)
    x = (box[0] + box[2]) / 2 - die[0]
    y = (box[1] + box[3]) / 2 - die[1]
    distances = {"south": y, "north": die[3] - die[1] - y, "west": x, "east": die[2] - die[0] - x}
    return min(distances, key=distances.get)


def check_pads(design, order, sizes):
    print("Checking the pads")
    die = design["die"]
    found = {edge: [] for edge in EDGE_PADS}
    for component in design["components"]:
        if component["master"].startswith("sg13g2_IOPad"):
            if component["x"] is None:
                fault(f"pad {component['name']} is not placed")
                continue
            name = re.split(r"[./]", component["name"])[0]
            edge = pad_edge(component, die, sizes)
            along = component["x"] if edge in ("south", "north") else component["y"]
            found[edge].append((along, name[len("u_pad_"):] if name.startswith("u_pad_") else name))
    for edge, count in EDGE_PADS.items():
        names = [name for _, name in sorted(found[edge])]
        if len(names) != count:
            fault(f"{edge} edge holds {len(names)} pads, the plan {count}")
        elif len(order[edge]) != count:
            fault(f"pad order lists {len(order[edge])} pads on the {edge} edge, the plan {count}")
        elif names != order[edge]:
            first = next(index for index, pair in enumerate(zip(names, order[edge])) if pair[0] != pair[1])
            fault(f"{edge} edge pad {first} is {names[first]}, the pad order says {order[edge][first]}")
        else:
            passed(f"{edge} edge holds its {count} pads in order")

    # Hold the pad order to the plan's edges
    def count(edge, pattern):
        return sum(1 for name in order[edge] if re.fullmatch(pattern, name))
    packet = r"pkt_(data_\d+|val|sop|eop|mod_\d|err)"
    rules = [
        ("south", r"line_data_\d+", 19), ("south", r"(io)?v(dd|ss)_south", 4), ("south", r"line_clk", 1),
        ("west", r"line_data_\d+", 13), ("west", r"v(dd|ss)_west", 2), ("west", r"rst_n", 1),
        ("west", r"ring_(clk|in|out)", 3), ("west", r"t(ck|ms|di|do)", 4),
        ("north", packet, 20), ("north", r"(io)?v(dd|ss)_north", 4),
        ("east", packet, 18), ("east", r"pkt_clk|sys_clk", 2), ("east", r"(io)?v(dd|ss)_east", 4),
    ]
    for edge, pattern, expected in rules:
        if count(edge, pattern) != expected:
            fault(f"{edge} edge has {count(edge, pattern)} pads of {pattern}, the plan {expected}")
    if order["south"] and order["south"][-1] != "line_clk":
        fault("line_clk is not at the east end of the south edge")
    west_lines = [index for index, name in enumerate(order["west"]) if name.startswith("line_data")]
    if west_lines and west_lines != list(range(len(west_lines))):
        fault("the west edge's line_data pads are not at its south end")
    passed("pad order follows the plan's edges")


def check_macros(design, sizes, core, plan):
    print("Checking the macros")
    macros = [c for c in design["components"] if c["master"].startswith("RM_IHPSG13")]
    boxes = {}
    for macro in macros:
        name = macro["name"]
        orient = DEF_ORIENT.get(macro["orient"], macro["orient"])
        if orient not in ("R0", "MX"):
            fault(f"{name} is {orient}; macros may be R0 or MX only")
        box = box_of(macro, sizes)
        boxes[name] = box
        # The pins lie on the master's bottom edge
        pin_edge = "north" if orient == "MX" else "south"
        wanted = {"west": SIDE_HALO, "east": SIDE_HALO, "south": SIDE_HALO, "north": SIDE_HALO}
        wanted[pin_edge] = PIN_HALO
        halos = [b["box"] for b in design["blockages"] if b["owner"] == macro["name"] or
                 (b["owner"] and b["owner"].replace("\\", "") == name)]
        covered = any(h[0] <= box[0] - wanted["west"] + 0.01 and h[2] >= box[2] + wanted["east"] - 0.01 and
                      h[1] <= box[1] - wanted["south"] + 0.01 and h[3] >= box[3] + wanted["north"] - 0.01
                      for h in halos)
        if not covered:
            fault(f"{name} lacks a halo of {PIN_HALO:.0f} um on its {pin_edge} pin edge and {SIDE_HALO:.0f} um elsewhere")
        if core and (box[0] < core[0] + PAD_BAND or box[2] > core[2] - PAD_BAND or
                     box[1] < core[1] + PAD_BAND or box[3] > core[3] - PAD_BAND):
            fault(f"{name} reaches into the {PAD_BAND:.0f} um band beside the pads")
    for first in macros:
        for second in macros:
            if first["name"] >= second["name"]:
                continue
            a = boxes[first["name"]]
            b = boxes[second["name"]]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if gap < SIDE_HALO - 0.01:
                fault(f"{first['name']} and {second['name']} are {gap:.1f} um apart, less than {SIDE_HALO:.0f} um")
    count = PLAN_MACROS[plan]
    if len(macros) != count:
        fault(f"{len(macros)} macros placed, the plan has {count}")
    if not [f for f in faults if "macro" in f or "halo" in f or "band" in f]:
        passed(f"{len(macros)} macros in R0 or MX with their halos, clear of the pad bands")

    # Hold the macros to the plan's places
    def find(wrapper):
        for macro in macros:
            if re.match(wrapper + r"[./]", macro["name"]):
                return macro, boxes[macro["name"]]
        return None, None
    if core is None or len(macros) != count:
        return
    if plan == "rapla_frm_j":
        check_macros_j(core, find)
        return
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2
    es = [find(f"u_es_ram{index}") for index in range(2)]
    pb = [find(f"u_pb_ram{index}") for index in range(4)]
    df, df_box = find("u_df_ram")
    if None in [macro for macro, _ in es + pb] or df is None:
        fault("the macros are not u_es_ram0/1, u_pb_ram0..3 and u_df_ram")
        return
    if any(DEF_ORIENT[m["orient"]] != "MX" for m, _ in es) or es[0][1][1] != es[1][1][1] or es[0][1][3] > middle_y:
        fault("the elastic store macros are not side by side in MX in the southern half")
    lower = [box for macro, box in pb if DEF_ORIENT[macro["orient"]] == "MX"]
    upper = [box for macro, box in pb if DEF_ORIENT[macro["orient"]] == "R0"]
    if len(lower) != 2 or len(upper) != 2 or max(b[3] for b in lower) + 2 * PIN_HALO > min(b[1] for b in upper):
        fault("the packet buffer macros are not two pairs, MX under R0, facing a shared channel")
    if any(box[2] > middle_x + 0.25 * (core[2] - core[0]) or box[3] < middle_y for _, box in pb):
        fault("the packet buffer macros are not in the northwest half")
    if DEF_ORIENT[df["orient"]] not in ("R0", "MX") or df_box[0] < middle_x or df_box[1] < middle_y:
        fault("the descriptor FIFO is not in the northeast")
    passed("macros stand where the plan puts them")


def check_macros_j(core, find):
    # Rapla-FRM-J: the two banks side by side across the north, pins south onto the channel,
    # the descriptor FIFO on the east below it, and the elastic store row in the south
    earlier = len(faults)
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2
    es = [find(f"u_es_ram{index}") for index in range(2)]
    pb = [find(f"u_pb_ram{index}") for index in range(2)]
    df, df_box = find("u_df_ram")
    if None in [macro for macro, _ in es + pb] or df is None:
        fault("the macros are not u_es_ram0/1, u_pb_ram0/1 and u_df_ram")
        return
    if any(DEF_ORIENT[m["orient"]] != "MX" for m, _ in es) or es[0][1][1] != es[1][1][1] or es[0][1][3] > middle_y:
        fault("the elastic store macros are not side by side in MX in the southern half")
    pb_boxes = [box for _, box in pb]
    if any(DEF_ORIENT[m["orient"]] != "R0" for m, _ in pb) or pb_boxes[0][1] != pb_boxes[1][1] \
            or min(box[1] for box in pb_boxes) < middle_y:
        fault("the packet buffer macros are not side by side in R0 across the northern half")
    channel_floor = min(box[1] for box in pb_boxes) - 2 * PIN_HALO
    below = [box for _, box in es] + [df_box]
    if any(box[3] > channel_floor and box[0] < max(b[2] for b in pb_boxes) and box[2] > min(b[0] for b in pb_boxes)
           for box in below):
        fault("the packet buffer macros do not face a channel of their pin halos")
    if df_box[0] < middle_x or df_box[3] > channel_floor or df_box[1] < max(box[3] for _, box in es):
        fault("the descriptor FIFO is not on the east side between the packet buffer channel and the elastic store")
    if len(faults) == earlier:
        passed("macros stand where the plan puts them")


def check_layers(design, settings):
    print("Checking the routing layers")
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS or SIGNAL_LAYERS.index(low) > SIGNAL_LAYERS.index(high):
        fault(f"signal layers {low} to {high} leave Metal1 to Metal5")
    else:
        passed(f"signal layers {low} to {high} lie within Metal1 to Metal5")
    stray = sorted(set(layer for layer in design["wires"] if layer not in SIGNAL_LAYERS))
    if stray:
        fault(f"signal wires on {', '.join(stray)}")


def check_chains(design, path):
    print("Checking the scan chains")
    chains = []
    members = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                           "length": int(words[4]), "flops": 0})
        elif words[0] == "flop" and chains:
            chains[-1]["flops"] += 1
            members.append(words[1].replace("\\", ""))
    if len(chains) != CHAIN_COUNT:
        fault(f"{len(chains)} chains, the plan {CHAIN_COUNT}")
        return
    lengths = [chain["flops"] for chain in chains]
    if max(lengths) - min(lengths) > CHAIN_SPREAD:
        fault(f"chain lengths run from {min(lengths)} to {max(lengths)}, more than {CHAIN_SPREAD} apart")
    else:
        passed(f"{CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)} flops")
    for chain in chains:
        index = chain["index"]
        if chain["length"] != chain["flops"]:
            fault(f"chain {index} claims {chain['length']} flops and lists {chain['flops']}")
        if chain["scan_in"] != f"line_data[{index}]" or chain["scan_out"] != f"pkt_data[{index}]":
            fault(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
    scan_flops = set(c["name"] for c in design["components"] if c["master"] == "sg13g2_sdfrbpq_1")
    if scan_flops != set(members):
        fault(f"{len(scan_flops - set(members))} scan flops are in no chain, "
              f"{len(set(members) - scan_flops)} chain members are no scan flop")
    elif len(members) != len(set(members)):
        fault("a flop stands in two chains")
    else:
        passed(f"every one of {len(scan_flops)} scan flops stands in exactly one chain")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pads", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--plan", choices=sorted(PLAN_MACROS), default="rapla_frm")
    arguments = parser.parse_args()

    settings = read_makefile_settings(arguments.config)
    sizes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    order = read_pad_order(arguments.pads)

    core = check_core(design, settings, sizes, arguments.utilization)
    check_pads(design, order, sizes)
    check_macros(design, sizes, core, arguments.plan)
    check_layers(design, settings)
    if arguments.chains:
        check_chains(design, arguments.chains)

    if faults:
        print(f"Floorplan check: {len(faults)} faults")
        return 1
    print("Floorplan check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
