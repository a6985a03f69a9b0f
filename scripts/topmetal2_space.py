# TopMetal2 wide-line space

import argparse
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

# Read the top metal of the named cell
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    print(f"FAIL cannot read {args.gds}: {error}")
    sys.exit(1)
cell = layout.cell(args.top)
if cell is None:
    print(f"FAIL {args.gds} has no cell {args.top}")
    sys.exit(1)
dbu = layout.dbu
metal = db.Region(cell.begin_shapes_rec(layout.layer(*TOP_METAL2)))
metal.merge()
if metal.is_empty():
    print(f"FAIL {args.gds} has no TopMetal2 shapes in {args.top}")
    sys.exit(1)
print(f"TopMetal2: {metal.count()} merged shapes in {args.top}")

# Find the spaces under 5 um with a parallel run over 50 um
# The pairs are taken on the whole layer, so that a space between two nets and a notch
# within one net both count, and then kept where one side belongs to a line wider than
# 5 um. A line is wide where an opening by half that width leaves it in place.
half_wide = round(WIDE_UM / 2 / dbu)
wide_edges = metal.sized(-half_wide).sized(half_wide).edges()
pairs = metal.space_check(round(SPACE_UM / dbu), False, db.Metrics.Projection, None, round(RUN_UM / dbu) + 1, None)
markers = []
for pair in pairs.each():
    on_wide = any((db.Edges([edge]) & wide_edges).length() > 0 for edge in (pair.first, pair.second))
    if on_wide:
        markers.append(pair)
print(f"TopMetal2: {pairs.count()} spaces under {SPACE_UM} um over runs of more than {RUN_UM} um, "
      f"{len(markers)} beside a line wider than {WIDE_UM} um")

# Report each marker at the centre of its pair
lines = []
for pair in markers:
    box = pair.bbox()
    centre_x = (box.left + box.right) / 2 * dbu
    centre_y = (box.bottom + box.top) / 2 * dbu
    run = max(pair.first.length(), pair.second.length()) * dbu
    space = pair.distance() * dbu
    lines.append(f"TM2.bR at ({centre_x:.2f}, {centre_y:.2f}): space {space:.2f} um over a run of {run:.2f} um")
with open(args.report, "w") as report:
    report.write("".join(line + "\n" for line in lines))
for line in lines:
    print(line)
if markers:
    print(f"FAIL {len(markers)} TM2.bR markers in {args.top}")
    sys.exit(1)
print(f"PASS no TM2.bR marker in {args.top}")
