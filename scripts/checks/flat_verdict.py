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


def reference_note(result):
    # With a tree every port delay counts from a register of the top's own,
    # chosen by the session near the top's own mean clock arrival.
    if result["clock_tree"] != "1":
        return
    for clock in CLOCKS:
        if f"{clock}_reference" not in result:
            raise Unreadable(f"no reference register of {clock} in the {result['corner']} {result['mode']} session")
        arrival, top_mean, block_mean = (number(result, f"{clock}_reference_{key}_ps")
                                         for key in ("arrival", "top_mean", "block_mean"))
        shift = number(result, "reference_shift_ps")
        print(f"flat timing: {result['corner']} {result['mode']} {clock} ports from {result[f'{clock}_reference']} "
              f"at {arrival:.1f} ps{f' {shift:+.1f} ps' if shift else ''}, the top's own mean {top_mean:.1f} ps, "
              f"the block's {block_mean:.1f} ps")


def timing(args):
    setup = [read_result(folder) for folder in args.setup]
    hold = [read_result(folder) for folder in args.hold]
    for result in setup + hold:
        reference_note(result)
        window = [f"{side} {number(result, f'rasterizer_{side}_ps'):+.1f} ps" for side in ("setup", "hold")]
        print(f"flat timing: {result['corner']} {result['mode']} rasterizer inputs, {', '.join(window)}")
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
    # because they sit a level above the leaves. Each group comes with the
    # level whose mean its budget counts from.
    groups = {}
    for bus in buses:
        lane, _, pin = bus.rpartition("/")
        if lane:
            side = "inside" if register.startswith(lane + "/") else "top side"
            group, level = f"{lane} pins, {side}", lane
        else:
            edge = next((edge for prefix, edge in PORT_EDGES if pin.startswith(prefix)), None)
            if edge is None:
                raise Unreadable(f"no edge known for the port {pin}")
            group, level = f"top {edge}", "top"
        groups[group + (", clock gates" if master.startswith(CLOCK_GATES) else "")] = level
    return groups


def budget_offset(register, means):
    # The offset from the mean that the register's budget counts from. A
    # register on both a top port and a lane pin takes the larger.
    arrival, name, master, buses = register
    offsets = [arrival - means[level] for level in set(port_groups(name, master, buses).values())]
    return max(offsets, key=abs)


def spread_breakdown(clock, corner, registers, means, limit):
    shared = sum(arrival for arrival, *_ in registers) / len(registers)
    levels = ", ".join(f"{level} {mean:.1f}" for level, mean in sorted(means.items()))
    print(f"port clocks: {clock} {corner}, {len(registers)} registers, limit {limit:.1f} ps around the mean of the "
          f"level that each budget counts from ({levels} ps)")
    print(f"port clocks:   {'group':32} {'count':>5} {'mean':>7} {'range':>6}  earliest and latest, ps from the level's mean")
    members = {}
    for register in registers:
        for group, level in port_groups(*register[1:]).items():
            members.setdefault((group, level), []).append(register)
    offsets = {}
    for group, level in sorted(members):
        entries = sorted(members[group, level])
        early, late = entries[0], entries[-1]
        mean = means[level]
        offsets[group] = round(sum(arrival for arrival, *_ in entries) / len(entries) - mean, 1) + 0.0
        print(f"port clocks:   {group:32} {len(entries):5d} {offsets[group]:+7.1f} {late[0] - early[0]:6.1f}  "
              f"{early[0] - mean:+.1f} {early[1]} ({early[2]}), {late[0] - mean:+.1f} {late[1]} ({late[2]})")
    if len(offsets) > 1:
        low = min(offsets, key=offsets.get)
        high = max(offsets, key=offsets.get)
        print(f"port clocks:   between groups, means from {offsets[low]:+.1f} ({low}) to {offsets[high]:+.1f} ({high})")
    worst = max(registers, key=lambda register: abs(budget_offset(register, means)))
    print(f"port clocks:   farthest from its level's mean {budget_offset(worst, means):+.1f} ps, {worst[1]} "
          f"({', '.join(sorted(port_groups(*worst[1:])))})")
    before = max(registers, key=lambda register: abs(register[0] - shared))
    print(f"port clocks:   farthest from the shared mean {shared:.1f} ps of the port registers "
          f"{before[0] - shared:+.1f} ps, {before[1]}")
    flops = [arrival for arrival, _, master, _ in registers if not master.startswith(CLOCK_GATES)]
    if flops and len(flops) < len(registers):
        own_mean = sum(flops) / len(flops)
        print(f"port clocks:   without the clock gates, {len(flops)} registers within "
              f"{max(abs(arrival - own_mean) for arrival in flops):.1f} ps of their own mean {own_mean:.1f} ps")
    return max(abs(budget_offset(register, means)) for register in registers)


def level_means(result, clock, registers):
    levels = set()
    for _, name, master, buses in registers:
        levels.update(port_groups(name, master, buses).values())
    return {level: number(result, f"{clock}_{level}_mean_arrival_ps") for level in levels}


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
            shared_offset = number(r, f"{clock}_max_offset_ps")
            count = int(number(r, f"{clock}_port_registers"))
            if count == 0:
                raise Unreadable(f"no port registers of {clock}")
            if len(registers.get(clock, [])) != count:
                raise Unreadable(f"the {r['corner']} arrivals of {clock} do not list its {count} registers")
            means = level_means(r, clock, registers[clock])
            offset = spread_breakdown(clock, r["corner"], registers[clock], means, PORT_CLOCK_SHARE * period)
            parts.append(f"{clock} {r['corner']} {count} registers within {offset:.1f} ps of their level's mean "
                         f"and {shared_offset:.1f} ps of the shared mean")
            passed = passed and max(offset, shared_offset) <= PORT_CLOCK_SHARE * period
    print(f"PORT CLOCKS {'PASS' if passed else 'FAIL'}: {'; '.join(parts)} (limit 5% of each period on both, "
          f"{data_note(results)})")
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
