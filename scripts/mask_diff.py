#!/usr/bin/env python3
# Mask layer comparison of two GDS files

import argparse
import glob
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

THREADS = 4
WINDOW_SHARE = 0.1
started = time.time()


def progress(message):
    print(f"mask_diff: {message} ({time.time() - started:.1f} s)", flush=True)


def read_kit_names(pdk_root):
    names = {}
    pattern = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "*.lyp")
    for path in sorted(glob.glob(pattern)):
        for entry in ElementTree.parse(path).getroot().iter("properties"):
            name = entry.findtext("name")
            source = entry.findtext("source") or ""
            if not name or "/" not in source:
                continue
            layer, datatype = source.split("@")[0].split("/")
            if layer.strip().isdigit() and datatype.strip().isdigit():
                names.setdefault((int(layer), int(datatype)), name.strip())
    return names


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path}: expected one top cell, found {len(tops)}")
    return layout, tops[0]


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def text_layers(layout):
    found = set()
    for index in layout.layer_indexes():
        if any(next(cell.shapes(index).each(db.Shapes.STexts), None) for cell in layout.each_cell()):
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


class HierarchyCompare:
    """Layers whose shapes or placements differ anywhere below the two top cells"""

    def __init__(self, before, after):
        self.layouts = {"before": before, "after": after}
        self.subtree_layers = {}
        self.windows = defaultdict(list)
        self.whole = set()
        self.labels = set()
        self.layer = None
        self.at_top = False
        self.top_index = None
        self.text_layers = text_layers(before) | text_layers(after)
        self.errors = []
        self.diff = db.LayoutDiff()
        self.diff.on_begin_cell = self.guard(self.begin_cell, 2)
        self.diff.on_begin_layer = self.guard(self.begin_layer, 3)
        for kind in ("polygon", "box", "path", "edge"):
            setattr(self.diff, f"on_{kind}_in_a_only", self.guard(self.shape_differs, 2))
            setattr(self.diff, f"on_{kind}_in_b_only", self.guard(self.shape_differs, 2))
        self.diff.on_begin_text_differences = self.guard(self.texts_differ, 0)
        self.diff.on_instance_in_a_only = self.guard(lambda instance, _: self.instance_differs("before", instance), 2)
        self.diff.on_instance_in_b_only = self.guard(lambda instance, _: self.instance_differs("after", instance), 2)
        self.diff.on_cell_in_a_only = self.guard(lambda cell: self.cell_differs("before", cell.cell_index()), 1)
        self.diff.on_cell_in_b_only = self.guard(lambda cell: self.cell_differs("after", cell.cell_index()), 1)

    def guard(self, handler, count):
        # Keep exceptions for later, because KLayout only prints a warning for one raised in an event
        # The wrapper must declare its arguments, since KLayout passes only as many as it names.
        def call(*arguments):
            try:
                handler(*arguments)
            except Exception as error:
                self.errors.append(error)
        wrappers = {0: lambda: call(), 1: lambda a: call(a), 2: lambda a, b: call(a, b),
                    3: lambda a, b, c: call(a, b, c)}
        return wrappers[count]

    def run(self, top_before, top_after, one_sided):
        # Verbose is needed for the per-shape and per-instance events; nothing is printed from Python
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
                 | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons)
        self.top_index = top_before.cell_index()
        equal = self.diff.compare(top_before, top_after, flags, 0)
        if self.errors:
            raise RuntimeError(f"hierarchy comparison failed: {self.errors[0]}")

        # Stop when the two files differ in some way that no layer accounts for
        if not equal and not (self.suspects() | self.labels | one_sided):
            raise RuntimeError("hierarchy comparison found a difference it could not place on a layer")

    def suspects(self):
        return self.whole | set(self.windows)

    def window(self, key):
        """Area of the top cell holding every difference on a layer, or None if unknown"""
        if key in self.whole or key not in self.windows:
            return None
        return db.Region(self.windows[key]).merged()

    def begin_cell(self, cell_before, cell_after):
        self.at_top = cell_before is not None and cell_before.cell_index() == self.top_index

    def begin_layer(self, info, *_):
        self.layer = (info.layer, info.datatype)

    def shape_differs(self, shape, _):
        if self.at_top:
            self.windows[self.layer].append(shape.bbox())
        else:
            self.whole.add(self.layer)

    def texts_differ(self):
        self.labels.add(self.layer)

    def instance_differs(self, side, instance):
        layout = self.layouts[side]
        for key, index in self.layers_below(side, instance.cell_index):
            if self.at_top:
                self.windows[key].append(instance.bbox_per_layer(layout, index))
            else:
                self.whole.add(key)
        self.labels |= {key for key, _ in self.layers_below(side, instance.cell_index)} & self.text_layers

    def cell_differs(self, side, cell_index):
        layers = {key for key, _ in self.layers_below(side, cell_index)}
        self.whole |= layers
        self.labels |= layers & self.text_layers

    def layers_below(self, side, cell_index):
        if (side, cell_index) not in self.subtree_layers:
            layout = self.layouts[side]
            cell = layout.cell(cell_index)
            found = []
            for index in layout.layer_indexes():
                if not cell.bbox(index).empty():
                    info = layout.get_info(index)
                    found.append(((info.layer, info.datatype), index))
            self.subtree_layers[(side, cell_index)] = found
        return self.subtree_layers[(side, cell_index)]


def flat_labels(top, index):
    if index is None:
        return Counter()
    labels = Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        labels[(text.string, text.x, text.y)] += 1
        iterator.next()
    return labels


def xor_layer(store, before, after, key, window):
    index_before = before["keys"].get(key)
    index_after = after["keys"].get(key)
    if index_before is None:
        return db.Region(after["top"].begin_shapes_rec(index_after), store).merged()
    if index_after is None:
        return db.Region(before["top"].begin_shapes_rec(index_before), store).merged()
    if window is not None:
        # Clip both sides to the window, which holds every difference on this layer
        clipped = []
        for side, index in ((before, index_before), (after, index_after)):
            layout = side["top"].layout()
            iterator = db.RecursiveShapeIterator(layout, side["top"], index, window, True)
            clipped.append(db.Region(iterator) & window)
        return clipped[0] ^ clipped[1]
    region_before = db.Region(before["top"].begin_shapes_rec(index_before), store)
    region_after = db.Region(after["top"].begin_shapes_rec(index_after), store)
    return region_before ^ region_after


def resolve(request, kit_names, present):
    """GDS layer/datatype pairs that a --unchanged argument names, or None if unknown"""
    text = request.strip()
    numeric = text.replace("/", ".").split(".")
    if all(part.isdigit() for part in numeric) and len(numeric) in (1, 2):
        layer = int(numeric[0])
        if len(numeric) == 2:
            return {(layer, int(numeric[1]))}
        return {key for key in present if key[0] == layer}
    base, _, purpose = text.partition(".")
    numbers = {key[0] for key, name in kit_names.items() if name.split(".")[0].lower() == base.lower()}
    if not numbers:
        return None
    if not purpose:
        return {key for key in present if key[0] in numbers}
    if purpose.isdigit():
        return {(number, int(purpose)) for number in numbers}
    found = {key for key, name in kit_names.items() if name.lower() == text.lower()}
    return found or None


def main():
    parser = argparse.ArgumentParser(description="Compare the mask layers of two GDS files")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--unchanged", nargs="*", default=[], metavar="LAYER",
                        help="kit name (Activ), NAME.DATATYPE (Metal1.filler, Metal1.22) or L/D")
    parser.add_argument("--xor-all", action="store_true",
                        help="XOR every layer, even where the hierarchies hold identical shapes")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    # Remove an old report, so that a failed run leaves none behind
    if os.path.exists(args.report):
        os.remove(args.report)

    kit_names = read_kit_names(args.pdk_root)
    if not kit_names:
        print(f"mask_diff: warning, no layer properties found under {args.pdk_root}, layers go by number")

    # Read both files
    layout_before, top_before = read_layout(args.before)
    progress(f"read {args.before}, top cell {top_before.name}")
    layout_after, top_after = read_layout(args.after)
    progress(f"read {args.after}, top cell {top_after.name}")
    if abs(layout_before.dbu - layout_after.dbu) > 1e-12:
        raise RuntimeError(f"database units differ: {layout_before.dbu} and {layout_after.dbu}")
    dbu = layout_before.dbu
    before = {"top": top_before, "keys": layer_keys(layout_before)}
    after = {"top": top_after, "keys": layer_keys(layout_after)}
    present = sorted(set(before["keys"]) | set(after["keys"]))

    # Find the layers that need a geometric XOR
    # A layer whose shapes and placements match cell by cell is equal when flattened too, so
    # only the rest go through the XOR, which can take half a minute per layer on the full die.
    one_sided = {key for key in present if key not in before["keys"] or key not in after["keys"]}
    hierarchy = None
    if args.xor_all:
        suspects = set(present)
        label_suspects = text_layers(layout_before) | text_layers(layout_after)
    else:
        progress("comparing the two hierarchies cell by cell")
        hierarchy = HierarchyCompare(layout_before, layout_after)
        hierarchy.run(top_before, top_after, one_sided)
        suspects = (hierarchy.suspects() | one_sided) & set(present)
        label_suspects = (hierarchy.labels | one_sided) & set(present)
        progress(f"hierarchy compared, {len(suspects)} of {len(present)} layers need an XOR")
    die_area = top_before.bbox().area()

    # Compare each layer
    store = db.DeepShapeStore()
    store.threads = THREADS
    results = []
    for number, key in enumerate(present, 1):
        name = kit_names.get(key, "-")
        title = f"{key[0]}/{key[1]}" if name == "-" else f"{name} {key[0]}/{key[1]}"
        result = {"key": key, "name": name, "title": title, "area": 0.0, "polygons": 0, "labels": 0, "box": None}
        if key in suspects:
            # Use a local XOR only where the differences cover a small part of the die
            # A flat XOR over a large window is slower than the hierarchical one.
            window = hierarchy.window(key) if hierarchy else None
            if window is not None and window.area() > WINDOW_SHARE * die_area:
                window = None
            difference = xor_layer(store, before, after, key, window)
            result["method"] = "xor" if window is None else "local xor"
            if not difference.is_empty():
                result["area"] = difference.area() * dbu * dbu
                result["polygons"] = difference.count()
                result["box"] = difference.bbox().to_dtype(dbu)
        else:
            result["method"] = "hierarchy"
        if key in label_suspects:
            labels_before = flat_labels(top_before, before["keys"].get(key))
            labels_after = flat_labels(top_after, after["keys"].get(key))
            result["labels"] = sum(((labels_before - labels_after) + (labels_after - labels_before)).values())
        result["changed"] = result["polygons"] > 0 or result["labels"] > 0
        results.append(result)
        state = "changed" if result["changed"] else "unchanged"
        progress(f"layer {number}/{len(present)} {title} {state} by {result['method']}")

    # Check the layers that must not change
    failures = []
    for request in args.unchanged:
        keys = resolve(request, kit_names, present)
        if keys is None:
            failures.append(f"FAIL {request}: not a kit layer name or layer number")
            continue
        keys &= set(present)
        if not keys:
            failures.append(f"FAIL {request}: in neither file")
            continue
        for result in results:
            if result["key"] in keys and result["changed"]:
                failures.append(f"FAIL {request}: {result['title']} changed")

    # Write the report
    changed = [result for result in results if result["changed"]]
    lines = [
        f"before: {args.before} (top cell {top_before.name})",
        f"after: {args.after} (top cell {top_after.name})",
        "method hierarchy: identical polygons and placements in every cell, so no XOR was needed",
        "method xor: flattened geometry of the top cell compared by XOR",
        "method local xor: the same, inside the boxes of the differing shapes and instances only",
    ]
    if args.unchanged:
        lines.append(f"must not change: {' '.join(args.unchanged)}")
    lines += [
        "",
        f"{'layer':<22} {'gds':>7}  {'state':<9} {'method':<10} {'xor um2':>12} {'polygons':>9} {'labels':>7}"
        "  difference box (um)",
    ]
    for result in results:
        key = result["key"]
        state = "changed" if result["changed"] else "unchanged"
        box = ""
        if result["box"] is not None:
            area_box = result["box"]
            box = f"({area_box.left:.3f}, {area_box.bottom:.3f}) to ({area_box.right:.3f}, {area_box.top:.3f})"
        area = f"{result['area']:.4f}" if result["polygons"] else "-"
        polygons = result["polygons"] or "-"
        labels = result["labels"] or "-"
        lines.append(f"{result['name']:<22} {key[0]:>4}/{key[1]:<2}  {state:<9} {result['method']:<10} "
                     f"{area:>12} {polygons:>9} {labels:>7}  {box}".rstrip())
    lines.append("")
    lines.append(f"summary: {len(changed)} changed layers, {len(results) - len(changed)} unchanged layers")
    if changed:
        lines.append("changed: " + ", ".join(result["title"] for result in changed))
    lines.extend(failures)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")

    for line in failures:
        print(line)
    progress(f"{len(changed)} changed layers, {len(results) - len(changed)} unchanged, report in {args.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"mask_diff: error: {error}", file=sys.stderr)
        sys.exit(2)
