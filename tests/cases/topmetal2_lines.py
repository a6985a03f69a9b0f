# TopMetal2 lines for the wide-line space check

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell(sys.argv[2])
metal = layout.layer(134, 0)

# Draw one pair that breaks TM2.bR and three that keep it
# 10 um lines 3 um apart over 60 um break it. The same lines 5 um apart, 3.2 um lines
# 3 um apart and 10 um lines 3 um apart over 40 um keep it.
pairs = [(0, 10.0, 3.0, 60.0), (200, 10.0, 5.0, 60.0), (400, 3.2, 3.0, 60.0), (600, 10.0, 3.0, 40.0)]
for x, width, space, run in pairs:
    cell.shapes(metal).insert(db.DBox(x, 0, x + run, width))
    cell.shapes(metal).insert(db.DBox(x, width + space, x + run, 2 * width + space))
layout.write(sys.argv[1])
print(f"wrote {len(pairs)} pairs of TopMetal2 lines to {sys.argv[1]}")
