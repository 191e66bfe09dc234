# ==========================================================================
# fill.py
# Metal, active and poly fill in tiles
# ==========================================================================

# Run by KLayout in batch mode, with input_file, output_file and top given
# as -rd variables, and optionally:
#   layers      a blank-separated subset of the rules table below
#   shared      layers that a hardened partition fills only in part, which
#               are filled over it around its shapes and fill
#   open_edges  LAYER:WIDTH items, a layer left unfilled within WIDTH um of
#               the die's north and south edges

import sys
import time

import pya

# --------------------------------------------------------------------------
# Rules
# --------------------------------------------------------------------------

# Values in um after the kit's layout rules document (SG13G2 Layout Rules,
# sections 5.6, 5.9, 5.18, 5.23 and 5.26). Fill boxes go on datatype 22 of
# each layer.
FILL_DATATYPE   = 22
NOFILL_DATATYPE = 23
THREADS         = 4
TILE            = 100.0

# Metal fill on Metal1 to Metal4 keeps the rules' least spaces, 0.42 um
# from wires (MFil.c) and between boxes (MFil.b), since the lane's Metal2
# and Metal3 reach the 35% minimum only so. Metal2 and Metal3 also fill the
# gaps between 1 and 5 um in steps, because the 58% lane left the merged
# die at 33.9% on both with boxes of 5 and 1 um alone. Timing parasitics are
# extracted without fill. The first boxes of Metal5 and
# the top metals, which lie mostly open over the partitions, are spaced for
# about half coverage to stay below the global maxima (Mn.k 60%, TM1.d and
# TM2.d 70%). Each later pass fills what the earlier ones left, at its own
# space from their boxes, and its strips run along the routing direction.
#  name       layer  keep-out  passes (width, height, space)
LAYERS = [
    ("Metal1",      8,     0.42, [(5.0, 5.0, 0.42), (5.0, 1.0, 0.42), (1.0, 1.0, 0.42)]),
    ("Metal2",     10,     0.42, [(5.0, 5.0, 0.42), (3.5, 5.0, 0.42), (2.5, 5.0, 0.42), (1.5, 5.0, 0.42),
                                  (1.0, 5.0, 0.42), (5.0, 2.5, 0.42), (5.0, 1.0, 0.42), (2.5, 2.5, 0.42),
                                  (1.0, 2.5, 0.42), (1.0, 1.0, 0.42)]),
    ("Metal3",     30,     0.42, [(5.0, 5.0, 0.42), (5.0, 3.5, 0.42), (5.0, 2.5, 0.42), (5.0, 1.5, 0.42),
                                  (5.0, 1.0, 0.42), (2.5, 5.0, 0.42), (1.0, 5.0, 0.42), (2.5, 2.5, 0.42),
                                  (2.5, 1.0, 0.42), (1.0, 1.0, 0.42)]),
    ("Metal4",     50,     0.42, [(5.0, 5.0, 0.42), (1.0, 5.0, 0.42), (1.0, 1.0, 0.42)]),
    ("Metal5",     67,     0.5,  [(5.0, 5.0, 2.0), (5.0, 1.0, 0.6), (1.0, 1.0, 0.6)]),
    ("TopMetal1", 126,     3.0,  [(8.0, 8.0, 3.0), (5.0, 5.0, 3.0)]),
    ("TopMetal2", 134,     3.0,  [(8.0, 8.0, 3.0), (5.0, 5.0, 3.0)]),
    ("Activ",       1,     1.1,  [(4.0, 4.0, 1.6), (1.6, 1.6, 0.6)]),
    ("GatPoly",     5,     1.1,  [(2.0, 2.0, 1.2)]),
]
FRONT_END = ("Activ", "GatPoly")

# Layers whose shapes mark a cell as holding devices. Activ and GatPoly
# fill stays off the outline of every such cell.
#                 Activ GatPoly Cont nSD pSD TRANS SalBlock NWell nBuLay ThickGateOx PWell
DEVICE_LAYERS   = (1,   5,      6,   7,  14, 26,   28,      31,   32,    44,         46)
BOUNDARY_LAYER  = 189

# Other layers that fill keeps away from, with the distance for each kind
# of fill layer: TRANS (MFil.d, TM1Fil.d, AFil.e, GFil.f), PWell:block
# (AFil.i), NoMetFiller, and Activ fill for poly fill (GFil.d).
#    kind        layer  datatype  distance
EXCLUSIONS = {
    "Metal":    [(26,    0,        1.0),
                 (160,   0,        0.0)],
    "TopMetal": [(26,    0,        4.9),
                 (160,   0,        0.0)],
    "Activ":    [(26,    0,        1.0),
                 (46,    21,       1.5)],
    "GatPoly":  [(26,    0,        1.1),
                 (1,     22,       1.1)],
}

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

start = time.time()


def fail(message):
    print("fill: " + message)
    sys.exit(1)


for name in ("input_file", "output_file", "top"):
    if name not in globals():
        fail("%s is not given" % name)

chosen = globals().get("layers", " ".join(rule[0] for rule in LAYERS)).split()
shared = globals().get("shared", "").split()
edge_bands = {}
for item in globals().get("open_edges", "").split():
    name, _, width = item.partition(":")
    try:
        edge_bands[name] = float(width)
    except ValueError:
        fail("open edge %s is not LAYER:WIDTH" % item)
unknown = sorted(set(chosen + shared + list(edge_bands)) - set(rule[0] for rule in LAYERS))
if unknown:
    fail("no rules for %s" % ", ".join(unknown))

# --------------------------------------------------------------------------
# Read
# --------------------------------------------------------------------------

layout = pya.Layout()
try:
    layout.read(input_file)
except Exception as error:
    fail("cannot read %s: %s" % (input_file, error))

design = layout.cell(top)
if design is None:
    fail("no cell %s in %s" % (top, input_file))
if design.parent_cells() > 0:
    fail("%s is placed inside another cell, not a top cell" % top)

dbu = layout.dbu
die = design.bbox()
die_area = die.area()
print("fill: %s, die %s, read in %.0f s" % (top, design.dbbox(), time.time() - start))


def units(value):
    return int(round(value / dbu))


def indexes(number, datatypes=None):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and (datatypes is None or info.datatype in datatypes):
            found.append(index)
    return found


def draws(cell, layer_indexes):
    return any(not cell.bbox(index).empty() for index in layer_indexes)


# --------------------------------------------------------------------------
# Cell classes
# --------------------------------------------------------------------------

# Via cells hold metal alone. A cell with devices that carries fill of its
# own (a hardened partition) has filled the layers that it owns, and the
# rest are filled over it around its shapes, as are the shared layers. A
# cell with devices and no fill (a standard cell or a memory) keeps fill
# off its outline on every layer that it draws.
device_indexes = [index for number in DEVICE_LAYERS for index in indexes(number)]
device_indexes += indexes(BOUNDARY_LAYER)
fill_indexes = [index for index in layout.layer_indexes()
                if layout.get_info(index).datatype == FILL_DATATYPE]

others = [cell for cell in layout.each_cell() if cell.cell_index() != design.cell_index()]
with_devices = set(cell.cell_index() for cell in others if draws(cell, device_indexes))
with_fill = set(cell.cell_index() for cell in others if draws(cell, fill_indexes))


def outline_cells(name, number):
    if name in FRONT_END:
        return with_devices
    own = indexes(number, [FILL_DATATYPE])
    every = indexes(number)
    cells = set()
    for cell in others:
        index = cell.cell_index()
        if draws(cell, own):
            if name not in shared:
                cells.add(index)
        elif index in with_devices and index not in with_fill and draws(cell, every):
            cells.add(index)
    return cells


def outline_region(cells):
    """Outlines of the given cells as seen from the top, not inside each other."""
    holding = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        holding[index] = any(child in cells or holding[child] for child in cell.each_child_cell())

    region = pya.Region()

    def walk(cell, transform):
        for instance in cell.each_inst():
            child = instance.cell_index
            if child not in cells and not holding[child]:
                continue
            array = instance.cell_inst
            for element in array.each_cplx_trans():
                placed = transform * element
                if child in cells:
                    region.insert(layout.cell(child).bbox().transformed(placed))
                else:
                    walk(layout.cell(child), placed)

    walk(design, pya.ICplxTrans())
    region.merge()
    return region


# --------------------------------------------------------------------------
# Fill receiver
# --------------------------------------------------------------------------

class Placer(pya.TileOutputReceiver):
    """Boxes into each tile's free area, pass by pass."""

    def __init__(self, passes):
        self.scratch = pya.Layout()
        self.scratch.dbu = dbu
        layer = self.scratch.layer(1, 0)
        self.passes = []
        spaces = [space for *_, space in passes]
        for index, (width, height, space) in enumerate(passes):
            cell = self.scratch.create_cell("box")
            box = pya.Box(0, 0, units(width), units(height))
            cell.shapes(layer).insert(box)
            rows = pya.Vector(units(width + space), 0)
            columns = pya.Vector(0, units(height + space))
            later = max(spaces[index + 1:], default=0.0)
            self.passes.append((cell.cell_index(), box, rows, columns, units(space), units(later)))
        self.placed = []

    def put(self, ix, iy, tile, obj, dbu, clip):
        free = obj
        for cell, box, rows, columns, space, later in self.passes:
            following = free
            for origin in (pya.Point(0, 0), pya.Point(rows.x // 2, 0),
                           pya.Point(0, columns.y // 2), pya.Point(rows.x // 2, columns.y // 2)):
                if free.is_empty():
                    break
                target = self.scratch.create_cell("tile")
                target.fill_region(free, cell, box, rows, columns, origin)
                boxes = [box.transformed(element) for instance in target.each_inst()
                         for element in instance.cell_inst.each_trans()]
                self.scratch.delete_cell(target.cell_index())
                if not boxes:
                    continue
                self.placed += boxes
                placed = pya.Region(boxes)
                free = free - placed.sized(space, 5)
                following = following - placed.sized(later, 5)
            free = following

    def boxes(self):
        return sorted(self.placed, key=lambda box: (box.bottom, box.left, box.top, box.right))


class Area(pya.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.total += obj


# --------------------------------------------------------------------------
# Fill each layer
# --------------------------------------------------------------------------

summary = []
for name, number, keepout, passes in LAYERS:
    if name not in chosen:
        continue
    begin = time.time()

    # Exclusions
    exclude = pya.Region()
    for layer, datatype, distance in EXCLUSIONS[name.rstrip("0123456789")]:
        for index in indexes(layer, [datatype]):
            exclude += pya.Region(design.begin_shapes_rec(index)).sized(units(distance), 5)
    for index in indexes(number, [NOFILL_DATATYPE]):
        exclude += pya.Region(design.begin_shapes_rec(index))

    # Cells kept out by their outline
    cells = outline_cells(name, number)
    exclude += outline_region(cells).sized(units(keepout), 5)

    # Bands along the north and south edges left to the level above
    if name in edge_bands:
        band = units(edge_bands[name] + keepout)
        exclude.insert(pya.Box(die.left, die.bottom, die.right, die.bottom + band))
        exclude.insert(pya.Box(die.left, die.top - band, die.right, die.top))

    # Shapes kept out one by one
    numbers = DEVICE_LAYERS if name in FRONT_END else (number,)
    obstacles = pya.Region()
    obstacle_indexes = [index for each in numbers for index in indexes(each)
                        if layout.get_info(index).datatype != FILL_DATATYPE or each == number]
    if obstacle_indexes:
        obstacles = pya.RecursiveShapeIterator(layout, design, obstacle_indexes)
        obstacles.unselect_cells(sorted(cells))
    drawn = pya.Region()
    counted = indexes(number, [0, FILL_DATATYPE])
    if counted:
        drawn = pya.RecursiveShapeIterator(layout, design, counted)

    # Edge of the die counts as a shape of every layer, since the level
    # above may route or fill right up to it.
    core = pya.Region(die).sized(-units(keepout))

    placer = Placer(passes)
    area = Area()
    tiles = pya.TilingProcessor()
    tiles.frame = design.dbbox()
    tiles.dbu = dbu
    tiles.threads = THREADS
    tiles.tile_size(TILE, TILE)
    tiles.tile_border(keepout + 1.0, keepout + 1.0)
    tiles.input("obstacles", obstacles)
    tiles.input("drawn", drawn)
    tiles.input("exclude", exclude)
    tiles.input("core", core)
    tiles.var("keepout", units(keepout))
    tiles.var("seam", units(min(space for *_, space in passes) / 2.0))
    tiles.output("free", placer)
    tiles.output("area", area)

    # Boxes of neighbouring tiles stay a fill space apart at the seam.
    tiles.queue("""
        var blocked = obstacles.sized(keepout, 5) + exclude;
        _output(free, (_tile.sized(-seam) & core) - blocked);
        _output(area, (drawn & _tile).area);
    """)
    tiles.execute("fill " + name)

    # Boxes into the top cell
    boxes = placer.boxes()
    target = design.shapes(layout.layer(number, FILL_DATATYPE))
    fill_area = 0
    for box in boxes:
        target.insert(box)
        fill_area += box.area()

    before = 100.0 * area.total / die_area
    after = 100.0 * (area.total + fill_area) / die_area
    summary.append("fill: %s boxes %d density before %.1f%% after %.1f%%" % (name, len(boxes), before, after))
    print(summary[-1])
    print("fill: %s took %.0f s" % (name, time.time() - begin))
    sys.stdout.flush()

# --------------------------------------------------------------------------
# Write
# --------------------------------------------------------------------------

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
try:
    layout.write(output_file, options)
except Exception as error:
    fail("cannot write %s: %s" % (output_file, error))
print("fill: wrote %s in %.0f s" % (output_file, time.time() - start))
