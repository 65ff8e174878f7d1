#!/usr/bin/env python3
import argparse
import csv
import json
import pathlib
import re
import sys
import tomllib

LEVEL_SHARE_PCT = 1.0                       # of the supply, for the lane and for the top
TOTAL_PCT = 2.0
RAILS = ("VDD", "VSS")
# The specification gives SRAM power at 800 MHz; a speed grade scales it
# with its clock.
SPECIFIED_MW = {"fakeram7_256x32": 2.0, "fakeram_256x64": 3.0, "fakeram7_64x28": 1.0}
SPECIFIED_MHZ = 800.0


class Unreadable(Exception):
    pass


def merge(into, table, path, where=""):
    # Included files add up. A key may appear twice only with the same value.
    for key, value in table.items():
        name = f"{where}{key}"
        if key not in into:
            into[key] = value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value, path, f"{name}.")
        elif isinstance(into[key], list) and isinstance(value, list):
            into[key] = into[key] + value
        elif into[key] != value:
            raise Unreadable(f"{path} sets {name} to another value than an included file")


def read_configuration(path, seen=()):
    path = pathlib.Path(path)
    if path in seen:
        raise Unreadable(f"{path} includes itself")
    try:
        table = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    includes = table.pop("include", [])
    configuration = {}
    for include in [includes] if isinstance(includes, str) else includes:
        merge(configuration, read_configuration(include, seen + (path,)), include)
    merge(configuration, table, path)
    return configuration


def rail_drops(run):
    path = run / "report.json"
    try:
        items = json.loads(path.read_text())["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no ir items ({error})")
    drops = {}
    for item in items:
        rail = item.get("name", "").removeprefix("drop/")
        figure = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if rail in RAILS and figure:
            drops[rail] = float(figure.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise Unreadable(f"{path} gives no drop on {', '.join(missing)}")
    return drops


def sram_instances(run):
    # SRAM masters placed at this level, with the power that their Liberty
    # gives each instance before the configured figure is added.
    path = run / "power" / "instances.tsv"
    try:
        rows = list(csv.DictReader(path.open(), delimiter="\t"))
        liberty = {}
        for row in rows:
            if row["cell"] in SPECIFIED_MW:
                liberty.setdefault(row["cell"], []).append(float(row["total_w"]) * 1e3)
    except (OSError, KeyError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if not rows:
        raise Unreadable(f"{path} is empty")
    return liberty


def judge_level(name, configuration, run, clock_mhz):
    entries = read_configuration(configuration).get("power", {}).get("macro_mw", {})
    drops = rail_drops(run)
    liberty = sram_instances(run)
    faults = []

    # SRAM POWER
    for master in sorted(liberty):
        count = len(liberty[master])
        specified = SPECIFIED_MW[master] * clock_mhz / SPECIFIED_MHZ
        configured = entries.get(master)
        own = sum(liberty[master]) / count
        if configured is None:
            print(f"ir: {name} {count} x {master}, no power.macro_mw entry, specified {specified:.2f} mW")
            faults.append(f"{name} has no power.macro_mw entry for {master}")
            continue
        print(f"ir: {name} {count} x {master}, power.macro_mw {configured:.2f} mW, specified {specified:.2f} mW, "
              f"analysed at {own + configured:.2f} mW with the Liberty's own {own:.2f} mW")
        if configured < specified:
            faults.append(f"{name} {master} configured at {configured:.2f} mW, below {specified:.2f} mW")

    # DROP SHARE
    for rail in RAILS:
        if drops[rail] > LEVEL_SHARE_PCT:
            faults.append(f"{name} {rail} drop {drops[rail]:.2f}% over its {LEVEL_SHARE_PCT:.0f}%")
    return drops, liberty, faults


def main():
    parser = argparse.ArgumentParser(description="Hold the static drop of both levels to their shares of the limit.")
    parser.add_argument("--lane-config", required=True, help="the lane's sign-off configuration")
    parser.add_argument("--top-config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--lane-run", required=True, type=pathlib.Path, help="the lane's sign-off output folder")
    parser.add_argument("--top-run", required=True, type=pathlib.Path, help="the top's sign-off output folder")
    parser.add_argument("--clock-mhz", type=float, default=SPECIFIED_MHZ,
                        help="the grade's core clock, which scales the specified SRAM power")
    args = parser.parse_args()

    try:
        lane, lane_srams, lane_faults = judge_level("lane", args.lane_config, args.lane_run, args.clock_mhz)
        top, top_srams, top_faults = judge_level("top", args.top_config, args.top_run, args.clock_mhz)
    except Unreadable as error:
        print(f"IR SPLIT FAIL: cannot read a configuration or a sign-off run: {error}")
        return 1
    faults = lane_faults + top_faults

    # A level without its SRAMs would pass on the wrong design.
    unplaced = sorted(set(SPECIFIED_MW) - set(lane_srams) - set(top_srams))
    if unplaced:
        faults.append(f"no instance of {', '.join(unplaced)} at either level")

    parts = []
    for rail in RAILS:
        total = lane[rail] + top[rail]
        parts.append(f"{rail} lane {lane[rail]:.2f}% + top {top[rail]:.2f}% = {total:.2f}%")
        if total > TOTAL_PCT:
            faults.append(f"{rail} sum {total:.2f}% over {TOTAL_PCT:.0f}%")
    verdict = "FAIL" if faults else "PASS"
    note = f"; {'; '.join(faults)}" if faults else ""
    print(f"IR SPLIT {verdict}: {', '.join(parts)} (each level at most {LEVEL_SHARE_PCT:.0f}%, "
          f"sum at most {TOTAL_PCT:.0f}%){note}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
