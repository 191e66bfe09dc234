# ==========================================================================
# params.py
# Design-wide sizing read from the RTL header
# ==========================================================================

import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HEADER = os.path.join(ROOT, "rtl", "quinoa_defs.vh")


def _read_define(name):
    with open(HEADER) as handle:
        for line in handle:
            match = re.match(r"\s*`define\s+" + name + r"\s+(\d+)", line)
            if match:
                return int(match.group(1))
    raise RuntimeError("define %s not found in %s" % (name, HEADER))


FRACTION_BITS = _read_define("QUINOA_FRACTION_BITS")
POSITION_BITS = FRACTION_BITS + 4
WORK_BITS = 2 * (10 + POSITION_BITS) + 2 * (5 + POSITION_BITS) + 4 + 1 + 1 + 2 + 7 + 9 + 1
