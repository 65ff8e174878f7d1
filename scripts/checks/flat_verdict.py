#!/usr/bin/env python3
import argparse
import pathlib
import sys

PORT_CLOCK_SHARE = 0.05                     # of the period, around the mean arrival
CLOCKS = ("clk", "apb_pclk")
PORT_EDGES = (("rast_", "west"), ("link_", "east"), ("apb_", "south"))
CLOCK_GATES = ("ICG",)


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


def read_arrivals(folder):
    path = pathlib.Path(folder) / "port_arrivals.txt"
    try:
        lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    except OSError as error:
        raise Unreadable(str(error))
    arrivals = {}
    for words in lines:
        if len(words) < 5:
            raise Unreadable(f"{path}: unparsed line {' '.join(words)}")
        clock, arrival, register, master, *buses = words
        try:
            arrivals.setdefault(clock, []).append((float(arrival), register.removesuffix("/CLK"), master, buses))
        except ValueError:
            raise Unreadable(f"{path}: unparsed arrival {arrival}")
    return arrivals


def port_groups(register, master, buses):
    # Top ports by the die edge that they stand on, lane pins by lane and by
    # the side of the pin that the register is on. Clock gates stand apart,
    # because they sit a level above the leaves.
    groups = set()
    for bus in buses:
        lane, _, pin = bus.rpartition("/")
        if lane:
            side = "inside" if register.startswith(lane + "/") else "top side"
            group = f"{lane} pins, {side}"
        else:
            edge = next((edge for prefix, edge in PORT_EDGES if pin.startswith(prefix)), None)
            if edge is None:
                raise Unreadable(f"no edge known for the port {pin}")
            group = f"top {edge}"
        groups.add(group + (", clock gates" if master.startswith(CLOCK_GATES) else ""))
    return groups


def spread_breakdown(clock, corner, registers, limit):
    mean = sum(arrival for arrival, *_ in registers) / len(registers)
    members = {}
    for register in registers:
        for group in port_groups(*register[1:]):
            members.setdefault(group, []).append(register)
    print(f"port clocks: {clock} {corner}, {len(registers)} registers, mean arrival {mean:.1f} ps, "
          f"limit {limit:.1f} ps around it")
    print(f"port clocks:   {'group':32} {'count':>5} {'mean':>7} {'range':>6}  earliest and latest, ps from the mean")
    means = {}
    for group in sorted(members):
        entries = sorted(members[group])
        early, late = entries[0], entries[-1]
        means[group] = round(sum(arrival for arrival, *_ in entries) / len(entries) - mean, 1) + 0.0
        print(f"port clocks:   {group:32} {len(entries):5d} {means[group]:+7.1f} {late[0] - early[0]:6.1f}  "
              f"{early[0] - mean:+.1f} {early[1]} ({early[2]}), {late[0] - mean:+.1f} {late[1]} ({late[2]})")
    if len(means) > 1:
        low = min(means, key=means.get)
        high = max(means, key=means.get)
        print(f"port clocks:   between groups, means from {means[low]:+.1f} ({low}) to {means[high]:+.1f} ({high}), "
              f"{means[high] - means[low]:.1f} ps apart")
    worst = max(registers, key=lambda register: abs(register[0] - mean))
    print(f"port clocks:   farthest from the mean {worst[0] - mean:+.1f} ps, {worst[1]} "
          f"({', '.join(sorted(port_groups(*worst[1:])))})")
    flops = [arrival for arrival, _, master, _ in registers if not master.startswith(CLOCK_GATES)]
    if flops and len(flops) < len(registers):
        own_mean = sum(flops) / len(flops)
        print(f"port clocks:   without the clock gates, {len(flops)} registers within "
              f"{max(abs(arrival - own_mean) for arrival in flops):.1f} ps of their own mean {own_mean:.1f} ps")


def port_clocks(args):
    results = [read_result(folder) for folder in args.corners]
    if any(r["clock_tree"] != "1" for r in results):
        print("PORT CLOCKS FAIL: no clock tree in the netlists, so there is no insertion delay to judge")
        return False
    arrivals = [read_arrivals(folder) for folder in args.corners]
    passed = True
    parts = []
    for clock in CLOCKS:
        for r, registers in zip(results, arrivals):
            period = number(r, f"{clock}_period_ps")
            offset = number(r, f"{clock}_max_offset_ps")
            mean = number(r, f"{clock}_mean_arrival_ps")
            count = int(number(r, f"{clock}_port_registers"))
            if count == 0:
                raise Unreadable(f"no port registers of {clock}")
            if len(registers.get(clock, [])) != count:
                raise Unreadable(f"the {r['corner']} arrivals of {clock} do not list its {count} registers")
            spread_breakdown(clock, r["corner"], registers[clock], PORT_CLOCK_SHARE * period)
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
