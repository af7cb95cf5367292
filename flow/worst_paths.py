#!/usr/bin/env python3
# ---------------------------------------------------------------
# worst_paths.py  Worst setup and hold path of each sign-off report
# ---------------------------------------------------------------
"""Prints one row per mode, corner and check from the setup.rpt and hold.rpt
files that the sign-off command writes under timing/MODE/CORNER/: the slack,
the launch clock arrival, the data path delay and the capture clock arrival
(ns, from the launching edge; the capture arrival includes the period, and is
nan at a port) of the worst path. Usage: worst_paths.py SIGNOFF_OUT_DIR"""
import pathlib
import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            raise SystemExit("worst_paths: a path without a slack line")
        yield block, float(slack.group(1))


def describe(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    group = re.search(r"^Path Group: (\S+)", block, re.M).group(1)
    arrival = re.findall(r"^\s*(-?\d+\.\d+)\s+data arrival time", block, re.M)
    required = re.findall(r"^\s*(-?\d+\.\d+)\s+data required time", block, re.M)
    clock_pins = re.findall(r"^\s+\S+\s+\S+\s+(-?\d+\.\d+) [\^v] \S+/(?:CLK|GATE_N|CLK_N|A_CLK|B_CLK|A_BIST_CLK|B_BIST_CLK) ", block, re.M)
    launch = float(clock_pins[0]) if clock_pins else 0.0
    capture = float(clock_pins[-1]) if len(clock_pins) > 1 else float("nan")
    data = float(arrival[0]) - launch if arrival else float("nan")
    return start, end, group, launch, data, capture


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    root = pathlib.Path(sys.argv[1]) / "timing"
    reports = sorted(root.glob("*/*/setup.rpt")) + sorted(root.glob("*/*/hold.rpt"))
    if not reports:
        raise SystemExit(f"worst_paths: no reports under {root}")
    print("mode     corner            check  slack    group         launch   data capture  startpoint -> endpoint")
    for report in reports:
        found = list(paths(report.read_text()))
        if not found:
            raise SystemExit(f"worst_paths: no path in {report}")
        block, slack = min(found, key=lambda item: item[1])
        start, end, group, launch, data, capture = describe(block)
        mode, corner = report.parent.parent.name, report.parent.name
        check = report.stem
        print(f"{mode:8s} {corner:17s} {check:6s} {slack:+.4f}  {group:12s}  "
              f"{launch:6.3f} {data:6.3f} {capture:7.3f}  {start} -> {end}")


if __name__ == "__main__":
    main()
