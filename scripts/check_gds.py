# Outline and keep-out of the hand-off GDS, printed for scripts/check_handoff.tcl
#
# Run as klayout -zz -r scripts/check_gds.py -rd gds=FILE -rd tech=LYT
#   -rd keepout="X0 Y0 X1 Y1" -rd layers="M1 M2 ..." (microns)

import re
import sys

import klayout.db as db

layout = db.Layout()
layout.read(gds)

tops = layout.top_cells()
print("top " + " ".join(cell.name for cell in tops))
if len(tops) != 1:
    sys.exit(1)
top = tops[0]

# GDS layer numbers from the kit's layer map
with open(tech) as stream:
    technology = stream.read()
layer_map = {}
for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology):
    layer_map[name] = (int(number), int(datatype))
if "DIEAREA" not in layer_map:
    print("no DIEAREA in the layer map of " + tech)
    sys.exit(1)


def layer_index(name):
    number, datatype = layer_map[name]
    return layout.find_layer(number, datatype)


# Outline
index = layer_index("DIEAREA")
if index is None or top.bbox_per_layer(index).empty():
    print("no outline shape")
    sys.exit(1)
outline = top.dbbox_per_layer(index)
print("outline %.3f %.3f %.3f %.3f" % (outline.left, outline.bottom, outline.right, outline.top))

# Cells and lower-layer metal inside the keep-out
x0, y0, x1, y1 = (float(value) for value in keepout.split())
area = db.DBox(x0, y0, x1, y1)
# The DEF reader makes each via a cell named VIA_*
cells = [instance.cell.name for instance in top.each_overlapping_inst(area)]
cells = [name for name in cells if not name.startswith("VIA_")]
print("cells %d %s" % (len(cells), " ".join(sorted(set(cells))[:5])))

for name in layers.split():
    count = 0
    for purpose in (name, name + ".PIN"):
        if purpose not in layer_map:
            continue
        index = layer_index(purpose)
        if index is None:
            continue
        shapes = top.begin_shapes_rec_overlapping(index, area)
        while not shapes.at_end():
            count += 1
            shapes.next()
    print("shapes %s %d" % (name, count))
