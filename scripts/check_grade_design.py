#!/usr/bin/env python3
"""Check that the 160 MHz grade's design file follows design.json"""
import argparse
import json
import sys

GRADE_PERIODS = {"core_clk": 6.25, "rx_clk0": 62.5, "rx_clk1": 62.5, "rx_clk2": 62.5, "rx_clk3": 62.5, "ring_clk": 20.0}
GRADE_PLUSARG = "+period_ns=6.25"
FLOW_SDC = {"constraints/func.sdc": "constraints/func_160.sdc"}


def expected_grade(design):
    grade = json.loads(json.dumps(design))
    for clock in grade["clocks"]:
        if clock["port"] not in GRADE_PERIODS:
            sys.exit(f"check-grade-design: FAIL no grade period for clock {clock['port']}")
        clock["period_ns"] = clock["target_ns"] = GRADE_PERIODS[clock["port"]]
    grade["bench"]["plusargs"] = [f"{run} {GRADE_PLUSARG}" for run in design["bench"]["plusargs"]]
    grade["flow"]["sdc"] = [FLOW_SDC.get(sdc, sdc) for sdc in design["flow"]["sdc"]]
    return grade


def differences(expected, found, path=""):
    if isinstance(expected, dict) and isinstance(found, dict):
        for key in sorted(set(expected) | set(found)):
            if key not in found:
                yield f"{path}/{key} missing"
            elif key not in expected:
                yield f"{path}/{key} not in design.json"
            else:
                yield from differences(expected[key], found[key], f"{path}/{key}")
    elif isinstance(expected, list) and isinstance(found, list) and len(expected) == len(found):
        for index, (left, right) in enumerate(zip(expected, found)):
            yield from differences(left, right, f"{path}[{index}]")
    elif expected != found:
        yield f"{path}: {json.dumps(found)}, expected {json.dumps(expected)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--grade", default="design_160.json")
    args = parser.parse_args()
    try:
        design = json.load(open(args.design))
        grade = json.load(open(args.grade))
    except (OSError, ValueError) as error:
        sys.exit(f"check-grade-design: FAIL {error}")

    # Compare the grade's file with design.json at the grade's clocks
    print(f"check-grade-design: {args.grade} against {args.design}")
    found = list(differences(expected_grade(design), grade))
    for line in found:
        print(f"check-grade-design: {line}")
    if found:
        sys.exit(f"check-grade-design: FAIL {len(found)} differences")
    print(f"check-grade-design: PASS, {len(design['bench']['plusargs'])} bench runs at {GRADE_PLUSARG}")


if __name__ == "__main__":
    main()
