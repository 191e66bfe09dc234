# ==========================================================================
# check_antennas.py
# Verdict on the antenna deck's report of one level
# ==========================================================================

import json
import re
import sys
import xml.etree.ElementTree as ElementTree

# --------------------------------------------------------------------------
# Rules of the deck
# --------------------------------------------------------------------------

# Each cumulative rule reports a gate once for every layer at which its sum
# is over the limit. The value that holds the sum is named after the
# layers that it covers.
METALS = [("Metal1", "m1"), ("Metal2", "m2"), ("Metal3", "m3"), ("Metal4", "m4"),
          ("Metal5", "m5"), ("TopMetal1", "tm1"), ("TopMetal2", "tm2")]
VIAS   = [("Via1", "v1"), ("Via2", "v2"), ("Via3", "v3"), ("Via4", "v4"),
          ("TopVia1", "tv1"), ("TopVia2", "tv2")]

RATIOS = {}
for index, (name, short) in enumerate(METALS):
    key = "m1_ratio" if index == 0 else "sum_m1_" + short
    RATIOS["Ant.b_" + name] = key
    RATIOS["Ant.e_" + name] = key
for index, (name, short) in enumerate(VIAS):
    key = "sum_v1" if index == 0 else "sum_v1_" + short
    RATIOS["Ant.d_" + name] = key
    RATIOS["Ant.f_" + name] = key
RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + sorted(RATIOS)

faults = []


def stop(message):
    print("FAIL  " + message)
    print("antenna check failed")
    sys.exit(1)


if len(sys.argv) != 4:
    stop("usage: check_antennas.py REPORT LEVEL LIMITS")
report, level, limits_file = sys.argv[1:]

# --------------------------------------------------------------------------
# Limits
# --------------------------------------------------------------------------

# The deck runs on a copy of the kit's rule values whose ratio limits are
# lowered, and each section of the report must show the lowered limit.
try:
    with open(limits_file) as stream:
        table = json.load(stream)
    lowered = {rule: float(value) for rule, value in table["drc_rules"].items() if rule.startswith("Ant_")}
    kit_limits = {rule: float(value) for rule, value in table["kit_limits"].items()}
    margin = float(table["margin_percent"])
except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
    stop("cannot read the limits %s: %s" % (limits_file, error))

# --------------------------------------------------------------------------
# Read
# --------------------------------------------------------------------------

try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    stop("cannot read %s: %s" % (report, error))

if root.tag != "report-database":
    stop("%s is no report database" % report)
if root.findtext("top-cell") != level:
    stop("%s is a report of %s, not of %s" % (report, root.findtext("top-cell"), level))

limits = {}
for category in root.iter("category"):
    name = category.findtext("name")
    found = re.search(r"[:=] *([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description") or "")
    limits[name] = float(found.group(1)) if found else None

missing = [rule for rule in RULES if rule not in limits]
if missing:
    stop("the report has no section for %s" % ", ".join(missing))


def limit_key(rule):
    return rule.split("_")[0].replace(".", "_")


for rule in RULES:
    expected = lowered.get(limit_key(rule))
    if limits[rule] is not None and (expected is None or abs(limits[rule] - expected) > 1e-6):
        stop("the deck judged %s at %s, not at the limit %s of %s" % (rule, limits[rule], expected, limits_file))
unjudged = [rule for rule in RATIOS if limits[rule] is None]
if unjudged:
    stop("the report gives no limit for %s" % ", ".join(unjudged))
print("antenna: ratio limits %g%% under the kit's, %s" % (margin, ", ".join(
    "%s %g against %g" % (key.replace("_", "."), lowered[key], kit_limits[key]) for key in ("Ant_b", "Ant_d"))))

# --------------------------------------------------------------------------
# Markers
# --------------------------------------------------------------------------

VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
markers = {rule: [] for rule in RULES}
gates = set()
items = root.find("items")
if items is None:
    stop("the report has no item list")

for item in items.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    if rule not in markers:
        stop("a marker of unknown rule %s" % rule)
    values = {}
    outline = None
    for value in item.iter("value"):
        text = (value.text or "").strip()
        if text.startswith("polygon: ") or text.startswith("box: "):
            outline = text.split(": ", 1)[1]
            continue
        parsed = VALUE.match(text)
        if parsed is None:
            stop("an unparsed value of a %s marker: %s" % (rule, text))
        values[parsed.group(1)] = float(parsed.group(2))
    if outline is None:
        stop("a %s marker without its place" % rule)
    ratio = None
    if rule in RATIOS:
        if RATIOS[rule] not in values:
            stop("a %s marker without its ratio %s" % (rule, RATIOS[rule]))
        ratio = values[RATIOS[rule]]
    markers[rule].append((ratio, outline))
    gates.add(outline)

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

# Every marker fails, since the deck reports only ratios at or over the
# lowered limits.
total = sum(len(found) for found in markers.values())
print("antenna: %s, %d rules, %d markers on %d gates" % (level, len(RULES), total, len(gates)))
worst = None
for rule in RULES:
    found = markers[rule]
    if not found:
        continue
    rated = [marker for marker in found if marker[0] is not None]
    peak, place = max(rated) if rated else (None, found[0][1])
    if peak is not None and limits[rule] and (worst is None or peak / limits[rule] > worst[1] / worst[2]):
        worst = (rule, peak, limits[rule], place)
    faults.append("%s: %d markers, highest ratio %s against %s, at %s"
                  % (rule, len(found), "%.1f" % peak if peak is not None else "not given",
                     limits[rule], place))

for fault in faults:
    print("FAIL  " + fault)
if worst:
    rule, peak, limit, place = worst
    kit_limit = kit_limits[limit_key(rule)]
    print("antenna: worst %s, ratio %.1f against %.1f, %.1f%% of the kit's %g, at %s"
          % (rule, peak, limit, 100.0 * peak / kit_limit, kit_limit, place))
print("antenna check %s" % ("failed" if faults else "passed"))
sys.exit(1 if faults else 0)
