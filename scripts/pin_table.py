#!/usr/bin/env python3
# ==========================================================================
# pin_table.py
# Pins by side, layer and group from a DEF
# ==========================================================================

# Run with the final DEF of each level. The tables go into
# doc/integration.rst as printed.

import os
import re
import sys


def fail(text):
    sys.exit("pin table: " + text)


# --------------------------------------------------------------------------
# Reading
# --------------------------------------------------------------------------

def read_def(path):
    design = None
    scale = None
    die = None
    pins = []
    supplies = {}
    if not os.path.isfile(path):
        fail("no such DEF: " + path)
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / scale for value in numbers[:4]]
            elif line.startswith("PINS "):
                break
        text = []
        for line in lines:
            if line.startswith("END PINS"):
                break
            text.append(line)
    if design is None or scale is None or die is None:
        fail("no design, units or die area in " + path)

    # One entry a pin, each starting with a dash
    for entry in re.split(r"\n\s*- ", "\n" + "".join(text))[1:]:
        name = entry.split()[0]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if "+ SPECIAL" in entry:
            if len(places) != 1:
                fail("supply pin %s in %s has %d places" % (name, path, len(places)))
            x, y = places[0]
            for layer, x0, y0, x1, y1 in layers:
                box = [(int(x) + int(x0)) / scale, (int(y) + int(y0)) / scale,
                       (int(x) + int(x1)) / scale, (int(y) + int(y1)) / scale]
                supplies.setdefault((name, layer), []).append(box)
            continue
        if len(layers) != 1 or len(places) != 1:
            fail("pin %s in %s has %d shapes and %d places" % (name, path, len(layers), len(places)))
        layer, x0, y0, x1, y1 = layers[0]
        x = (int(places[0][0]) + (int(x0) + int(x1)) / 2) / scale
        y = (int(places[0][1]) + (int(y0) + int(y1)) / 2) / scale
        pins.append((name, layer, x, y))
    if not pins:
        fail("no signal pins in " + path)
    return design, die, pins, supplies


# --------------------------------------------------------------------------
# Grouping
# --------------------------------------------------------------------------

def side_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def group_names(pins):
    bases = {}
    for name, _, _, _ in pins:
        base = re.sub(r"\[\d+\]$", "", name)
        prefix = base.split("_")[0] if "_" in base else base
        bases.setdefault(prefix, set()).add(base)
    groups = {}
    for name, _, _, _ in pins:
        base = re.sub(r"\[\d+\]$", "", name)
        prefix = base.split("_")[0] if "_" in base else base
        many = len(bases[prefix]) > 1
        groups[name] = prefix + "_*" if many else base
    return groups


def table(design, die, pins, supplies):
    groups = group_names(pins)
    rows = {}
    for name, layer, x, y in pins:
        side = side_of(x, y, die)
        along = x if side in ("north", "south") else y
        rows.setdefault((side, layer, groups[name]), []).append(along)

    order = {"north": 0, "west": 1, "south": 2, "east": 3}
    body = []
    for (side, layer, group), places in sorted(rows.items(), key=lambda item: (order[item[0][0]], item[0][1], min(item[1]))):
        places.sort()
        steps = [second - first for first, second in zip(places, places[1:])]
        pitch = ""
        if steps:
            pitch = "%.2f" % min(steps)
            if max(steps) - min(steps) > 0.005:
                pitch += " to %.2f" % max(steps)
        body.append((side, layer, "``%s``" % group, str(len(places)), "%.2f" % places[0], "%.2f" % places[-1], pitch))

    header = ("Edge", "Layer", "Group", "Pins", "From (um)", "To (um)", "Pitch (um)")
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    print(".. table:: Pins of %s (%.2f x %.2f um), along each edge from its lower or left end" % (
        design, die[2] - die[0], die[3] - die[1]))
    print()
    print("   " + rule)
    print("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print("   " + rule)
    for row in body:
        print("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print("   " + rule)
    print()
    # Supply pins are straps: their count, width, pitch and extent
    body = []
    for (net, layer), boxes in sorted(supplies.items()):
        across = [(box[1] + box[3]) / 2 if box[2] - box[0] > box[3] - box[1] else (box[0] + box[2]) / 2
                  for box in boxes]
        across.sort()
        widths = sorted({round(min(box[2] - box[0], box[3] - box[1]), 3) for box in boxes})
        lengths = sorted({round(max(box[2] - box[0], box[3] - box[1]), 3) for box in boxes})
        steps = sorted({round(second - first, 3) for first, second in zip(across, across[1:])})
        direction = "east-west" if boxes[0][2] - boxes[0][0] > boxes[0][3] - boxes[0][1] else "north-south"
        body.append((net, layer, direction, str(len(boxes)), "/".join("%.2f" % value for value in widths),
                     "/".join("%.2f" % value for value in steps), "/".join("%.2f" % value for value in lengths),
                     "%.2f" % across[0], "%.2f" % across[-1]))
    header = ("Net", "Layer", "Direction", "Shapes", "Width (um)", "Pitch (um)", "Length (um)", "First (um)", "Last (um)")
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    print(".. table:: Supply pins of %s, first and last strap from the lower or left edge" % design)
    print()
    print("   " + rule)
    print("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print("   " + rule)
    for row in body:
        print("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print("   " + rule)
    print()
    print(".. %s: %d signal pins" % (design, len(pins)))
    print()


def main():
    if len(sys.argv) < 2:
        fail("usage: pin_table.py DEF [DEF ...]")
    for path in sys.argv[1:]:
        table(*read_def(path))


if __name__ == "__main__":
    main()
