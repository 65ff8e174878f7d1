#!/usr/bin/env python3
import argparse
import pathlib
import sys

PORT_CLOCK_SHARE = 0.05                     # of the period, around the mean arrival
CLOCKS = ("clk", "apb_pclk")


class Unreadable(Exception):
    pass


def read_result(folder):
    path = pathlib.Path(folder) / "result.txt"
    try:
        pairs = [line.split() for line in path.read_text().splitlines() if line.strip()]
    except OSError as error:
        raise Unreadable(str(error))
    result = {}
    for pair in pairs:
        if len(pair) != 2:
            raise Unreadable(f"{path}: unparsed line {' '.join(pair)}")
        result[pair[0]] = pair[1]
    return result


def number(result, key):
    try:
        return float(result[key])
    except (KeyError, ValueError):
        raise Unreadable(f"no {key} in the {result.get('corner')} {result.get('mode')} session")


def data_note(results):
    parasitics = {r["parasitics"] for r in results}
    trees = {r["clock_tree"] for r in results}
    note = "extracted parasitics" if parasitics == {"extracted"} else "no parasitics"
    return note + (", propagated clocks" if trees == {"1"} else ", ideal clocks")


def timing(args):
    setup = [read_result(folder) for folder in args.setup]
    hold = [read_result(folder) for folder in args.hold]
    worst_setup = min(number(r, "setup_ps") for r in setup)
    worst_hold = min(number(r, "hold_ps") for r in hold)
    parts = [f"setup {r['corner']} {r['mode']} {number(r, 'setup_ps'):+.1f} ps" for r in setup]
    parts += [f"hold {r['corner']} {r['mode']} {number(r, 'hold_ps'):+.1f} ps" for r in hold]
    unannotated = max(int(number(r, "unannotated_drivers")) for r in setup + hold)
    if unannotated:
        parts.append(f"up to {unannotated} drivers without parasitics")
    passed = worst_setup >= 0 and worst_hold >= 0 and unannotated == 0
    print(f"FLAT TIMING {'PASS' if passed else 'FAIL'}: {', '.join(parts)} ({data_note(setup + hold)})")
    return passed


def port_clocks(args):
    results = [read_result(folder) for folder in args.corners]
    if any(r["clock_tree"] != "1" for r in results):
        print("PORT CLOCKS FAIL: no clock tree in the netlists, so there is no insertion delay to judge")
        return False
    passed = True
    parts = []
    for clock in CLOCKS:
        for r in results:
            period = number(r, f"{clock}_period_ps")
            offset = number(r, f"{clock}_max_offset_ps")
            mean = number(r, f"{clock}_mean_arrival_ps")
            count = int(number(r, f"{clock}_port_registers"))
            if count == 0:
                raise Unreadable(f"no port registers of {clock}")
            parts.append(f"{clock} {r['corner']} insertion {mean:.1f} ps, {count} registers within {offset:.1f} ps")
            passed = passed and offset <= PORT_CLOCK_SHARE * period
    print(f"PORT CLOCKS {'PASS' if passed else 'FAIL'}: {'; '.join(parts)} (limit 5% of each period, {data_note(results)})")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing sessions of the top with its lanes.")
    parser.add_argument("check", choices=["timing", "port-clocks"])
    parser.add_argument("--setup", nargs="*", default=[], help="session folders judged on setup")
    parser.add_argument("--hold", nargs="*", default=[], help="session folders judged on hold")
    parser.add_argument("--corners", nargs="*", default=[], help="session folders, one a corner, for the port clocks")
    args = parser.parse_args()
    name = "FLAT TIMING" if args.check == "timing" else "PORT CLOCKS"
    try:
        if args.check == "timing":
            if not args.setup or not args.hold:
                raise Unreadable("no setup or no hold session given")
            passed = timing(args)
        else:
            if not args.corners:
                raise Unreadable("no session given")
            passed = port_clocks(args)
    except Unreadable as error:
        print(f"{name} FAIL: cannot read the timing sessions: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
