# ==============================================================================
# gds_complete.py  Metal that the stream lost, put back from the database
# ==============================================================================

# Run in KLayout's Python ($PYTHON_EXE):
#   python flow/gds_complete.py GDS WIRES LYT
#
# WIRES is the rectangle list of gds_wires.py. Each rectangle is compared
# with the stream's routing metal of its layer (the top cell's own shapes
# and its vias, flattened; the cells' metal does not count, since a wire
# of the database is drawn outside them), and
# what the stream lacks is added to the top cell on that layer's drawing
# purpose from the technology's DEF layer map. The GDS is written again in
# place. A second run finds nothing to add.

import re
import sys

import klayout.db as db

gds, wires, lyt = sys.argv[1:4]


def fail(message):
    print(f"gds_complete: FAIL, {message}")
    sys.exit(1)


with open(lyt) as stream:
    text = stream.read()
layers = dict(re.findall(r"'(M\d) : (\d+/\d+)'", text))
if not layers:
    fail(f"no metal layers in the layer map of {lyt}")

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
rectangles = []
scale = None
with open(wires) as stream:
    for line in stream:
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if fields[0] == "dbu":
            scale = int(fields[1])
            continue
        if len(fields) != 6:
            fail(f"unread line in {wires}: {line.strip()}")
        rectangles.append((fields[0], fields[1], *map(int, fields[2:])))
if scale is None:
    fail(f"no database unit in {wires}")

added = 0
nets = set()
for net, name, x0, y0, x1, y1 in rectangles:
    if name not in layers:
        fail(f"layer {name} of net {net} is not in the layer map")
    number, datatype = map(int, layers[name].split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        fail(f"the stream has no layer {name} ({number}/{datatype})")
    box = db.DBox(x0 / scale, y0 / scale, x1 / scale, y1 / scale)
    wanted = db.Region(box.to_itype(layout.dbu))
    present = db.Region()
    shapes = top.begin_shapes_rec_touching(index, box)
    while not shapes.at_end():
        owner = shapes.cell()
        if owner.cell_index() == top.cell_index() or owner.name.startswith("VIA_"):
            present.insert(shapes.shape().polygon.transformed(shapes.trans()))
        shapes.next()
    missing = wanted - present
    if not missing.is_empty():
        top.shapes(index).insert(missing)
        added += missing.count()
        nets.add(net)
        print(f"gds_complete: {net} {name} {box} lacked {missing.area() * layout.dbu ** 2 * 1e6:.1f} nm2")
layout.write(gds)
print(f"gds_complete: {len(rectangles)} rectangles read, {added} shapes added in {len(nets)} nets, {gds} written")
