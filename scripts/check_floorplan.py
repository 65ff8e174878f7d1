#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MACRO_ORIENTATIONS = {"N", "FN", "S", "FS"}
MACRO_PREFIXES = ("fakeram", "blic_lane")
SYNC_NAME = re.compile(r"stage\\?\[\d+\\?\]")


# SETTINGS
def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\S+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# LEF
def read_lef(paths):
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


# DEF
def statements(text, section):
    body = re.search(rf"^{section}\b.*?;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        return []
    return [s.split() for s in body.group(1).split(";") if s.strip()]


def read_def(path):
    text = pathlib.Path(path).read_text()
    layout = {}
    layout["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    layout["die"] = die
    layout["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(v) for v in match.groups())
        layout["rows"].append((x, y, x + count_x * step_x, count_y))
    layout["components"] = {}
    for words in statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = None
        if "PLACED" in words or "FIXED" in words or "FIRM" in words:
            index = next(i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM"))
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        layout["components"][name] = (master, place)
    layout["pins"] = {}
    for words in statements(text, "PINS"):
        if words[0] != "-":
            continue
        name = words[1]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for key in ("PLACED", "FIXED"):
            if key in words:
                index = words.index(key)
                place = (int(words[index + 2]), int(words[index + 3]))
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layout["pins"][name] = (layer, place, use)
    layout["blockages"] = []
    for words in statements(text, "BLOCKAGES"):
        if words[:2] == ["-", "PLACEMENT"] and "RECT" in words:
            index = words.index("RECT")
            numbers = [int(w) for w in words[index + 1:] if re.fullmatch(r"-?\d+", w)]
            layout["blockages"].append(tuple(numbers[:4]))
    layout["nets"] = {}
    for words in statements(text, "NETS"):
        if words[0] != "-":
            continue
        members = []
        index = 2
        while index + 3 < len(words) + 1 and index < len(words) and words[index] == "(":
            members.append((words[index + 1], words[index + 2]))
            index += 4
        layout["nets"][words[1]] = members
    layout["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text.split("SPECIALNETS", 1)[-1].split("END SPECIALNETS")[0]))
    return layout


# CHECKS
class Level:
    def __init__(self, name, folder, layout, sizes, directions, settings, prefix, summary):
        self.summary = summary
        self.name = name
        self.folder = folder
        self.layout = layout
        self.sizes = sizes
        self.directions = directions
        self.settings = settings
        self.prefix = prefix
        self.faults = []
        self.notes = []

    def setting(self, key):
        return self.settings[f"{self.prefix}({key})"]

    def fault(self, text):
        self.faults.append(f"{self.name}: {text}")

    def um(self, value):
        return value / self.layout["dbu"]

    def core(self):
        # The core is the die less the flow's margin on every side.
        margin = round(float(self.setting("margin")) * self.layout["dbu"])
        left, bottom, right, top = self.layout["die"]
        return left + margin, bottom + margin, right - margin, top - margin

    def macros(self):
        return {name: (master, place) for name, (master, place) in self.layout["components"].items()
                if master.startswith(MACRO_PREFIXES)}

    def check_utilization(self, target_key, growth_key=None):
        left, bottom, right, top = self.core()
        core_area = self.um(right - left) * self.um(top - bottom)
        area = 0.0
        cell_area = 0.0
        for master, place in self.layout["components"].values():
            if master not in self.sizes:
                self.fault(f"no LEF size for {master}")
                continue
            if master.startswith(("FILLER", "DECAP")):
                continue
            width, height = self.sizes[master]
            area += width * height
            if not master.startswith(MACRO_PREFIXES):
                cell_area += width * height
        utilization = 100.0 * area / core_area
        self.notes.append(f"utilization {utilization:.2f}% of a {self.um(right - left):.2f} x {self.um(top - bottom):.2f} um core")
        if not target_key:
            return
        target = 100.0 * float(self.setting(target_key))

        # The target holds for the routed layout. Before the clock tree the
        # cells still have the floorplan's growth allowance to come.
        if growth_key:
            growth = float(self.setting(growth_key))
            utilization += 100.0 * growth * cell_area / core_area
            self.notes.append(f"utilization {utilization:.2f}% with the {100.0 * growth:.0f}% cell growth still to come")
        if abs(utilization - target) > 2.0:
            self.fault(f"utilization {utilization:.2f}% is not within 2 points of {target:.0f}%")

    def check_rows(self):
        limit = float(self.settings["short_row_limit"])
        short = [r for r in self.layout["rows"] if self.um(r[2] - r[0]) < limit]
        if short:
            self.fault(f"{len(short)} rows shorter than {limit} um, first at y {self.um(short[0][1]):.2f} um")

    def check_macros(self):
        before = len(self.faults)
        for name, (master, place) in self.macros().items():
            if place is None:
                self.fault(f"macro {name} is not placed")
            elif place[2] not in MACRO_ORIENTATIONS:
                self.fault(f"macro {name} has orientation {place[2]}")
        if len(self.faults) == before:
            self.notes.append(f"{len(self.macros())} macros in N, FN, S or FS")

    def check_layers(self):
        before = len(self.faults)
        top_layer = int(self.setting("max_layer")[1:])
        summary = self.summary
        if not summary.exists():
            self.fault(f"no {summary}")
        else:
            values = dict(line.split(None, 1) for line in summary.read_text().splitlines() if line.strip())
            layer = values.get("max_routing_layer", "").strip()
            if layer != self.setting("max_layer"):
                self.fault(f"the database routes to {layer or 'an unknown layer'}, the settings to {self.setting('max_layer')}")
        for name, (layer, place, use) in self.layout["pins"].items():
            if layer and int(layer[1:]) > top_layer:
                self.fault(f"pin {name} on {layer}, above {self.setting('max_layer')}")
        above = sorted(l for l in self.layout["special_layers"] if int(l[1:]) > top_layer)
        if above:
            self.fault(f"supply wires on {', '.join(above)}, above {self.setting('max_layer')}")
        if len(self.faults) == before:
            self.notes.append(f"routing, pins and supply wires on {self.setting('max_layer')} or below")

    def edge_of(self, place):
        left, bottom, right, top = self.layout["die"]
        x, y = place
        reach = self.layout["dbu"] // 2
        if y - bottom <= reach:
            return "south"
        if top - y <= reach:
            return "north"
        if x - left <= reach:
            return "west"
        if right - x <= reach:
            return "east"
        return "inside"

    def check_pin_sides(self, sides):
        signal = {n: p for n, (l, p, u) in self.layout["pins"].items() if u not in ("POWER", "GROUND")}
        for name, place in signal.items():
            if place is None:
                self.fault(f"pin {name} is not placed")
                continue
            wanted = next(side for pattern, side in sides if re.match(pattern, name))
            if self.edge_of(place) != wanted:
                self.fault(f"pin {name} is on the {self.edge_of(place)} edge, not the {wanted}")
        return signal

    def trace_chains(self, first_port, count, sync_flops):
        nets = self.layout["nets"]
        pin_net = {}
        for net, members in nets.items():
            for inst, pin in members:
                pin_net[(inst, pin)] = net
        scan_flops = {n for n, (m, p) in self.layout["components"].items() if m.startswith("SDF")}
        seen = set()
        for chain in range(first_port, first_port + count):
            port_in = f"scan_in\\[{chain}\\]"
            port_out = f"scan_out\\[{chain}\\]"
            net = pin_net.get(("PIN", port_in)) or pin_net.get(("PIN", f"scan_in[{chain}]"))
            members = []
            while net is not None:
                sinks = [inst for inst, pin in self.through_buffers(net, pin_net) if pin == "SI" and inst in scan_flops]
                if not sinks:
                    break
                if len(sinks) > 1 or sinks[0] in seen:
                    self.fault(f"chain {chain} forks or loops at {sinks[0]}")
                    break
                seen.add(sinks[0])
                members.append(sinks[0])
                net = pin_net.get((sinks[0], "QN"))
            ends = net and any(pin in (port_out, f"scan_out[{chain}]") for _, pin in self.port_path(net, pin_net))
            if not members:
                self.fault(f"chain {chain} has no scan flops")
                continue
            if not ends:
                self.fault(f"chain {chain} does not reach scan_out[{chain}]")
            domains = {self.clock_of(flop, pin_net) for flop in members}
            if len(domains) != 1:
                self.fault(f"chain {chain} mixes clock domains {sorted(domains)}")
            synchronizers = [f for f in members if f in sync_flops]
            if synchronizers:
                self.fault(f"chain {chain} holds synchronizer flops, such as {synchronizers[0]}")
            self.notes.append(f"chain {chain}: {len(members)} flops on {domains.pop()}")
        missing = scan_flops - seen
        if missing:
            self.fault(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")

    def through_buffers(self, net, pin_net):
        # Repairs may put buffers or inverters between a flop and the next
        # scan input, so the chain is followed through them.
        found = []
        front = [net]
        for _ in range(8):
            following = []
            for current in front:
                for inst, pin in self.layout["nets"].get(current, []):
                    found.append((inst, pin))
                    if inst == "PIN" or pin != "A":
                        continue
                    master = self.layout["components"][inst][0]
                    if master.startswith(("BUF", "INV", "HB")):
                        out = pin_net.get((inst, "Y"))
                        if out:
                            following.append(out)
            front = following
        return found

    def port_path(self, net, pin_net):
        return self.through_buffers(net, pin_net)

    def driver(self, net):
        for inst, pin in self.layout["nets"].get(net, []):
            if inst == "PIN":
                return inst, pin
            master = self.layout["components"][inst][0]
            if self.directions.get(master, {}).get(pin) == "OUTPUT":
                return inst, pin
        return None

    def clock_of(self, flop, pin_net):
        net = pin_net.get((flop, "CLK"))
        for _ in range(32):
            found = self.driver(net) if net else None
            if found is None:
                return "unknown"
            inst, pin = found
            if inst == "PIN":
                return pin
            master = self.layout["components"][inst][0]
            net = pin_net.get((inst, "CLK" if master.startswith("ICG") else "A"))
        return "unknown"


def sync_names(layout):
    return {n for n, (m, p) in layout["components"].items() if m.startswith("DFF") and SYNC_NAME.search(n)}


def stage_files(folder, design, stage):
    if stage == "gpl":
        return folder / "3_gpl.def", folder / "reports" / "summary_gpl.txt"
    return folder / f"{design}.def", folder / "reports" / "summary.txt"


def check_lane(folder, stage, sizes, directions, settings):
    def_file, summary = stage_files(folder, "blic_lane", stage)
    layout = read_def(def_file)
    level = Level("lane", folder, layout, sizes, directions, settings, "lane", summary)
    level.check_utilization("utilization", "cell_growth")
    level.check_rows()
    level.check_macros()
    level.check_layers()
    pins = level.check_pin_sides([(r".*", "south")])
    west = [place[0] for name, place in pins.items() if name.startswith("pix_") and place]
    east = [place[0] for name, place in pins.items() if name.startswith("code_") and place]
    if west and east and max(west) >= min(east):
        level.fault("pixel pins are not all west of the code pins")
    level.trace_chains(int(level.setting("first_chain_port")), int(level.setting("chains")), sync_names(layout))
    return level


def check_top(folder, stage, sizes, directions, settings):
    def_file, summary = stage_files(folder, "blic", stage)
    layout = read_def(def_file)
    level = Level("top", folder, layout, sizes, directions, settings, "top", summary)
    level.check_utilization(None)
    level.check_rows()
    level.check_macros()
    level.check_layers()
    level.check_pin_sides([(r"rast_", "west"), (r"link_", "east"), (r".*", "south")])
    lanes = sorted((place[0], place[0] + int(sizes[master][0] * layout["dbu"]), place[1],
                    place[1] + int(sizes[master][1] * layout["dbu"]))
                   for master, place in level.macros().values() if master == "blic_lane" and place)
    if len(lanes) != 4:
        level.fault(f"{len(lanes)} lanes placed")
    else:
        left, bottom, right, top = level.core()
        edges = [left] + [x for lane in lanes for x in lane[:2]] + [right]
        lane_bottom = min(lane[2] for lane in lanes)
        for gap_left, gap_right in zip(edges[0::2], edges[1::2]):
            if gap_right <= gap_left:
                continue
            covered = any(b[0] <= gap_left and b[2] >= gap_right and b[1] <= lane_bottom and b[3] >= top
                          for b in layout["blockages"])
            if not covered:
                level.fault(f"no hard placement blockage over {level.um(gap_left):.2f} to {level.um(gap_right):.2f} um")
            if level.um(gap_right - gap_left) > 12.0 and gap_left != left and gap_right != right:
                level.fault(f"channel of {level.um(gap_right - gap_left):.2f} um, over 12 um")
        level.notes.append("channels and edge strips under hard placement blockages")
    level.trace_chains(int(level.setting("first_chain_port")), int(level.setting("chains")), sync_names(layout))
    return level


def main():
    parser = argparse.ArgumentParser(description="Hold placed layouts to the floorplan and scan targets.")
    parser.add_argument("--lef", required=True, type=pathlib.Path, help="the platform's LEF folder")
    parser.add_argument("--block-lef", type=pathlib.Path, action="append", default=[])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lane", type=pathlib.Path)
    parser.add_argument("--top", type=pathlib.Path)
    parser.add_argument("--stage", choices=["gpl", "place"], default="place",
                        help="check the layout after global placement or after placement")
    args = parser.parse_args()

    lefs = sorted(args.lef.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(args.lef.glob("fakeram*.lef"))
    sizes, directions = read_lef(lefs + args.block_lef)
    settings = read_settings(args.settings)
    levels = []
    if args.lane:
        levels.append(check_lane(args.lane, args.stage, sizes, directions, settings))
    if args.top:
        levels.append(check_top(args.top, args.stage, sizes, directions, settings))
    if not levels:
        print("FAIL: no layout given")
        return 1
    faults = [f for level in levels for f in level.faults]
    for level in levels:
        for note in level.notes:
            print(f"{level.name}: {note}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("FLOORPLAN CHECK " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
