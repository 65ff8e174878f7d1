#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
SCAN_FLOPS = ("SDF",)


class Netlist:
    def __init__(self, path, widths):
        text = re.sub(r"//[^\n]*", "", open(path).read())
        self.loads = defaultdict(list)
        self.pins = {}
        self.masters = {}
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in ("input", "output", "wire", "inout", "assign", "endmodule"):
                continue
            match = INSTANCE.match(statement)
            if not match:
                continue
            master, name, connections = match.group(1), match.group(2).strip(), match.group(3)
            self.masters[name] = master
            for pin, net in CONNECTION.findall(connections):
                for pin_name, net_name in expand(pin, net, widths.get((master, pin))):
                    self.pins[(name, pin_name)] = net_name
                    self.loads[net_name].append((name, pin_name))

    def net(self, inst, pin):
        return self.pins.get((inst, pin))


def expand(pin, net, width):
    net = net.strip()
    if not net.startswith("{"):
        return [(pin, net)]
    parts = [part.strip() for part in net[1:-1].split(",")]
    if width is not None and width != len(parts):
        raise ValueError(f"{pin} joins {len(parts)} nets, its port has {width} bits")
    top = len(parts) - 1
    return [(f"{pin}[{top - index}]", part) for index, part in enumerate(parts)]


class Fault(Exception):
    pass


def next_link(netlist, net, chain, stop, lane_walk):
    # Repairs put buffers and inverters into chains, and a flop's output can
    # also feed functional gates, so every path through buffers and inverters
    # is searched, and exactly one scan input or the port must be found.
    found = []
    front = [(net, 0)]
    for _ in range(8):
        following = []
        for current, inverted in front:
            if current == stop:
                found.append(("port", None, None, inverted))
            for inst, pin in netlist.loads.get(current, []):
                master = netlist.masters[inst]
                if master.startswith(SCAN_FLOPS) and pin == "SI":
                    found.append(("flop", inst, None, inverted))
                elif lane_walk and master == "blic_lane" and pin.startswith("scan_in["):
                    found.append(("lane", inst, pin, inverted))
                elif master.startswith(BUFFERS + INVERTERS) and pin == "A":
                    output = netlist.net(inst, "Y")
                    if output:
                        following.append((output, inverted ^ master.startswith(INVERTERS)))
        front = following
    if len(found) > 1:
        raise Fault(f"chain {chain} forks after net {net}")
    if not found:
        raise Fault(f"chain {chain} stops at net {net}")
    return found[0]


def walk(netlist, net, chain, stop, seen, lane_walk=None, members=None):
    flops = 0
    inverted = 0
    while True:
        kind, inst, pin, parity = next_link(netlist, net, chain, stop, lane_walk)
        inverted ^= parity
        if kind == "port":
            return flops, inverted
        key = inst if kind == "flop" else f"{inst}/{pin}"
        if key in seen:
            raise Fault(f"chain {chain} meets {key} a second time")
        seen.add(key)
        if kind == "flop":
            if members is not None:
                members.append(inst)
            flops += 1
            inverted ^= 1
            net = netlist.net(inst, "QN")
        else:
            index = pin[len("scan_in["):-1]
            lane_flops, lane_inverted = lane_walk(int(index))
            flops += lane_flops
            inverted ^= lane_inverted
            net = netlist.net(inst, f"scan_out[{index}]")
        if net is None:
            raise Fault(f"chain {chain} has no output net at {inst}")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--lane-netlist", help="the lane's netlist, for a top whose chains pass through lanes")
    parser.add_argument("--chains", type=int, required=True, help="number of scan_in and scan_out bits")
    parser.add_argument("--out", required=True)
    parser.add_argument("--members", help="also list each chain's flops of this level in shift order")
    args = parser.parse_args()

    widths = {("blic_lane", "scan_in"): 4, ("blic_lane", "scan_out"): 4}
    try:
        top = Netlist(args.netlist, widths)
        lane_walk = None
        if args.lane_netlist:
            lane = Netlist(args.lane_netlist, {})
            lane_cache = {}

            def lane_walk(index):
                if index not in lane_cache:
                    lane_cache[index] = walk(lane, f"scan_in[{index}]", f"lane {index}", f"scan_out[{index}]", set())
                return lane_cache[index]

        seen = set()
        lines = []
        member_lines = []
        for chain in range(args.chains):
            order = []
            flops, inverted = walk(top, f"scan_in[{chain}]", chain, f"scan_out[{chain}]", seen, lane_walk, order)
            member_lines.extend(f"{chain} {inst}" for inst in order)
            if flops == 0:
                raise Fault(f"chain {chain} holds no flop")
            lines.append(f"{chain} {flops} {inverted}")
        flops = [inst for inst, master in top.masters.items() if master.startswith(SCAN_FLOPS)]
        missing = [inst for inst in flops if inst not in seen]
        if missing:
            raise Fault(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")
    except (Fault, ValueError, OSError) as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    if args.members:
        with open(args.members, "w") as out:
            out.write("\n".join(member_lines) + "\n")
    lengths = [int(line.split()[1]) for line in lines]
    print(f"scan chains: {len(lines)} traced, {min(lengths)} to {max(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
