#!/usr/bin/env python3
"""Split sign-off's worst input-port paths into their parts."""
import argparse
import re
import sys

LINE = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])?\s*(.*)$")


class Unreadable(Exception):
    pass


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        if not end or not slack:
            raise Unreadable(f"path from {start} has no endpoint or slack")
        yield start, end.group(1), float(slack.group(1)), block


def split_path(block, derate_launch, derate_capture):
    # The report has the launch clock to the reference pin, the external
    # delay, the data path, then the capture clock and the checks.
    lines = block.splitlines()
    parts = {"port and driver slew": 0.0, "hold buffers": 0.0, "input buffer": 0.0, "other cells": 0.0,
             "wire into the flop": 0.0}
    stage = "launch"
    reference = capture = external = check = uncertainty = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if "input external delay" in line:
            external = float(fields[0]) if len(fields) == 5 else float(fields[-5])
            stage = "data"
            continue
        if "data arrival time" in line and stage == "data":
            stage = "capture"
            continue
        if "clock uncertainty" in line:
            uncertainty = abs(float(fields[-4]))
            continue
        if "library setup time" in line or "library hold time" in line:
            check = abs(float(fields[-5]))
            continue
        match = re.search(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)(?:\s+\((\S+)\))?", line)
        if not match:
            continue
        delay, time, pin, cell = float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)
        if stage == "launch" and pin.endswith("/CLK"):
            reference = time
        elif stage == "data":
            if cell in (None, "in"):
                parts["port and driver slew"] += delay
            elif pin.startswith("hold"):
                parts["hold buffers"] += delay
            elif pin.startswith("input"):
                parts["input buffer"] += delay
            elif pin.endswith("/D"):
                parts["wire into the flop"] += delay
            else:
                parts["other cells"] += delay
        elif stage == "capture" and pin.endswith("/CLK"):
            capture = time
    if None in (reference, capture, external, check, uncertainty):
        raise Unreadable("a path lacks its reference clock, capture clock, external delay or check")
    return parts, reference, capture, external, check, uncertainty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="sign-off's setup.rpt or hold.rpt")
    parser.add_argument("--kind", choices=("setup", "hold"), required=True)
    parser.add_argument("--period", type=float, required=True, help="ps")
    parser.add_argument("--ocv", type=float, default=0.05)
    parser.add_argument("--from", dest="start", default="rast_", help="start point prefix")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()
    try:
        text = open(args.report).read()
        scale = 1000.0                              # sign-off reports in ns
        found = [p for p in paths(text) if p[0].startswith(args.start)]
        if not found:
            raise Unreadable(f"no path from {args.start}* in {args.report}")
        found.sort(key=lambda p: p[2])
        late, early = 1 + args.ocv, 1 - args.ocv
        for start, end, slack, block in found[:args.count]:
            parts, reference, capture, external, check, uncertainty = split_path(block, late, early)
            if args.kind == "setup":
                launch_derate, capture_derate = late, early
            else:
                launch_derate, capture_derate = early, late
            if args.kind == "setup":
                reference -= 0.0
                capture -= args.period / scale
            values = {k: v * scale for k, v in parts.items()}
            reference_ps = reference * scale
            capture_ps = capture * scale
            offset = capture_ps / capture_derate - reference_ps / launch_derate
            ocv_capture = capture_ps / capture_derate - capture_ps
            ocv_reference = reference_ps - reference_ps / launch_derate
            print(f"{args.kind} {start} -> {end}: slack {slack * scale:+.1f} ps")
            for name, value in values.items():
                print(f"  {name:<34} {value:7.1f}")
            print(f"  {'capture flop ' + args.kind:<34} {check * scale:7.1f}")
            print(f"  {'uncertainty':<34} {uncertainty * scale:7.1f}")
            print(f"  {'reference (mean) clock, derated':<34} {reference_ps:7.1f}  (OCV {ocv_reference:+.1f})")
            print(f"  {'capture clock, derated':<34} {capture_ps:7.1f}  (OCV {-ocv_capture:+.1f})")
            print(f"  {'capture offset from mean, underated':<34} {offset:+7.1f}")
    except (OSError, ValueError, Unreadable) as error:
        print(f"PORT PATH BUDGET FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
