# ==========================================================================
# check_lane_metal5.py
# Top Metal5 against lane Metal5 in the merged GDS
# ==========================================================================

# Run by KLayout in batch mode with gds_file, top and lane given as -rd
# variables. Sign-off checks the top with the lanes left out, and each lane
# alone, so the spaces between the two levels' Metal5 are checked here.

import sys

import pya

# --------------------------------------------------------------------------
# Rules
# --------------------------------------------------------------------------

# SG13G2 Layout Rules, section 5.17 (Mn.b) and section 5.18 (MFil.b and
# MFil.c), in um
METAL5          = 67
DRAWING         = 0
FILL            = 22
WIRE_SPACE      = 0.21
FILL_SPACE      = 0.42
FILL_FILL_SPACE = 0.42
MARKERS_SHOWN   = 5

faults = []


def finish():
    for fault in faults:
        print("FAIL  " + fault)
    print("lane metal5 check %s" % ("failed" if faults else "passed"))
    sys.exit(1 if faults else 0)


def stop(message):
    faults.append(message)
    finish()


for name in ("gds_file", "top", "lane"):
    if name not in globals():
        stop("%s is not given" % name)

# --------------------------------------------------------------------------
# Read
# --------------------------------------------------------------------------

layout = pya.Layout()
try:
    layout.read(gds_file)
except Exception as error:
    stop("cannot read %s: %s" % (gds_file, error))

design = layout.cell(top)
block = layout.cell(lane)
if design is None or block is None:
    stop("%s holds no cell %s" % (gds_file, top if design is None else lane))

dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


def layer_index(datatype):
    index = layout.find_layer(METAL5, datatype)
    return None if index is None or index < 0 else index


drawing = layer_index(DRAWING)
fill = layer_index(FILL)
if drawing is None:
    stop("%s has no Metal5 drawing layer %d/%d" % (gds_file, METAL5, DRAWING))

# Lane instances as seen from the top, however deep
placements = []


def walk(cell, transform):
    for instance in cell.each_inst():
        for element in instance.cell_inst.each_cplx_trans():
            placed = transform * element
            if instance.cell_index == block.cell_index():
                placements.append(placed)
            else:
                walk(layout.cell(instance.cell_index), placed)


walk(design, pya.ICplxTrans())
if not placements:
    stop("%s places no %s" % (top, lane))
print("lane metal5: %d instances of %s in %s" % (len(placements), lane, top))

# --------------------------------------------------------------------------
# Shapes of each level
# --------------------------------------------------------------------------

# The top's side is every Metal5 shape outside the lanes that comes near
# them, its vias and fill included.
outlines = pya.Region([block.bbox().transformed(placement) for placement in placements])
near = outlines.sized(units(2 * FILL_SPACE))


def top_shapes(index):
    if index is None:
        return pya.Region()
    shapes = pya.RecursiveShapeIterator(layout, design, index)
    shapes.unselect_cells([block.cell_index()])
    return pya.Region(shapes).interacting(near)


def lane_shapes(index):
    region = pya.Region()
    if index is None:
        return region
    inside = pya.Region(pya.RecursiveShapeIterator(layout, block, index))
    for placement in placements:
        region += inside.transformed(placement)
    return region


top_wires = top_shapes(drawing)
top_fill = top_shapes(fill)
lane_wires = lane_shapes(drawing)
lane_fill = lane_shapes(fill)
print("lane metal5: top %d wires and %d fill boxes near the lanes, lanes %d wires and %d fill boxes"
      % (top_wires.count(), top_fill.count(), lane_wires.count(), lane_fill.count()))
if top_wires.is_empty():
    faults.append("the top draws no Metal5 over or beside the lanes")
if lane_wires.is_empty():
    faults.append("the lanes draw no Metal5")
if faults:
    finish()

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------


def where(box):
    box = box.to_dtype(dbu)
    return "(%.2f, %.2f)" % (box.center().x, box.center().y)


def judge(name, markers, boxes):
    if markers == 0:
        print("pass  %s: 0" % name)
        return
    shown = ", ".join(where(box) for box in boxes[:MARKERS_SHOWN])
    faults.append("%s: %d, at %s" % (name, markers, shown))


def overlaps(name, first, second):
    touched = first.interacting(second)
    judge(name, touched.count(), [polygon.bbox() for polygon in touched.each()])


def spaces(name, first, second, space):
    pairs = first.separation_check(second, units(space), False, pya.Metrics.Euclidian)
    judge(name, pairs.count(), [pair.bbox() for pair in pairs.each()])


# A top wire that meets a lane wire joins it, as the supply vias onto the
# straps do. Any such short is sign-off's lvs to find, so only the space
# between the merged wires is held here. Each level is clean alone, so
# every space marker of the merged wires lies between the levels.
wires = (top_wires + lane_wires).merged()
pairs = wires.space_check(units(WIRE_SPACE), False, pya.Metrics.Euclidian).interacting(outlines)
judge("Mn.b wire space across the lane edge", pairs.count(), [pair.bbox() for pair in pairs.each()])

overlaps("top wires on lane fill", top_wires, lane_fill)
overlaps("top fill on lane wires", top_fill, lane_wires)
overlaps("top fill on lane fill", top_fill, lane_fill)
spaces("MFil.c top wires to lane fill", top_wires, lane_fill, FILL_SPACE)
spaces("MFil.c top fill to lane wires", top_fill, lane_wires, FILL_SPACE)
spaces("MFil.b top fill to lane fill", top_fill, lane_fill, FILL_FILL_SPACE)
finish()
