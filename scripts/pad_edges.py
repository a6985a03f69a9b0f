#!/usr/bin/env python3
# Output pad edges into the board load

import argparse
import os
import sys
import time

from liberty import LibertyError, cells, parse, table

CORNERS = {
    "slow": "sg13g2_io_slow_1p08V_3p0V_125C.lib",
    "typical": "sg13g2_io_typ_1p2V_3p3V_25C.lib",
    "fast": "sg13g2_io_fast_1p32V_3p6V_m40C.lib",
}
ARCS = ["cell_rise", "cell_fall", "rise_transition", "fall_transition"]
started = time.time()


def progress(message):
    print(f"pad_edges: {message} ({time.time() - started:.1f} s)", flush=True)


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def output_pin(cell, name):
    for group in cell.all("pin"):
        if name in group.args and group.attributes.get("direction") == "output":
            return group
    return None


def measure(library, cell, point, input_pin, output):
    """Delay, edge and internal energy of the input-to-pad arc at one point."""
    pin = output_pin(cell, output)
    if pin is None:
        raise LibertyError(f"{cell.args[0]} has no output pin {output}")
    arcs = [group for group in pin.all("timing") if group.attributes.get("related_pin") == input_pin]
    if len(arcs) != 1:
        raise LibertyError(f"{cell.args[0]}: expected one arc from {input_pin} to {output}, found {len(arcs)}")
    figures = {}
    for arc in ARCS:
        groups = arcs[0].all(arc)
        if len(groups) != 1:
            raise LibertyError(f"{cell.args[0]}: no single {arc} table from {input_pin}")
        figures[arc] = table(library, groups[0]).lookup(**point)

    # Add the energy drawn from every supply on each edge
    figures["rise_energy"] = figures["fall_energy"] = None
    for group in pin.all("internal_power"):
        if group.attributes.get("related_pin") != input_pin:
            continue
        for edge in ("rise", "fall"):
            for power in group.all(f"{edge}_power"):
                energy = table(library, power).lookup(**point)
                figures[f"{edge}_energy"] = (figures[f"{edge}_energy"] or 0.0) + energy
    figures["max_capacitance"] = float(pin.attributes["max_capacitance"]) if "max_capacitance" in pin.attributes else None
    return figures


def energy_text(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Delay, edge and energy of output pads into a board load")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "ihp-sg13g2", "libs.ref", "sg13g2_io", "lib"))
    parser.add_argument("--cells", nargs="+", default=["sg13g2_IOPadOut30mA", "sg13g2_IOPadOut16mA"])
    parser.add_argument("--load", type=float, default=10.0, help="board load in pF")
    parser.add_argument("--slew", type=float, default=0.25, help="input transition at c2p in ns")
    parser.add_argument("--input-pin", default="c2p")
    parser.add_argument("--output-pin", default="pad")
    parser.add_argument("--output", help="text table to write as well")
    args = parser.parse_args()

    point = {"slew": args.slew, "load": args.load}
    rows = []
    notes = []
    thresholds = set()
    for corner, name in CORNERS.items():
        path = os.path.join(args.lib_dir, name)
        try:
            library = parse(path)
        except (OSError, LibertyError) as error:
            fail(f"{corner}: {error}")
        found = cells(library)
        thresholds.add(tuple(library.attributes.get(f"slew_{end}_threshold_pct_{edge}", "?")
                             for end in ("lower", "upper") for edge in ("rise", "fall")))
        progress(f"{corner}: read {len(found)} cells from {name}")
        for cell_name in args.cells:
            if cell_name not in found:
                fail(f"{corner}: no cell {cell_name} in {name}")
            try:
                figures = measure(library, found[cell_name], point, args.input_pin, args.output_pin)
            except LibertyError as error:
                fail(f"{corner}: {cell_name}: {error}")
            rows.append((corner, cell_name, figures))
            limit = figures["max_capacitance"]
            if limit is not None and args.load > limit:
                notes.append(f"{corner} {cell_name}: {args.load:g} pF lies above max_capacitance "
                             f"{limit:.2f} pF, inside the tables")

    # Write the table
    header = ["Corner", "Pad", "Delay rise", "Delay fall", "Edge rise", "Edge fall", "Energy rise", "Energy fall"]
    lines = [[corner, cell_name,
              f"{figures['cell_rise']:.2f}", f"{figures['cell_fall']:.2f}",
              f"{figures['rise_transition']:.2f}", f"{figures['fall_transition']:.2f}",
              energy_text(figures["rise_energy"]), energy_text(figures["fall_energy"])]
             for corner, cell_name, figures in rows]
    widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_row(row):
        return "  ".join(text.ljust(width) if column < 2 else text.rjust(width)
                         for column, (text, width) in enumerate(zip(row, widths))).rstrip()

    edges = " and ".join(f"{lower}% to {upper}%" if lower == lower_fall and upper == upper_fall
                         else f"{lower}% to {upper}% rising, {lower_fall}% to {upper_fall}% falling"
                         for lower, lower_fall, upper, upper_fall in sorted(thresholds))
    text = [f"{args.input_pin} to {args.output_pin} into {args.load:g} pF with {args.slew:g} ns at {args.input_pin}. "
            f"Delays and edges ({edges}) in ns, internal energy per edge in pJ.", "",
            rule, format_row(header), rule] + [format_row(row) for row in lines] + [rule]
    text += [""] + notes if notes else []
    print("\n".join(text))
    if args.output:
        with open(args.output, "w") as stream:
            stream.write("\n".join(text) + "\n")
        progress(f"wrote {args.output}")


if __name__ == "__main__":
    main()
