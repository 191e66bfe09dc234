#!/usr/bin/env python3
# ==========================================================================
# peak_power.py
# Summed static drop at 1.25 times the peak run
# ==========================================================================

# Run as scripts/peak_power.py SIGNOFF_FOLDER CHECKS_FOLDER. The drops come
# from sign-off's reports of both levels, the powers from the power check.

import os
import sys

import ir_summary as summary

summary.NAME = "peak power"

# A window may differ from sign-off's by the markers' rounding.
WINDOW_NS = 0.1


def main():
    if len(sys.argv) != 3:
        summary.fail("usage: peak_power.py SIGNOFF_FOLDER CHECKS_FOLDER")
    signoff, checks = sys.argv[1], sys.argv[2]
    levels = {name: os.path.join(signoff, name) for name in (summary.BLOCK, summary.TOP)}
    reports = {name: summary.read_report(folder) for name, folder in levels.items()}
    cells = {name: summary.read_instances(folder) for name, folder in levels.items()}

    # ----------------------------------------------------------------------
    # Sign-off's drop and its window
    # ----------------------------------------------------------------------

    for name, report in reports.items():
        for item in ("drop/VDD", "drop/VSS"):
            print("sign-off %s %s: %s" % (name, item, summary.check_item(report, "ir", item)))
    drops = summary.read_drops(levels, cells)

    start, end = summary.read_window(checks, "workload")
    for edge, value in (("start", start), ("end", end)):
        bench = summary.figure(reports[summary.TOP], "bench_workload_%s_ns" % edge)
        if abs(bench - value) > WINDOW_NS:
            print("FAIL window: sign-off's workload %s is %.1f ns, the power check's %.1f ns" % (edge, bench, value))
            print("peak power check failed")
            return 1

    # ----------------------------------------------------------------------
    # Power of each run
    # ----------------------------------------------------------------------

    powers = {run: summary.read_power(os.path.join(checks, "power", run, "power.txt")) for run in summary.PEAK_RUNS}
    workload = powers["workload"]["total_w"]
    if workload <= 0.0:
        summary.fail("the workload draws %.4g W" % workload)
    for run in summary.PEAK_RUNS:
        watts = powers[run]
        print("power %s: %.3f mW, cells %.3f mW, SRAMs %.3f mW, %.3f times the workload's" % (
            run, 1e3 * watts["total_w"], 1e3 * watts["cells_w"], 1e3 * watts["sram_w"],
            watts["total_w"] / workload))
    peak = summary.peak_run(powers)
    print("peak: the %s run" % peak)

    # ----------------------------------------------------------------------
    # Summed drop at 1.25 times the peak
    # ----------------------------------------------------------------------

    scaled = summary.scaled_sums(drops, powers, peak)
    failed = False
    for net in summary.NETS:
        instance = max(drops[3], key=lambda item: scaled[item, net]["pct"])
        item = scaled[instance, net]
        verdict = "pass" if item["pct"] <= summary.LIMIT_PCT else "FAIL"
        failed = failed or verdict == "FAIL"
        print("%s drop %s: %.3f%% at %s against at most %.1f%%, %.2f times the top's %.3f mV x %.3f"
              " and the lane's %.3f mV x %.3f" % (
                  verdict, net, item["pct"], instance, summary.LIMIT_PCT, summary.LOAD_FACTOR,
                  item["top"] * 1e3, item["block"], item["own"] * 1e3, item["lane"]))

    print("peak power check %s" % ("failed" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
