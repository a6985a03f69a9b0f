# Activ, GatPoly and metal fill

# Run as: klayout -zz -r gds_fill.py -rd input=IN.gds -rd output=OUT.gds
# The fill goes into the top cell, inside the seal ring, as cells of its own.

import sys
import time

import klayout.db as db

layout = db.Layout()
layout.read(input)  # noqa: F821 (set by -rd)
top = layout.top_cell()
started = time.time()


def um(value):
    return int(round(value / layout.dbu))


# Leave out the inside of macros and pad cells, which only their outlines stand for
# Their metal is dense and would take most of the run to flatten.
blocks = {instance.cell.name for instance in top.each_inst()
          if instance.cell.name != "sealring" and instance.bbox().height() > um(10.0)}


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    iterator = top.begin_shapes_rec(index)
    for name in blocks:
        iterator.unselect_cells(name)
    region = db.Region(iterator)
    region.merge()
    return region


def grown(layer, datatype, distance):
    region = shapes(layer, datatype)
    if distance > 0:
        region = region.sized(um(distance))
    return region


def fill_cell(name, boxes):
    cell = layout.create_cell(name)
    for (layer, datatype), box in boxes:
        cell.shapes(layout.layer(layer, datatype)).insert(box)
    return cell


def report(message):
    print(f"fill: {message} ({time.time() - started:.0f} s)")
    sys.stdout.flush()


# Fill only inside the seal ring, and keep off the bond pads' openings
# The openings lie inside the bond pads, whose outlines the keep-outs below hold too.
seal = shapes(39, 0)
inside = seal.holes()
inside.merge()
if inside.is_empty():
    sys.exit("fill: no seal ring found in the top cell")
pad_openings = grown(9, 0, 5.0) + grown(41, 0, 5.0)
report(f"fill area {inside.area() * layout.dbu ** 2 / 1e6:.3f} mm2 inside the seal ring")

# Fill Activ with GatPoly bars across each square
# The kit allows Activ fill up to 5 um wide and GatPoly fill that crosses it with an end
# cap. Every tile keeps 1.1 um, the larger spacing that either layer asks for, from the
# outline of every cell, since only the cells hold Activ, GatPoly, contacts and wells,
# and from the seal ring's device layers, which reach inside its own edge. Bars of 2.0 um
# bring GatPoly over the kit's global 15 %, which bars of 1.4 um missed by 0.16 points on
# the 2,560 um die.
square = 5.0
cap = 0.3
bar = 2.0
tile = fill_cell("fill_activ_tile", [
    ((1, 22), db.Box(0, 0, um(square), um(square))),
    ((5, 22), db.Box(-um(cap), um((square - bar) / 2), um(square + cap), um((square + bar) / 2))),
])
outlines = db.Region()
block_outlines = db.Region()
for instance in top.each_inst():
    if instance.cell.name != "sealring":
        outlines.insert(instance.bbox())
    if instance.cell.name in blocks:
        block_outlines.insert(instance.bbox())
outlines.merge()
block_outlines.merge()
seal_shapes = db.Region()
for layer, datatype in ((1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)):
    index = layout.find_layer(layer, datatype)
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_all_cells()
        iterator.select_cells("sealring")
        seal_shapes.insert(iterator)
seal_shapes.merge()
keep_out = (outlines + seal_shapes).sized(um(1.1)) + shapes(1, 23) + shapes(5, 23) + pad_openings
region = inside - keep_out
report("Activ and GatPoly keep-out done")
top.fill_region(region, tile.cell_index(), db.Box(-um(cap), 0, um(square + cap), um(square)),
                db.Vector(um(square + 2 * cap + 1.0), 0), db.Vector(0, um(square + 1.0)),
                db.Point(0, 0), None, db.Vector(0, 0), None)
report("Activ and GatPoly filled")

# Fill each lower metal with squares
# Squares of 1.6 um at a 2.05 um pitch bring Metal2 over the kit's global 35 %, which
# a 1.8 um pitch missed by 2.5 points, and keep every 800 um window well under 75 %.
# They keep 0.42 um from the metal of the layer.
metal_square = 1.6
metal_pitch = 2.05
for layer in (8, 10, 30, 50, 67):
    square_cell = fill_cell(f"fill_metal_{layer}", [((layer, 22), db.Box(0, 0, um(metal_square), um(metal_square)))])
    keep_out = (grown(layer, 0, 0.42) + grown(layer, 2, 0.42) + grown(layer, 22, 0.42) + grown(26, 0, 1.0)
                + shapes(layer, 23) + shapes(layer, 24) + shapes(160, 0) + block_outlines.sized(um(1.0)))
    region = inside - keep_out
    top.fill_region(region, square_cell.cell_index(), db.Box(0, 0, um(metal_square), um(metal_square)),
                    db.Vector(um(metal_pitch), 0), db.Vector(0, um(metal_pitch)), db.Point(0, 0), None,
                    db.Vector(0, 0), None)
    report(f"layer {layer} filled")

layout.write(output)  # noqa: F821 (set by -rd)
report(f"wrote {output}")  # noqa: F821
