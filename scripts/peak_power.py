#!/usr/bin/env python3
# ==========================================================================
# peak_power.py
# Static drop at 1.25 times the peak runs, every corner
# ==========================================================================

import argparse
import os
import re
import sys

import ir_summary as summary

summary.NAME = "peak power"

# Liberty corner of each corner folder
CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C"}

# A window may differ from sign-off's by the markers' rounding. The top
# counts each lane with the larger of the lane run's power and the largest
# lane instance's in the power check, and may differ from that by the
# leakage that the lane's timing view states.
WINDOW_NS  = 0.6
LANES_PART = 0.005


def folder(args, corner, run, level):
    if corner == args.own_corner and run == "workload":
        return os.path.join(args.own, level)
    return os.path.join(args.signoff, "%s_%s" % (corner, run), level)


def note(report, check, pattern):
    for text in report["checks"][check].get("notes", []):
        match = re.search(pattern, text)
        if match:
            return match
    summary.fail("%s has no note matching '%s' in %s" % (report["name"], pattern, check))


# Sign-off's power of one level, and a check that it comes from the run,
# the corner and the window asked for
def signoff_power(report, corner, run, window):
    text = summary.check_item(report, "power", "total")
    match = re.match(r"(\S+) mW on the run test=(\S+), mode \S+, corner (\S+)$", text)
    if not match:
        summary.fail("unparsed power item of %s: %s" % (report["name"], text))
    if match.group(2) != run or match.group(3) != CORNERS[corner]:
        summary.fail("%s's power is of the run %s at %s, not %s at %s" % (
            report["name"], match.group(2), match.group(3), run, CORNERS[corner]))
    counted = note(report, "power", r"activity is counted from (\S+) to (\S+) ns")
    for edge, bench, check in zip(("start", "end"), counted.groups(), window):
        if abs(float(bench) - check) > WINDOW_NS:
            summary.fail("%s counts the %s run's activity to %s from %s ns, the power check from %.1f ns" % (
                report["name"], run, edge, bench, check))
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder of the power and drop runs")
    parser.add_argument("--own", required=True, help="folder of sign-off's own runs")
    parser.add_argument("--own-corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--checks", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--drop-runs", required=True)
    args = parser.parse_args()
    corners = args.corners.split()
    drop_runs = args.drop_runs.split()
    if not corners or any(corner not in CORNERS for corner in corners):
        summary.fail("corners '%s', expected some of %s" % (args.corners, " ".join(sorted(CORNERS))))
    if "workload" not in drop_runs or any(run not in summary.PEAK_RUNS for run in drop_runs):
        summary.fail("drop runs '%s' must hold workload and only runs of %s" % (
            args.drop_runs, " ".join(summary.PEAK_RUNS)))

    failed = []
    for corner in corners:

        # ------------------------------------------------------------------
        # Power of each run at the corner
        # ------------------------------------------------------------------

        powers = {run: summary.read_power(os.path.join(args.checks, "power", corner, run, "power.txt"))
                  for run in summary.PEAK_RUNS}
        workload = powers["workload"]["total_w"]
        if workload <= 0.0:
            summary.fail("the workload draws %.4g W at %s" % (workload, corner))
        for run in summary.PEAK_RUNS:
            watts = powers[run]
            lanes = [1e3 * watts["u_lane%d_w" % lane] for lane in range(summary.LANES)]
            print("power %s %s: %.3f mW, cells %.3f mW, SRAMs %.3f mW, %.3f times the workload's,"
                  " lanes %s mW" % (corner, run, 1e3 * watts["total_w"], 1e3 * watts["cells_w"],
                                    1e3 * watts["sram_w"], watts["total_w"] / workload,
                                    " ".join("%.2f" % value for value in lanes)))
        peak = summary.peak_run(powers)
        if peak not in drop_runs:
            print("FAIL %s: the %s run draws the most and has no solved drop" % (corner, peak))
            failed.append(corner)

        # ------------------------------------------------------------------
        # Drop solved on each run's own activity
        # ------------------------------------------------------------------

        for run in drop_runs:
            levels = {name: folder(args, corner, run, name) for name in (summary.BLOCK, summary.TOP)}
            reports = {name: summary.read_report(path) for name, path in levels.items()}
            cells = {name: summary.read_instances(path) for name, path in levels.items()}
            window = summary.read_window(args.checks, run)
            for name in reports:
                signoff_power(reports[name], corner, run, window)
            level_mw = {name: summary.figure(reports[name], "power_mw") for name in reports}
            lanes_mw = summary.figure(reports[summary.TOP], "macro_power_mw")
            lane_mw = max([level_mw[summary.BLOCK]] + [1e3 * powers[run]["u_lane%d_w" % lane]
                                                      for lane in range(summary.LANES)])
            if abs(lanes_mw - summary.LANES * lane_mw) > LANES_PART * summary.LANES * lane_mw:
                summary.fail("the top at %s on %s counts its lanes at %.2f mW, not %d x %.3f mW" % (
                    corner, run, lanes_mw, summary.LANES, lane_mw))
            for name, report in reports.items():
                for item in ("drop/VDD", "drop/VSS"):
                    print("sign-off %s %s %s %s: %s" % (corner, run, name, item,
                                                       summary.check_item(report, "ir", item)))
            supply, _, worst, instances, at_pins = summary.read_drops(levels, cells)
            print("solved %s %s: lane %.2f mW, top %.2f mW with each lane at %.2f mW, supply %.2f V" % (
                corner, run, level_mw[summary.BLOCK], level_mw[summary.TOP], lanes_mw / summary.LANES,
                supply[summary.TOP, "VDD"]))

            # Each level's share at the run's own power, and the sum of
            # both levels at each lane, at 1.25 times it
            for name in (summary.BLOCK, summary.TOP):
                for net in summary.NETS:
                    drop = 100 * worst[name, net][3] / supply[name, net]
                    verdict = "pass" if drop <= summary.SHARE_PCT else "FAIL"
                    if verdict == "FAIL":
                        failed.append(corner)
                    print("%s share %s %s %s %s: %.3f%% at %s, %.3f%% at %.2f times, against at most %.1f%%" % (
                        verdict, corner, run, name, net, drop, worst[name, net][0].replace("\\", ""),
                        summary.LOAD_FACTOR * drop, summary.LOAD_FACTOR, summary.SHARE_PCT))
            for net in summary.NETS:
                sums = {instance: 100 * summary.LOAD_FACTOR * (at_pins[instance, net] + worst[summary.BLOCK, net][3])
                        / supply[summary.TOP, net] for instance in instances}
                instance = max(instances, key=lambda item: sums[item])
                verdict = "pass" if sums[instance] <= summary.LIMIT_PCT else "FAIL"
                if verdict == "FAIL":
                    failed.append(corner)
                print("%s drop %s %s %s: %.3f%% at %s against at most %.1f%%, %.2f times the top's %.3f mV"
                      " and the lane's %.3f mV" % (
                          verdict, corner, run, net, sums[instance], instance, summary.LIMIT_PCT,
                          summary.LOAD_FACTOR, at_pins[instance, net] * 1e3, worst[summary.BLOCK, net][3] * 1e3))

    if failed:
        print("peak power check failed at %s" % " ".join(sorted(set(failed))))
        return 1
    print("peak power check passed at %s" % " ".join(corners))
    return 0


if __name__ == "__main__":
    sys.exit(main())
