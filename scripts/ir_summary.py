#!/usr/bin/env python3
# ==========================================================================
# ir_summary.py
# Static drop and power tables from sign-off reports
# ==========================================================================

# Run as scripts/ir_summary.py SIGNOFF_FOLDER CHECKS_FOLDER CORNER
# [BENCH_FOLDER]. SIGNOFF_FOLDER holds both levels' runs of the corner, such
# as build/signoff for the slow corner and build/signoff/power/typical_workload
# for the typical one. The rates of the runs are read from BENCH_FOLDER, a
# whole sign-off run of both levels on the same layouts, by default
# SIGNOFF_FOLDER, and so are the places of the macros. The tables go into
# doc/results.rst as printed.

import csv
import glob
import json
import math
import os
import re
import sys

TOP   = "quinoa_mbe"
BLOCK = "quinoa_lane"
NETS  = ("VDD", "VSS")

# 2% summed at 1.25 times the peak workload, 0.8% a level at the workload
LOAD_FACTOR  = 1.25
LIMIT_PCT    = 2.0
SHARE_PCT    = 0.8

# Design and the power check's runs of traffic, the workload first
LANES         = 4
WORKLOAD_TAPS = 16
PEAK_RUNS     = ("workload", "rate", "alternating")

# Units of the lane that run once a tap or once a pixel, by instance prefix
TAP_UNITS   = ("u_tap_stepper", "u_window_address", "u_source_window", "u_interpolate", "u_accumulate")
PIXEL_UNITS = ("u_work_queue", "u_load_port", "u_normalize", "u_output_queue",
               "u_transform", "u_dispatch", "u_load_spine", "u_pixel_merge", "u_banks")
FILL_CELLS  = ("DECAP", "FILLER", "ANTENNA", "spare")

NEIGHBOURHOOD_UM = 25.0


# Name in the messages, which a script that imports this one may change
NAME = "ir summary"


def fail(text):
    sys.exit("%s: %s" % (NAME, text))


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("missing or empty: " + path)
    return path


# ==========================================================================
# Readers
# ==========================================================================

def read_report(folder):
    return read_report_file(os.path.join(folder, "report.json"))


def read_report_file(path):
    with open(need(path)) as handle:
        report = json.load(handle)
    if report.get("verdict") not in ("PASS", "OPEN", "FAIL", "PARTIAL"):
        fail("no verdict in " + path)
    return report


def figure(report, name):
    if name not in report["figures"]:
        fail("%s has no figure %s" % (report["name"], name))
    return float(report["figures"][name])


def check_item(report, check, item):
    if check not in report["checks"]:
        fail("%s has no check %s" % (report["name"], check))
    for entry in report["checks"][check]["items"]:
        if entry["name"] == item:
            return entry["text"]
    fail("%s has no item %s:%s" % (report["name"], check, item))


def read_supply(folder, net):
    with open(need(os.path.join(folder, "ir", net + ".log"))) as handle:
        for line in handle:
            match = re.match(r"Supply voltage\s*:\s*(\S+)\s*V", line)
            if match:
                return float(match.group(1))
    fail("no supply voltage in %s/ir/%s.log" % (folder, net))


def read_nodes(folder, net, supply):
    nodes = []
    with open(need(os.path.join(folder, "ir", net + ".voltage.csv"))) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            nodes.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop))
    if not nodes:
        fail("no nodes in %s/ir/%s.voltage.csv" % (folder, net))
    return nodes


def read_instances(folder):
    cells = {}
    with open(need(os.path.join(folder, "power", "instances.tsv"))) as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows)[:2] != ["instance", "cell"]:
            fail("unexpected header in %s/power/instances.tsv" % folder)
        for row in rows:
            cells[row[0]] = (row[1], float(row[5]))
    return cells


# Placed macros and blocks from the DEF that sign-off read, with their
# sizes from the abstracts it compared
def read_macros(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "macros", "*", "signoff_view.lef")):
        name = os.path.basename(os.path.dirname(path))
        with open(path) as handle:
            match = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read())
        if match:
            sizes[name] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        fail("no macro abstracts under %s/macros" % folder)

    macros = {}
    scale = None
    with open(need(os.path.join(folder, "layout", "final.def"))) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(match.group(3)) / scale
                y = int(match.group(4)) / scale
                macros[match.group(1).replace("\\", "")] = (match.group(2), x, y, x + width, y + height)
            if line.startswith("END COMPONENTS"):
                break
    if scale is None or not macros:
        fail("no placed macros in %s/layout/final.def" % folder)
    return macros, scale


def read_sources(folder, net, scale):
    with open(need(os.path.join(folder, "ir", net + ".tcl"))) as handle:
        for line in handle:
            if line.startswith("set ::so::sources"):
                boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)
                return [(layer,) + tuple(int(value) / scale for value in box) for layer, *box in boxes]
    return []


# Current from each source into the grid: every segment with one end inside
# the source's box and the other outside it
def source_currents(folder, net, sources):
    currents = [0.0] * len(sources)

    def source_of(layer, x, y):
        for index, (box_layer, x0, y0, x1, y1) in enumerate(sources):
            if layer == box_layer and x0 <= x <= x1 and y0 <= y <= y1:
                return index
        return None

    with open(need(os.path.join(folder, "ir", net + ".current.csv"))) as handle:
        rows = csv.reader(handle)
        next(rows)
        for layer0, x0, y0, layer1, x1, y1, current in rows:
            first = source_of(layer0, float(x0), float(y0))
            second = source_of(layer1, float(x1), float(y1))
            if (first is None) != (second is None):
                currents[first if first is not None else second] += float(current)
    return currents


# Energy of one read and one write access from the SRAM's timing view
def sram_energies(folder):
    for path in sorted(glob.glob(os.path.join(folder, "power", "*.lib"))):
        with open(path) as handle:
            text = handle.read()
        start = text.find("pin(A_CLK)")
        if start < 0:
            continue
        block = text[start:text.find("pin(", start + 10)]
        energy = {}
        for when, value in re.findall(r'when\s*:\s*"([^"]*)";\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([^)]*)\)',
                                      block):
            energy[re.sub(r"\s+", "", when)] = float(value)
        read = energy.get("A_MEN&!A_WEN&A_REN")
        write = energy.get("A_MEN&A_WEN&!A_REN")
        library = re.search(r"library\s*\(\s*(\S+?)\s*\)", text)
        if read and write and library:
            return read, write, library.group(1)
    fail("no SRAM read and write energies in %s/power" % folder)


# Figures of one run of the power check, in watts
def read_power(path):
    figures = {}
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            try:
                name, value = words
                figures[name] = float(value)
            except ValueError:
                fail("unparsed line in %s: %s" % (path, line.strip()))
    for name in ["cells_w", "sram_w", "total_w"] + ["u_lane%d_w" % lane for lane in range(LANES)]:
        if name not in figures:
            fail("%s holds no %s figure" % (path, name))
    return figures


# Power of the check's runs by level and unit, in watts
def read_units(path):
    units = {}
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            try:
                part, unit, value = words
                units[part, unit] = float(value)
            except ValueError:
                fail("unparsed line in %s: %s" % (path, line.strip()))
    return units


# Start and end of a run's window in ns
def read_window(checks, run):
    path = os.path.join(checks, "power_windows", run + ".window")
    with open(need(path)) as handle:
        words = handle.read().split()
    if len(words) != 2 or not all(word.isdigit() for word in words):
        fail("no window in " + path)
    return tuple(int(word) / 1000.0 for word in words)


# ==========================================================================
# Drops
# ==========================================================================

# Supply, nodes and worst node of each level and net, and the top's drop at
# the node of each lane instance, in volts
def read_drops(levels, cells):
    supply = {}
    nodes = {}
    worst = {}
    for name, folder in levels.items():
        for net in NETS:
            # The ground's drop is counted against the supply as well.
            supply[name, net] = read_supply(folder, "VDD")
            nodes[name, net] = read_nodes(folder, net, supply[name, net])
            worst[name, net] = max(nodes[name, net], key=lambda node: (round(node[3], 7), unit_of(node[0]) != "fill"))

    instances = sorted(instance for instance, (cell, _) in cells[TOP].items() if cell == BLOCK)
    if len(instances) != LANES:
        fail("%d instances of %s in the top, %d expected" % (len(instances), BLOCK, LANES))
    at_pins = {}
    for instance in instances:
        for net in NETS:
            found = [node[3] for node in nodes[TOP, net] if node[0] == instance]
            if len(found) != 1:
                fail("%s has %d %s nodes in the top's report" % (instance, len(found), net))
            at_pins[instance, net] = found[0]
    return supply, nodes, worst, instances, at_pins


# The run of the largest total power
def peak_run(powers):
    return max(powers, key=lambda run: powers[run]["total_w"])


# ==========================================================================
# Places
# ==========================================================================

def short(name):
    for part in name.split("."):
        if "[" in part:
            return part
    return name


def describe_place(x, y, macros):
    for name, (_, x0, y0, x1, y1) in sorted(macros.items()):
        if x0 <= x <= x1 and y0 <= y <= y1:
            return "inside " + short(name)
    above = [(y0 - y, name) for name, (_, x0, y0, x1, y1) in macros.items() if x0 <= x <= x1 and y0 > y]
    below = [(y - y1, name) for name, (_, x0, y0, x1, y1) in macros.items() if x0 <= x <= x1 and y1 < y]
    left  = [(x - x1, name) for name, (_, x0, y0, x1, y1) in macros.items() if y0 <= y <= y1 and x1 < x]
    right = [(x0 - x, name) for name, (_, x0, y0, x1, y1) in macros.items() if y0 <= y <= y1 and x0 > x]
    for first, second in ((below, above), (left, right)):
        if first and second:
            near = min(min(first), min(second))
            return "between %s and %s, %.0f um from %s" % (short(min(first)[1]), short(min(second)[1]),
                                                          near[0], short(near[1]))
    sides = below + above + left + right
    if sides:
        near = min(sides)
        return "%.0f um from %s" % (near[0], short(near[1]))
    return "clear of every macro"


def unit_of(instance, cell="sg13g2_"):
    if not cell.startswith("sg13g2_"):
        return "macro"
    if "." in instance:
        return instance.split(".")[0]
    if instance.startswith("clkbuf") or instance.startswith("clockgate") or instance.startswith("clkload"):
        return "clock tree"
    if instance.startswith(FILL_CELLS):
        return "fill"
    return "flattened"


def neighbourhood(x, y, nodes, cells):
    power = {}
    for instance, node_x, node_y, _ in nodes:
        if math.hypot(node_x - x, node_y - y) <= NEIGHBOURHOOD_UM:
            cell, watts = cells.get(instance.replace("\\", ""), ("", 0.0))
            unit = unit_of(instance, cell)
            if unit not in ("fill", "macro"):
                power[unit] = power.get(unit, 0.0) + watts
    ranked = sorted(power.items(), key=lambda item: -item[1])[:3]
    return ", ".join("%s %.0f uW" % (unit, watts * 1e6) for unit, watts in ranked)


# ==========================================================================
# Tables
# ==========================================================================

def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [".. table:: " + title, "", "   " + rule,
             "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
             "   " + rule]
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    print("\n".join(lines) + "\n")


def pct(value):
    return "%.3f%%" % value


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: ir_summary.py SIGNOFF_FOLDER CHECKS_FOLDER CORNER [BENCH_FOLDER]")
    signoff, checks, corner = sys.argv[1:4]
    whole = sys.argv[4] if len(sys.argv) == 5 else signoff
    bench = read_report(os.path.join(whole, TOP))
    power_folder = os.path.join(checks, "power", corner)
    levels = {name: os.path.join(signoff, name) for name in (BLOCK, TOP)}
    reports = {name: read_report(folder) for name, folder in levels.items()}
    cells = {name: read_instances(folder) for name, folder in levels.items()}

    # ----------------------------------------------------------------------
    # Sources of the figures
    # ----------------------------------------------------------------------

    print(".. sign-off verdicts: %s" % ", ".join(
        "%s %s" % (name, report["verdict"]) for name, report in reports.items()))
    for name, report in reports.items():
        print(".. %s power: %s" % (name, check_item(report, "power", "total")))
        models = [path for path in report["inputs"] if path.startswith("tb/") and "model" in path]
        print(".. %s memory models in the activity run: %s" % (name, ", ".join(models) or "the kit's"))
    print()

    # ----------------------------------------------------------------------
    # Workload power
    # ----------------------------------------------------------------------

    def kinds(name):
        return "clock tree %.2f, sequential %.2f, combinational %.2f" % tuple(
            figure(reports[name], kind + "_power_mw") for kind in ("clock", "sequential", "combinational"))

    lane_cells = figure(reports[BLOCK], "power_mw") - figure(reports[BLOCK], "macro_power_mw")
    top_cells = figure(reports[TOP], "power_mw") - figure(reports[TOP], "macro_power_mw")
    rows = [
        ("Lane, SRAMs", "%.2f" % figure(reports[BLOCK], "macro_power_mw"), "four macros"),
        ("Lane, standard cells", "%.2f" % lane_cells, kinds(BLOCK)),
        ("Lane, total", "%.2f" % figure(reports[BLOCK], "power_mw"), "lane 0's activity"),
        ("Top, standard cells", "%.2f" % top_cells, kinds(TOP)),
        ("Top, lanes", "%.2f" % figure(reports[TOP], "macro_power_mw"), "%d lanes at the lane's total" % LANES),
        ("Top, total", "%.2f" % figure(reports[TOP], "power_mw"), "the block"),
    ]
    table("Workload power", ["Part", "mW", "Content"], rows)

    # ----------------------------------------------------------------------
    # Drop at the workload's power
    # ----------------------------------------------------------------------

    drops = read_drops(levels, cells)
    supply, nodes, worst, instances, at_pins = drops
    macros = {}
    scales = {}
    for name, folder in levels.items():
        macros[name], scales[name] = read_macros(os.path.join(whole, name))

    rows = []
    for name in (BLOCK, TOP):
        for net in NETS:
            instance, x, y, drop = worst[name, net]
            cell = cells[name].get(instance.replace("\\", ""), ("?", 0.0))[0]
            if cell == BLOCK:
                what, near = "node of the block's current", ""
            else:
                what, near = describe_place(x, y, macros[name]), neighbourhood(x, y, nodes[name, net], cells[name])
            rows.append((name, net, "%.3f" % (drop * 1e3), pct(100 * drop / supply[name, net]),
                         "%.2f, %.2f" % (x, y), "%s (%s)" % (instance, cell), what, near))
    table("Static drop at the workload's power",
          ["Level", "Net", "mV", "Drop", "x, y (um)", "Worst node", "Place",
           "Power within %.0f um" % NEIGHBOURHOOD_UM], rows)

    rows = []
    for name in (TOP,):
        for net in NETS:
            own = [node for node in nodes[name, net]
                   if cells[name].get(node[0].replace("\\", ""), ("",))[0].startswith("sg13g2_")]
            instance, x, y, drop = max(own, key=lambda node: (round(node[3], 7), unit_of(node[0]) != "fill"))
            cell = cells[name][instance.replace("\\", "")][0]
            rows.append((name, net, "%.3f" % (drop * 1e3), "%.2f, %.2f" % (x, y), "%s (%s)" % (instance, cell),
                         describe_place(x, y, macros[name]), neighbourhood(x, y, nodes[name, net], cells[name])))
    table("Worst node among the top's own cells",
          ["Level", "Net", "mV", "x, y (um)", "Worst node", "Place", "Power within %.0f um" % NEIGHBOURHOOD_UM], rows)

    # ----------------------------------------------------------------------
    # Sum of the levels
    # ----------------------------------------------------------------------

    rows = []
    sums = {}
    for instance in instances:
        row = [instance]
        for net in NETS:
            own = worst[BLOCK, net][3]
            total = at_pins[instance, net] + own
            sums[instance, net] = 100 * total / supply[TOP, net]
            row += ["%.3f + %.3f = %.3f" % (at_pins[instance, net] * 1e3, own * 1e3, total * 1e3),
                    pct(sums[instance, net])]
        rows.append(row)
    table("Summed drop at each lane, the top's at the lane's pins plus the lane's own worst",
          ["Lane", "VDD (mV)", "VDD", "VSS (mV)", "VSS"], rows)

    # ----------------------------------------------------------------------
    # At 1.25 times the workload
    # ----------------------------------------------------------------------

    rows = []
    for name in (BLOCK, TOP):
        for net in NETS:
            drop = 100 * worst[name, net][3] / supply[name, net]
            rows.append(("%s, %s" % (name, net), pct(drop), pct(LOAD_FACTOR * drop), pct(LOAD_FACTOR * SHARE_PCT)))
    for net in NETS:
        instance = max(instances, key=lambda item: sums[item, net])
        rows.append(("sum at %s, %s" % (instance, net), pct(sums[instance, net]),
                     pct(LOAD_FACTOR * sums[instance, net]), pct(LIMIT_PCT)))
    table("Static drop scaled to %.2f times the workload" % LOAD_FACTOR,
          ["Figure", "Workload", "x %.2f" % LOAD_FACTOR, "Limit"], rows)

    # ----------------------------------------------------------------------
    # Taps
    # ----------------------------------------------------------------------

    rows = []
    for net in NETS:
        sources = read_sources(levels[TOP], net, scales[TOP])
        if not sources:
            fail("no power sources for %s in the top's report" % net)
        currents = source_currents(levels[TOP], net, sources)
        edge = max(box[2] for box in sources)
        for (layer, x0, y0, x1, y1), current in zip(sources, currents):
            side = "north" if y0 == edge else "south"
            rows.append((net, side, "%.2f" % ((x0 + x1) / 2), "%.2f" % ((y0 + y1) / 2), layer,
                         "%.1f" % (current * 1e3), "%.1f" % (LOAD_FACTOR * current * 1e3)))
        rows.append((net, "all", "", "", "", "%.1f" % (sum(currents) * 1e3), "%.1f" % (LOAD_FACTOR * sum(currents) * 1e3)))
    table("Supply taps and their currents",
          ["Net", "Edge", "x (um)", "y (um)", "Layer", "mA", "mA x %.2f" % LOAD_FACTOR], rows)

    # ----------------------------------------------------------------------
    # Peak traffic
    # ----------------------------------------------------------------------

    period = figure(bench, "period_clk_ns")
    powers = {run: read_power(os.path.join(power_folder, run, "power.txt")) for run in PEAK_RUNS + ("idle",)}
    rows = []
    for run in PEAK_RUNS:
        start, end = read_window(checks, run)
        watts = powers[run]
        rows.append((run, "%.1f to %.1f" % (start, end), "%d" % round((end - start) / period),
                     "%.2f" % figure(bench, "bench_%s_mpix_s" % run), "%.3f" % (1e3 * watts["cells_w"]),
                     "%.3f" % (1e3 * watts["sram_w"]), "%.3f" % (1e3 * watts["total_w"]),
                     "%.3f" % (watts["total_w"] / powers["workload"]["total_w"])))
    table("Power of the traffic runs",
          ["Run", "Window (ns)", "Cycles", "Mpixel/s", "Cells (mW)", "SRAMs (mW)", "Total (mW)", "Against workload"],
          rows)

    groups = (
        ("Top, per-pixel units", lambda part, unit: part == "top" and unit in PIXEL_UNITS),
        ("Top, clock tree", lambda part, unit: part == "top" and unit == "clock_tree"),
        ("Top, other cells", lambda part, unit: part == "top" and unit not in PIXEL_UNITS + ("clock_tree",)),
        ("Lanes, SRAMs", lambda part, unit: part != "top" and unit == "sram"),
        ("Lanes, per-tap units", lambda part, unit: part != "top" and unit in TAP_UNITS),
        ("Lanes, per-pixel units", lambda part, unit: part != "top" and unit in PIXEL_UNITS),
        ("Lanes, clock trees", lambda part, unit: part != "top" and unit == "clock_tree"),
        ("Lanes, other cells", lambda part, unit: part != "top"
         and unit not in TAP_UNITS + PIXEL_UNITS + ("sram", "clock_tree")),
    )
    units = {run: read_units(os.path.join(power_folder, run, "units.txt")) for run in PEAK_RUNS}
    rows = []
    for title, chosen in groups + (("All", lambda part, unit: True),):
        watts = {run: sum(value for key, value in units[run].items() if chosen(*key)) for run in PEAK_RUNS}
        rows.append([title] + ["%.2f" % (1e3 * watts[run]) for run in PEAK_RUNS]
                    + ["%.3f" % (watts[run] / watts["workload"]) for run in PEAK_RUNS[1:]])
    table("Power by unit (mW)", ["Part"] + list(PEAK_RUNS) + ["%s / workload" % run for run in PEAK_RUNS[1:]], rows)

    read, write, view = sram_energies(levels[BLOCK])
    workload_energy = (WORKLOAD_TAPS * read + write) / (WORKLOAD_TAPS + 1)
    print(".. SRAM energies from %s" % view)
    print(".. SRAM test, half writes: %.2f pJ a cycle, %.3f times the workload's" % (
        (read + write) / 2, (read + write) / 2 / workload_energy))
    print()

    # ----------------------------------------------------------------------
    # Idle power
    # ----------------------------------------------------------------------

    rows = []
    for run in ("workload", "idle"):
        start, end = read_window(checks, run)
        clock = None
        with open(need(os.path.join(power_folder, run, "power.log"))) as handle:
            for line in handle:
                match = re.match(r"power: \S+, standard cells \S+ mW of \S+ mW, clock group (\S+) mW", line)
                if match:
                    clock = float(match.group(1))
        if clock is None:
            fail("no power line in %s/%s/power.log" % (power_folder, run))
        rows.append((run, "%.1f to %.1f" % (start, end), "%d" % round((end - start) / period),
                     "%.3f" % (1e3 * powers[run]["cells_w"]), "%.3f" % clock, "%.3f" % (1e3 * powers[run]["total_w"])))
    with open(need(os.path.join(power_folder, "compare.log"))) as handle:
        verdict = handle.readline().strip()
    table("Standard-cell power of the idle and workload runs",
          ["Run", "Window (ns)", "Cycles", "Cells (mW)", "Clock group (mW)", "With SRAMs (mW)"], rows)
    print(".. idle check: %s" % verdict)
    print(".. ratio %.4f against at most 0.15" % (powers["idle"]["cells_w"] / powers["workload"]["cells_w"]))


if __name__ == "__main__":
    main()
