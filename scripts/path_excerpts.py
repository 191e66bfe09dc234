#!/usr/bin/env python3
# ==========================================================================
# path_excerpts.py
# Worst paths and slew pins from sign-off's reports
# ==========================================================================

"""Print, for each sign-off run, mode and check, the worst path over the
corners with its largest stage delays, and the pin of the worst slew.

    python3 scripts/path_excerpts.py build/signoff/quinoa_lane build/signoff/quinoa_mbe

The worst slack read from each report must equal the worst that the same
run's timing facts give, so a report that holds fewer paths than needed
fails the script.
"""

import pathlib
import re
import sys

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
STAGES = 3

# A cell's output row starts with its fanout, an input pin's row with its
# slew, and only the first kind is a stage.
ROW = re.compile(r"^\s*(\d+\s+)?(?:[-\d.]+\s+)?(?:[-\d.]+\s+)?([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?$")


class ReportError(Exception):
    pass


def read_paths(report):
    """Paths of a report_checks file: start, end, group, slack, stages."""
    paths = []
    path = None
    section = None
    for number, line in enumerate(report.read_text().splitlines(), 1):
        if line.startswith("Startpoint: "):
            path = {"start": line.split()[1], "end": None, "group": None, "slack": None, "stages": []}
            section = "launch"
            continue
        if path is None:
            continue
        if line.startswith("Endpoint: "):
            path["end"] = line.split()[1]
        elif line.startswith("Path Group: "):
            path["group"] = line[len("Path Group: "):].strip()
        elif "data arrival time" in line and section != "done":
            section = "required"
        elif line.strip().endswith("slack (MET)") or line.strip().endswith("slack (VIOLATED)"):
            path["slack"] = float(line.split()[0])
            paths.append(path)
            path = None
            section = None
        elif section in ("launch", "data"):
            match = ROW.match(line)
            if "input external delay" in line:
                section = "data"
            elif match:
                fanout, delay, _, pin, cell = match.groups()
                instance = pin.rsplit("/", 1)[0]
                if section == "launch" and instance == path["start"]:
                    section = "data"
                elif section == "data" and fanout and cell not in (None, "in", "out"):
                    path["stages"].append((float(delay), pin, cell))
    if path is not None:
        raise ReportError(f"{report}: last path has no slack line")
    if not paths:
        raise ReportError(f"{report}: no path read")
    return paths


def read_worst(facts):
    worst = {}
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
    if set(worst) != {"max", "min"}:
        raise ReportError(f"{facts}: no worst max and min rows")
    return worst


def read_slew(report):
    rows = []
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[4] in ("(MET)", "(VIOLATED)"):
            rows.append((float(fields[3]), fields[0], float(fields[1]), float(fields[2])))
    if not rows:
        raise ReportError(f"{report}: no slew row read")
    return min(rows)


def excerpt(run):
    level = run.name
    lines = []
    modes = sorted(path.name for path in (run / "timing").iterdir() if path.is_dir())
    if not modes:
        raise ReportError(f"{run}: no timing modes")
    for mode in modes:
        best = {}
        slews = []
        for corner in CORNERS:
            folder = run / "timing" / mode / corner
            worst = read_worst(folder / "sta.tsv")
            for side, report in (("max", "setup.rpt"), ("min", "hold.rpt")):
                paths = read_paths(folder / report)
                path = min(paths, key=lambda item: item["slack"])
                if abs(path["slack"] - worst[side]) > 0.0005:
                    raise ReportError(f"{folder / report}: worst path {path['slack']:.4f} ns, "
                                      f"timing facts {worst[side]:.4f} ns")
                if side not in best or path["slack"] < best[side][0]["slack"]:
                    best[side] = (path, corner)
            slack, pin, limit, slew = read_slew(folder / "max_slew.rpt")
            slews.append((slack, pin, limit, slew, corner))
        for side, check in (("max", "setup"), ("min", "hold")):
            path, corner = best[side]
            stages = sorted(path["stages"], reverse=True)[:STAGES]
            lines.append(f"{level} {mode} {check}: slack {path['slack']:+.4f} ns at {corner}, group {path['group']}")
            lines.append(f"  start {path['start']}")
            lines.append(f"  end   {path['end']}")
            for delay, pin, cell in stages:
                lines.append(f"  stage {delay:.4f} ns  {pin} ({cell})")
        slack, pin, limit, slew, corner = min(slews)
        lines.append(f"{level} {mode} slew: {slew:.4f} ns against {limit:.4f} ns at {pin}, {corner}")
    return lines


def main(runs):
    if not runs:
        print("usage: path_excerpts.py SIGNOFF_RUN...", file=sys.stderr)
        return 2
    try:
        for run in runs:
            print("\n".join(excerpt(pathlib.Path(run))))
    except (OSError, ReportError, ValueError) as error:
        print(f"path excerpts FAILED: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
