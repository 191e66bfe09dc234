# ==========================================================================
# full_window_rate.py
# The rate of three 16-tap tiles in a row with full windows, held to the
# active rate
# ==========================================================================

# python3 scripts/full_window_rate.py --pending signoff/pending LOG...
#
# Each LOG is the testbench's latency run in one simulator. The run prints
# FIGURE heavy_run_full_mpix_s once: the rate of the mix 16, 16, 16, 1, 1,
# 4, 1 and 1 taps with a full window for every tile, which meets the
# eight-tile rule. Every log must give it, and all must agree. Below the
# active rate of 62.2 Mpixel/s the check fails, unless the pending list
# names full_window_rate, which makes it an open item.

import argparse
import re
import sys

FIGURE = "heavy_run_full_mpix_s"
ACTIVE_RATE = 62.2
PENDING_KEY = "full_window_rate"


def figure_of(path):
    """The one figure of a log, or an error text."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        return None, "%s: cannot be read (%s)" % (path, error.strerror)
    values = re.findall(r"^FIGURE %s (\S+)$" % FIGURE, text, re.MULTILINE)
    if len(values) != 1:
        return None, "%s: %d lines of FIGURE %s, not one" % (path, len(values), FIGURE)
    try:
        return float(values[0]), None
    except ValueError:
        return None, "%s: FIGURE %s %s is not a number" % (path, FIGURE, values[0])


def listed(path):
    try:
        with open(path) as handle:
            return any(line.split()[:1] == [PENDING_KEY] for line in handle)
    except OSError:
        return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", required=True, help="the pending list, signoff/pending")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    values = []
    for path in arguments.logs:
        value, error = figure_of(path)
        if error:
            print("FAIL full window rate: " + error)
            return 1
        values.append(value)
    if len(set(values)) != 1:
        print("FAIL full window rate: the logs disagree: %s" % ", ".join("%.2f" % value for value in values))
        return 1

    value = values[0]
    text = "%s %.2f Mpixel/s in %d logs, against the active rate of %.1f" % (FIGURE, value, len(values), ACTIVE_RATE)
    if value >= ACTIVE_RATE:
        print("pass full window rate: " + text)
        return 0
    if listed(arguments.pending):
        print("OPEN full window rate: %s, listed as %s in signoff/pending" % (text, PENDING_KEY))
        return 0
    print("FAIL full window rate: " + text)
    return 1


if __name__ == "__main__":
    sys.exit(main())
