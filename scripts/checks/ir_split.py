#!/usr/bin/env python3
import argparse
import csv
import json
import pathlib
import sys

LANE_SHARE_PCT = 1.0
TOP_SHARE_PCT = 1.0
TOTAL_PCT = 2.0
SPECIFIED_MW = {"fakeram7_256x32": 2.0, "fakeram_256x64": 3.0, "fakeram7_64x28": 1.0}


class Unreadable(Exception):
    pass


def ir_drop(run):
    path = run / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"{path}: {error}")
    drops = [value for key, value in figures.items() if key.startswith("ir_drop_pct")]
    if not drops:
        raise Unreadable(f"{path} has no ir_drop_pct figure")
    return max(drops)


def macro_power(run):
    # Power of each SRAM instance as the analysis took it, by master.
    path = run / "power" / "instances.tsv"
    try:
        rows = list(csv.DictReader(path.open(), delimiter="\t"))
    except OSError as error:
        raise Unreadable(str(error))
    if not rows:
        raise Unreadable(f"{path} is empty")
    columns = rows[0].keys()
    master = next((c for c in columns if c.lower() in ("master", "cell", "lib_cell")), None)
    total = next((c for c in columns if c.lower().startswith("total")), None)
    if master is None or total is None:
        raise Unreadable(f"{path} has no master or total column")
    scale = 1e3 if total.lower().endswith(("_w", "(w)")) else 1.0
    power = {}
    for row in rows:
        name = row[master]
        if name in SPECIFIED_MW:
            power.setdefault(name, []).append(float(row[total]) * scale)
    return power


def main():
    parser = argparse.ArgumentParser(description="Hold the static IR drop of both levels to their shares of the limit.")
    parser.add_argument("--lane-run", required=True, type=pathlib.Path, help="the lane's sign-off output folder")
    parser.add_argument("--top-run", required=True, type=pathlib.Path, help="the top's sign-off output folder")
    args = parser.parse_args()

    try:
        lane = ir_drop(args.lane_run)
        top = ir_drop(args.top_run)
        power = macro_power(args.lane_run)
        power.update(macro_power(args.top_run))
    except (Unreadable, ValueError) as error:
        print(f"IR SPLIT FAIL: cannot read the drop or the macro power: {error}")
        return 1

    # MACRO POWER
    # The drop holds only if no SRAM was analysed below its specified power.
    # Power above it is the Liberty's own clock-pin energy counted on top.
    low = []
    for name, specified in SPECIFIED_MW.items():
        values = power.get(name)
        if not values:
            print(f"IR SPLIT FAIL: no {name} instance in the power reports")
            return 1
        used = sum(values) / len(values)
        print(f"ir: {name} analysed at {used:.2f} mW an instance, specified {specified:.1f} mW, "
              f"{used - specified:+.2f} mW over it")
        if min(values) < specified:
            low.append(name)

    passed = lane <= LANE_SHARE_PCT and top <= TOP_SHARE_PCT and lane + top <= TOTAL_PCT and not low
    note = f", analysed below the specified power: {', '.join(low)}" if low else ""
    print(f"IR SPLIT {'PASS' if passed else 'FAIL'}: lane {lane:.2f}% (share {LANE_SHARE_PCT:.0f}%), "
          f"top {top:.2f}% (share {TOP_SHARE_PCT:.0f}%), sum {lane + top:.2f}% of {TOTAL_PCT:.0f}%{note}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
