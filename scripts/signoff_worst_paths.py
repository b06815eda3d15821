#!/usr/bin/env python3
"""List the worst paths of each mode and corner from a sign-off run's timing reports.

Usage: signoff_worst_paths.py [TIMING_DIR] [--count N]

TIMING_DIR is the sign-off output's timing folder (default build/signoff/eqt/timing), which holds
MODE/CORNER/setup.rpt and hold.rpt with the worst paths of each path group. The paths of all groups are
pooled and the worst N by slack printed, for setup and for hold, in each mode and corner. A report that
is missing, or a path whose slack cannot be read, stops the script with an error.
"""

import argparse
import pathlib
import re
import sys

PATH_START = re.compile(r"^Startpoint: (\S+)")
ENDPOINT = re.compile(r"^Endpoint: (\S+)")
GROUP = re.compile(r"^Path Group: (\S+)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
CHECK = re.compile(r"\((\w+) check against")


def read_paths(report):
    """Return (slack, start, end, group, check) for every path of a report."""
    paths = []
    current = None
    for line in report.read_text().splitlines():
        match = PATH_START.match(line)
        if match:
            if current is not None:
                raise ValueError(f"{report}: a path from {current['start']} has no slack")
            current = {"start": match.group(1), "end": "?", "group": "?", "check": ""}
            continue
        if current is None:
            continue
        match = ENDPOINT.match(line)
        if match:
            current["end"] = match.group(1)
            continue
        match = CHECK.search(line)
        if match and not current["check"]:
            current["check"] = match.group(1)
        match = GROUP.match(line)
        if match:
            current["group"] = match.group(1)
            continue
        match = SLACK.match(line)
        if match:
            paths.append((float(match.group(1)), current["start"], current["end"], current["group"], current["check"]))
            current = None
    if current is not None:
        raise ValueError(f"{report}: the last path has no slack")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("timing_dir", nargs="?", default="build/signoff/eqt/timing")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    root = pathlib.Path(args.timing_dir)
    modes = sorted(path.name for path in root.iterdir() if path.is_dir()) if root.is_dir() else []
    if not modes:
        print(f"signoff_worst_paths: no mode folder in {root}", file=sys.stderr)
        return 1
    for mode in modes:
        for corner_dir in sorted((root / mode).iterdir()):
            for analysis in ("setup", "hold"):
                report = corner_dir / f"{analysis}.rpt"
                if not report.is_file():
                    print(f"signoff_worst_paths: {report} is missing", file=sys.stderr)
                    return 1
                try:
                    paths = read_paths(report)
                except ValueError as error:
                    print(f"signoff_worst_paths: {error}", file=sys.stderr)
                    return 1
                if not paths:
                    print(f"signoff_worst_paths: {report} holds no path", file=sys.stderr)
                    return 1
                paths.sort(key=lambda path: path[0])
                print(f"{mode} {corner_dir.name} {analysis}")
                for slack, start, end, group, check in paths[: args.count]:
                    kind = check or analysis
                    print(f"  {slack:+8.3f}  {kind:9s} {group:10s} {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
