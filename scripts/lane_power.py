#!/usr/bin/env python3
# ==========================================================================
# lane_power.py
# Lane power for the top's power and drop runs
# ==========================================================================

# Run as scripts/lane_power.py LANE_REPORT POWER_FIGURES OUT. Sign-off gives
# every lane instance of the top one power. The lane's own run has lane 0's
# activity, and another lane can draw more in the same run, so each lane is
# counted with the larger of the lane run's power and the largest lane
# instance's power in the power check's figures of the same corner and run.

import json
import sys

import ir_summary as summary

summary.NAME = "lane power"


def main():
    if len(sys.argv) != 4:
        summary.fail("usage: lane_power.py LANE_REPORT POWER_FIGURES OUT")
    report = summary.read_report_file(sys.argv[1])
    figures = summary.read_power(sys.argv[2])
    run_mw = summary.figure(report, "power_mw")
    lanes_mw = [1e3 * figures["u_lane%d_w" % lane] for lane in range(summary.LANES)]
    chosen = max([run_mw] + lanes_mw)
    with open(sys.argv[3], "w") as handle:
        handle.write("# written by scripts/lane_power.py\n[power]\nmacro_mw.%s = %.6f\n" % (summary.BLOCK, chosen))
    print("lane power: %.3f mW, lane run %.3f mW, lanes in the power check %s mW" % (
        chosen, run_mw, " ".join("%.3f" % value for value in lanes_mw)))


if __name__ == "__main__":
    main()
