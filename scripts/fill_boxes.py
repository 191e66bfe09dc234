# ==========================================================================
# fill_boxes.py
# Metal fill boxes of a filled GDS as text
# ==========================================================================

# Run by KLayout in batch mode, with gds_file, top and boxes_file given as
# -rd variables. Each line of the output is a routing layer's LEF name and
# a box in database units, in the top cell's coordinates. The fill of the
# cells placed below the top (a hardened partition) comes along.

import sys

import pya

# Fill datatype and the routing layers, as fill.py draws them
FILL_DATATYPE = 22
ROUTING = {
    8:   "Metal1",
    10:  "Metal2",
    30:  "Metal3",
    50:  "Metal4",
    67:  "Metal5",
    126: "TopMetal1",
    134: "TopMetal2",
}


def fail(message):
    print("fill boxes: " + message)
    sys.exit(1)


for name in ("gds_file", "top", "boxes_file"):
    if name not in globals():
        fail("%s is not given" % name)

layout = pya.Layout()
try:
    layout.read(gds_file)
except Exception as error:
    fail("cannot read %s: %s" % (gds_file, error))

design = layout.cell(top)
if design is None:
    fail("no cell %s in %s" % (top, gds_file))

units = int(round(1.0 / layout.dbu))
counts = {}
skipped = set()
with open(boxes_file, "w") as output:
    output.write("units %d\n" % units)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != FILL_DATATYPE:
            continue
        if info.layer not in ROUTING:
            skipped.add(info.layer)
            continue
        name = ROUTING[info.layer]
        shapes = design.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            if not shape.is_box():
                fail("%s fill shape that is not a box at %s" % (name, shape.bbox().transformed(shapes.trans())))
            box = shape.box.transformed(shapes.trans())
            output.write("%s %d %d %d %d\n" % (name, box.left, box.bottom, box.right, box.top))
            counts[name] = counts.get(name, 0) + 1
            shapes.next()

for name in ROUTING.values():
    if name in counts:
        print("fill boxes: %s %d" % (name, counts[name]))
for number in sorted(skipped):
    print("fill boxes: layer %d/%d left out, not a routing layer" % (number, FILL_DATATYPE))
print("fill boxes: %d boxes in %s" % (sum(counts.values()), boxes_file))
