import sys

import pya

# gds_file is set by klayout's -rd option and is rewritten in place.
top_name = "kauai_dsp"


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


def um(value):
    return int(round(value / layout.dbu))


def shapes_near(index, area):
    iterator = pya.RecursiveShapeIterator(layout, top, index, area, True)
    return pya.Region(iterator).merged()


layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
if top is None:
    fail("no cell " + top_name + " in " + gds_file)

# ACTIV FILLER
# Earlier filler in the top cell is removed first, so that a second run gives
# the same layout.
activ_filler = layout.layer(1, 22)
top.shapes(activ_filler).clear()

# FREE AREA
# Filler goes only where no cell lies, since sign-off allows no device layer
# over a cell. Via cells from the DEF carry metal only and are left out.
outlines = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        outlines.insert(instance.bbox())
outlines.merge()

# The filler keeps 1 um from the die edge for whatever the chip abuts there.
die = top.bbox()
free = (pya.Region(die.enlarged(-um(1.0), -um(1.0))) - outlines).merged()

# KEEP-OUTS
# Spacings of the kit's Activ:filler rules (AFil.c, c1, d, e, i), each taken
# from the shapes of the cells next to the free area.
near = free.sized(um(2.0))
spacings = [
    ((1, 0), 0.42),
    ((1, 23), 0.0),
    ((5, 0), 1.1),
    ((6, 0), 1.1),
    ((26, 0), 1.0),
    ((31, 0), 1.0),
    ((32, 0), 1.0),
    ((46, 21), 1.5),
]
keep_out = pya.Region()
for (number, datatype), spacing in spacings:
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    keep_out += shapes_near(index, near).sized(um(spacing))
fill_area = (free - keep_out).merged()

# TILES
# Large squares first, then smaller tiles in what is left, 0.6 um apart.
# Every tile lies within the filler's width limits (AFil.a, a1) and keeps its
# spacing (AFil.b).
space = um(0.6)
tiles = [(4.8, 4.8), (4.8, 2.4), (2.4, 4.8), (2.4, 2.4), (1.2, 2.4), (2.4, 1.2)]
remaining = fill_area
for width, height in tiles:
    tile = layout.create_cell("ACTIV_FILL_TILE")
    box = pya.Box(0, 0, um(width), um(height))
    tile.shapes(activ_filler).insert(box)
    left = pya.Region()
    top.fill_region(remaining, tile.cell_index(), box, pya.Vector(box.width() + space, 0),
                    pya.Vector(0, box.height() + space), None, left, pya.Vector(space, space), None,
                    pya.Box())

    # The tiles are flattened into the top cell, where sign-off expects fill.
    for instance in list(top.each_inst()):
        if instance.cell_index == tile.cell_index():
            instance.flatten()
    layout.delete_cell(tile.cell_index())
    remaining = left.merged()

count = top.shapes(activ_filler).size()
if count == 0:
    fail("no Activ filler placed")
layout.write(gds_file)
print("wrote %s with %d Activ filler squares" % (gds_file, count))
