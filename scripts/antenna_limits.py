# ==========================================================================
# antenna_limits.py
# Kit's antenna rule values with lowered ratio limits
# ==========================================================================

import json
import os
import sys

# Ratio limits of the layout rules' section 7.1. Ant.g, the least diode
# area, is no ratio and stays as it is.
RATIO_RULES = ["Ant_a", "Ant_b", "Ant_c", "Ant_d", "Ant_e", "Ant_f"]


def stop(message):
    print("antenna limits: " + message)
    sys.exit(1)


if len(sys.argv) != 4:
    stop("usage: antenna_limits.py KIT_RULES MARGIN_PERCENT OUTPUT")
kit_file, margin_text, output = sys.argv[1:]

try:
    margin = float(margin_text)
except ValueError:
    stop("margin %s is no number" % margin_text)
if not 0 < margin < 100:
    stop("margin %s%% is outside 0 to 100" % margin_text)

try:
    with open(kit_file) as stream:
        kit = json.load(stream)
except (OSError, ValueError) as error:
    stop("cannot read %s: %s" % (kit_file, error))

rules = kit.get("drc_rules")
if not isinstance(rules, dict):
    stop("%s has no drc_rules table" % kit_file)
missing = [rule for rule in RATIO_RULES if rule not in rules]
if missing:
    stop("%s has no value for %s" % (kit_file, ", ".join(missing)))

# --------------------------------------------------------------------------
# Lowered copy
# --------------------------------------------------------------------------

scale = 1.0 - margin / 100.0
kit_limits = {rule: float(rules[rule]) for rule in RATIO_RULES}
lowered = dict(rules)
for rule in RATIO_RULES:
    lowered[rule] = round(kit_limits[rule] * scale, 3)

# The deck reads drc_rules alone, so the other keys only describe the file.
table = {
    "generated": "by scripts/antenna_limits.py from %s, ratio limits %g%% under the kit's"
                 % (os.path.basename(kit_file), margin),
    "margin_percent": margin,
    "kit_limits": kit_limits,
    "drc_rules": lowered,
}
with open(output + ".part", "w") as stream:
    json.dump(table, stream, indent=2)
    stream.write("\n")

os.replace(output + ".part", output)
print("antenna limits: %s, %s" % (output, ", ".join(
    "%s %g to %g" % (rule.replace("_", "."), kit_limits[rule], lowered[rule]) for rule in ("Ant_b", "Ant_d"))))
