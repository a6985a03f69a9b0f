#!/usr/bin/env python3
"""Wires that an ECO changed"""

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_nets(path):
    """Routing text of each signal net, the clock nets, and the DEF's units"""
    nets = {}
    clocks = set()
    units = None
    name = None
    text = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
                text = []
                nets[name] = text
            elif name is not None:
                text.append(line.strip())
            # The writer puts USE CLOCK on the net's first line or on one of its own
            if name is not None and re.search(r"\+ USE CLOCK\b", line):
                clocks.add(name)
    if units is None:
        raise SystemExit(f"FAIL, {path} gives no DEF units")
    return nets, clocks, units


def segments(lines):
    """Wire segments of a net, as (layer, x0, y0, x1, y1)"""
    found = []
    for line in lines:
        match = re.match(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW)\s+(\S+)(.*)", line)
        if not match:
            continue
        layer, rest = match.groups()
        points = []
        for x, y in POINT.findall(rest):
            last = points[-1] if points else (None, None)
            points.append((int(last[0]) if x == "*" else int(x), int(last[1]) if y == "*" else int(y)))
        for start, end in zip(points, points[1:]):
            found.append((layer,) + start + end)
    return found


def length(segment):
    _, x0, y0, x1, y1 = segment
    return abs(x1 - x0) + abs(y1 - y0)


def main():
    parser = argparse.ArgumentParser(description="Report the nets and layers whose wires differ between two DEFs")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    before, clocks, units = read_nets(args.before)
    after, after_clocks, _ = read_nets(args.after)
    clocks |= after_clocks
    print(f"eco_wires: {len(before)} nets before, {len(after)} after", flush=True)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    removed = defaultdict(int)
    added = defaultdict(int)
    layer_nets = defaultdict(set)
    net_lengths = {}
    for name in changed:
        old = set(segments(before.get(name, [])))
        new = set(segments(after.get(name, [])))
        for segment in old - new:
            removed[segment[0]] += length(segment)
            layer_nets[segment[0]].add(name)
        for segment in new - old:
            added[segment[0]] += length(segment)
            layer_nets[segment[0]].add(name)
        net_lengths[name] = (sum(map(length, old)), sum(map(length, old - new)), sum(map(length, new - old)))
    layers = sorted(set(removed) | set(added))
    changed_clocks = [name for name in changed if name in clocks]
    with open(args.report, "w") as report:
        report.write(f"nets whose wires changed: {len(changed)}, clock nets among them: {len(changed_clocks)}\n")
        for name in changed:
            state = "new" if name not in before else "removed" if name not in after else "rerouted"
            kind = "clock" if name in clocks else "signal"
            total, cut, put = (value / units for value in net_lengths[name])
            report.write(f"net {name} {kind} {state}, {total:.1f} um before, {cut:.1f} um removed, {put:.1f} um added\n")
        report.write("layer, wire removed (um), wire added (um), signal nets, clock nets\n")
        for layer in layers:
            clock_count = len(layer_nets[layer] & clocks)
            signal_count = len(layer_nets[layer]) - clock_count
            report.write(f"layer {layer} {removed[layer] / units:.1f} {added[layer] / units:.1f} {signal_count} {clock_count}\n")
        for name in changed_clocks:
            touched = sorted(layer for layer in layers if name in layer_nets[layer])
            report.write(f"clock net {name} on {', '.join(touched)}\n")
    print(f"eco_wires: {len(changed)} nets changed ({len(changed_clocks)} clock nets), "
          f"on {', '.join(layers) if layers else 'no layer'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
