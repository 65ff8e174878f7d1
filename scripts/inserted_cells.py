#!/usr/bin/env python3
import argparse
import collections
import hashlib
import pathlib
import re
import statistics
import sys

# Cells that the flow inserts carry no module path.
KINDS = [
    ("load_slew", r"load_slew\d+"),
    ("max_length", r"max_length\d+"),
    ("wire", r"wire\d+"),
    ("rebuffer", r"rebuffer\d+"),
    ("remap", r"remap\d+"),
    ("hold", r"hold\d+"),
    ("input", r"input\d+"),
    ("output", r"output\d+"),
    ("scan_en_buffer", r"scan_en_buffer_\d+_\d+"),
    ("scan_out_buffer", r"scan_out_buffer_\d+"),
    ("clkbuf", r"clkbuf_\S+"),
    ("sram_clock_buffer", r"sram_clock_buffer_\d+"),
    ("capture_clock_buffer", r"capture_clock_buffer_\d+"),
]
PHYSICAL = [(r"FILLER_\S+", "FILLER"), (r"TAP_TAPCELL_ROW_\S+", "TAPCELL"), (r"PHY_EDGE_ROW_\S+", "TAPCELL")]

# Remapped cells are logic in their own right, so a net tree ends at them.
NOT_TRACED = ("remap",)

# Lane pins end 12 nm inside the outline, so a tree counts as over a lane
# only from 1 um of wire inside one.
OVER_MIN_UM = 1.0

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
REGISTER = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)")
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_OPTIONS = ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "PROPERTY")
PLACES = ["band", "into lanes", "over lanes", "into and over"]
KIND_NAMES = {kind for kind, _ in KINDS}


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}
        self.directions = {}
        self.supplies = set()

    def signal_pins(self, direction):
        return [pin for pin, value in self.directions.items()
                if value.startswith(direction) and pin not in self.supplies]

    def repeater(self):
        return len(self.signal_pins("INPUT")) == 1 and len(self.signal_pins("OUTPUT")) == 1


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lines = pathlib.Path(path).read_text().splitlines()
        except OSError as error:
            raise Unreadable(str(error))
        master = pin = None
        port = obstruction = False
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
                pin, port, obstruction = None, False, False
            elif master is None:
                continue
            elif keyword == "SIZE" and pin is None:
                master.size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                master.pins[pin] = None
            elif keyword == "OBS":
                obstruction = True
            elif keyword == "DIRECTION" and pin:
                master.directions[pin] = words[1]
            elif keyword == "USE" and pin and words[1] in ("POWER", "GROUND"):
                master.supplies.add(pin)
            elif keyword == "PORT" and pin:
                port = True
            elif keyword == "RECT" and port and not obstruction:
                values = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if len(values) != 4:
                    raise Unreadable(f"{path}:{number}: cannot read {line.strip()!r}")
                box = master.pins[pin]
                master.pins[pin] = values if box is None else [
                    min(box[0], values[0]), min(box[1], values[1]), max(box[2], values[2]), max(box[3], values[3])]
            elif keyword == "END":
                if len(words) == 1:
                    port = obstruction = False
                elif words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    if master.size is None:
                        raise Unreadable(f"{path}:{number}: macro {master.name} has no SIZE")
                    master = None
    return masters


# DEF
def statements(path):
    section, words, start = None, [], 0
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                head = line.split()
                if head and head[0] in ("COMPONENTS", "PINS", "NETS", "VIAS", "SPECIALNETS", "BLOCKAGES",
                                        "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS",
                                        "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES"):
                    section = head[0]
                elif head[:1] == ["UNITS"]:
                    yield head[0], head, number
                continue
            if line.startswith("END "):
                if line.split()[1] != section or words:
                    raise Unreadable(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if section not in ("COMPONENTS", "PINS", "NETS", "VIAS"):
                continue
            if not words:
                start = number
            words += line.split()
            if words and words[-1] == ";":
                yield section, words, start
                words = []
    if section or words:
        raise Unreadable(f"{path} ends inside {section}")


def orient_point(master, orientation, x, y):
    width, height = master.size
    if orientation == "N":
        return x, y
    if orientation == "S":
        return width - x, height - y
    if orientation == "FN":
        return width - x, y
    if orientation == "FS":
        return x, height - y
    raise Unreadable(f"orientation {orientation} of a {master.name} is not handled")


class Design:
    def __init__(self, label, path, masters, block_master):
        self.label = label
        self.path = path
        self.masters = masters
        self.units = None
        self.components = {}
        self.ports = {}
        self.vias = {}
        self.lanes = {}
        self.connections = {}
        self.wire = {}
        self.over = {}
        self.reach = {}
        self.read(block_master)

    # READING
    def read(self, block_master):
        for section, words, number in statements(self.path):
            where = f"{self.path}:{number}"
            if section == "UNITS":
                self.units = float(words[3])
            elif section == "COMPONENTS":
                self.read_component(words, where, block_master)
            elif section == "PINS":
                self.read_port(words, where)
            elif section == "VIAS":
                self.read_via(words)
            elif section == "NETS":
                if not self.lanes:
                    raise Unreadable(f"{where}: nets come before any instance of {block_master}")
                self.read_net(words, where)
        if self.units is None or not self.components or not self.connections:
            raise Unreadable(f"{self.path} has no UNITS, COMPONENTS or NETS")

    def read_component(self, words, where, block_master):
        name, master = unescape(words[1]), words[2]
        place = None
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                index = words.index(keyword)
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise Unreadable(f"{where}: cannot read the place of {name}")
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        self.components[name] = (master, place)
        if master == block_master:
            if place is None or master not in self.masters:
                raise Unreadable(f"{where}: {name} is unplaced or {master} has no LEF")
            width, height = (size * self.units for size in self.masters[master].size)
            if place[2] not in ("N", "S", "FN", "FS"):
                raise Unreadable(f"{where}: orientation {place[2]} of {name} is not handled")
            self.lanes[name] = (place[0], place[1], place[0] + width, place[1] + height)

    def read_port(self, words, where):
        name = unescape(words[1])
        values = {}
        for index, word in enumerate(words[:-1]):
            if word in ("DIRECTION", "USE") and words[index - 1] == "+":
                values[word] = words[index + 1]
            if word in ("PLACED", "FIXED", "COVER") and "place" not in values:
                if words[index + 1] != "(":
                    raise Unreadable(f"{where}: cannot read the place of port {name}")
                values["place"] = (int(words[index + 2]), int(words[index + 3]))
        if values.get("USE") in ("POWER", "GROUND"):
            return
        self.ports[name] = (values.get("DIRECTION"), values.get("place"))

    def read_via(self, words):
        metals = [word for word in words if re.fullmatch(r"M\d", word)]
        if metals:
            self.vias[words[1]] = (min(metals), max(metals))

    def via_layers(self, name):
        match = re.fullmatch(r"VIA(\d)(\d)", name)
        if match:
            return f"M{match.group(1)}", f"M{match.group(2)}"
        return self.vias.get(name)

    def read_net(self, words, where):
        net = unescape(words[1])
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            if words[index + 3] != ")":
                raise Unreadable(f"{where}: cannot read a pin of net {net}")
            instance, pin = words[index + 1], words[index + 2]
            if instance == "*":
                raise Unreadable(f"{where}: net {net} names pins by wildcard")
            pins.append((None if instance == "PIN" else unescape(instance), pin if instance != "PIN" else unescape(pin)))
            index += 4
        self.connections[net] = pins
        wire = self.wire[net] = collections.Counter()
        over = self.over[net] = collections.Counter()
        self.reach[net] = 0

        while index < len(words):
            word = words[index]
            if word == ";":
                return
            if word != "+":
                raise Unreadable(f"{where}: cannot read {word!r} in net {net}")
            keyword = words[index + 1]
            index += 2
            if keyword in NET_OPTIONS:
                while words[index] not in ("+", ";"):
                    index += 1
            elif keyword in ROUTING:
                index = self.read_routing(words, index, net, wire, over, where)
            else:
                raise Unreadable(f"{where}: net {net} has a {keyword} entry that is not handled")
        raise Unreadable(f"{where}: net {net} has no end")

    def read_routing(self, words, index, net, wire, over, where):
        if words[index] in ("+", ";"):
            return index
        layer, previous = words[index], None
        index += 1
        while words[index] not in ("+", ";"):
            word = words[index]
            if word == "NEW":
                layer, previous = words[index + 1], None
                index += 2
            elif word == "TAPER":
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    raise Unreadable(f"{where}: cannot read a RECT of net {net}")
                index += 7
            elif word in ("(", "VIRTUAL"):
                virtual = word == "VIRTUAL"
                if virtual:
                    index += 1
                end = words.index(")", index)
                values = words[index + 1:end]
                if len(values) not in (2, 3) or previous is None and "*" in values[:2]:
                    raise Unreadable(f"{where}: cannot read a point of net {net}")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None and not virtual:
                    self.add_segment(previous, (x, y), layer, wire, over, net, where)
                previous = (x, y)
                index = end + 1
            else:
                layers = self.via_layers(word)
                if layers is None or layer not in layers:
                    raise Unreadable(f"{where}: cannot read {word!r} on {layer} in net {net}")
                layer = layers[1] if layer == layers[0] else layers[0]
                index += 1
        return index

    def add_segment(self, start, end, layer, wire, over, net, where):
        if start[0] != end[0] and start[1] != end[1]:
            raise Unreadable(f"{where}: net {net} has a diagonal wire on {layer}")
        wire[layer] += abs(end[0] - start[0]) + abs(end[1] - start[1])
        low_x, high_x = sorted((start[0], end[0]))
        low_y, high_y = sorted((start[1], end[1]))
        for left, bottom, right, top in self.lanes.values():
            if low_y == high_y and bottom < low_y < top:
                inside = min(high_x, right) - max(low_x, left)
            elif low_x == high_x and left < low_x < right:
                inside = min(high_y, top) - max(low_y, bottom)
            else:
                continue
            if inside > 0:
                over[layer] += inside
                self.reach[net] = max(self.reach[net], min(high_y, top) - bottom)

    # POSITIONS
    def master_of(self, instance):
        if instance not in self.components:
            raise Unreadable(f"{self.label}: a net names {instance}, which is no component")
        name = self.components[instance][0]
        if name not in self.masters:
            raise Unreadable(f"{self.label}: {instance} is a {name}, which no LEF holds")
        return self.masters[name]

    def pin_position(self, instance, pin):
        if instance is None:
            place = self.ports.get(pin, (None, None))[1]
            if place is None:
                raise Unreadable(f"{self.label}: port {pin} is unknown or unplaced")
            return place
        master = self.master_of(instance)
        place = self.components[instance][1]
        box = master.pins.get(pin)
        if place is None or box is None:
            raise Unreadable(f"{self.label}: {instance}/{pin} is unplaced or its pin has no shape")
        x, y = orient_point(master, place[2], (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        return place[0] + x * self.units, place[1] + y * self.units

    def cell_centre(self, instance):
        master = self.master_of(instance)
        place = self.components[instance][1]
        return (place[0] + master.size[0] * self.units / 2, place[1] + master.size[1] * self.units / 2)

    def region(self, instance):
        x, y = self.cell_centre(instance)
        outlines = sorted(self.lanes.values())
        if y < min(outline[1] for outline in outlines):
            return "band"
        for left, bottom, right, top in outlines:
            if left <= x < right:
                return "lane"
        if x < outlines[0][0] or x >= outlines[-1][2]:
            return "edge"
        return "channel"


# CLASSIFICATION
def kind_of(name, master):
    if name.startswith("spare_"):
        return "spare"
    for kind, pattern in KINDS:
        if re.fullmatch(pattern, name):
            return kind
    for pattern, family in PHYSICAL:
        if re.fullmatch(pattern, name) and master.startswith(family):
            return "physical"
    if "." in name or "$" in name or name.startswith("_"):
        return "synthesized"
    return None


class Trees:
    def __init__(self, design, block_master):
        self.design = design
        self.kinds = {}
        self.faults = []
        unknown = []
        for name, (master, _) in design.components.items():
            kind = kind_of(name, master)
            if kind is None and master != block_master and not master.startswith("fakeram"):
                unknown.append(f"{name} ({master})")
            self.kinds[name] = kind
        if unknown:
            self.faults.append(f"{len(unknown)} instances with a name that no kind knows, first "
                               f"{', '.join(sorted(unknown)[:3])}")
        if self.faults:
            return

        # DRIVERS AND SINKS
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.nets_of = collections.defaultdict(dict)
        for net, pins in design.connections.items():
            drivers = []
            for instance, pin in pins:
                if instance is None:
                    direction = design.ports.get(pin, (None, None))[0]
                    if direction is None:
                        raise Unreadable(f"{design.label}: net {net} names port {pin}, which PINS lacks")
                    (drivers if direction == "INPUT" else self.sinks[net]).append((None, pin))
                    continue
                self.nets_of[instance][pin] = net
                master = design.master_of(instance)
                if pin not in master.pins:
                    raise Unreadable(f"{design.label}: net {net} names {instance}/{pin}, which {master.name} lacks")
                direction = master.directions.get(pin, "")
                (drivers if direction.startswith("OUTPUT") else self.sinks[net]).append((instance, pin))
            if len(drivers) > 1:
                raise Unreadable(f"{design.label}: net {net} has {len(drivers)} drivers")
            self.driver[net] = drivers[0] if drivers else None

        self.repeaters = set()
        for name, kind in self.kinds.items():
            if kind in KIND_NAMES and kind not in NOT_TRACED and name in self.nets_of:
                if design.master_of(name).repeater():
                    self.repeaters.add(name)

        # TREES
        self.root = {}
        for net in design.connections:
            self.root[net] = self.find_root(net)
        self.members = collections.defaultdict(list)
        for net, root in self.root.items():
            self.members[root].append(net)
        self.facts = {root: self.tree_facts(root) for root in self.members}

    def input_net(self, instance):
        master = self.design.master_of(instance)
        return self.nets_of[instance].get(master.signal_pins("INPUT")[0])

    def output_net(self, instance):
        master = self.design.master_of(instance)
        outputs = master.signal_pins("OUTPUT")
        return self.nets_of[instance].get(outputs[0]) if outputs else None

    def find_root(self, net):
        seen = set()
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] not in self.repeaters:
                return net
            upstream = self.input_net(driver[0])
            if upstream is None or upstream in seen:
                return net
            seen.add(net)
            net = upstream

    def tree_facts(self, root):
        design = self.design
        terminals = []
        driver = self.driver.get(root)
        if driver is not None:
            terminals.append(driver)
        for net in self.members[root]:
            terminals += [sink for sink in self.sinks[net] if sink[0] not in self.repeaters]
        points = [design.pin_position(*terminal) for terminal in terminals]
        length = 0.0
        if points:
            xs, ys = [point[0] for point in points], [point[1] for point in points]
            length = (max(xs) - min(xs) + max(ys) - min(ys)) / design.units
        wire, over = collections.Counter(), collections.Counter()
        for net in self.members[root]:
            wire.update(design.wire[net])
            over.update(design.over[net])
        reach = max(design.reach[net] for net in self.members[root]) / design.units
        into = any(instance in design.lanes for instance, _ in terminals)
        crossing = sum(over.values()) / design.units >= OVER_MIN_UM
        place = PLACES[into + 2 * crossing]
        return {"group": self.group(driver), "place": place, "length": length,
                "wire": wire, "over": over, "reach": reach, "net": root}

    def group(self, driver):
        if driver is None:
            return "no driver"
        instance, pin = driver
        if instance is None:
            return "scan_en" if pin == "scan_en" else f"port {bus(pin)}"
        if instance in self.design.lanes:
            return "lane pin"
        master = self.design.components[instance][0]
        if REGISTER.match(master):
            return "register"
        if master.startswith("ICG"):
            return "clock gate"
        if master.startswith("fakeram"):
            return "SRAM"
        if master.startswith("TIE"):
            return "tie"
        return "logic"

    def clock_of(self, instance):
        net, seen = self.nets_of[instance].get("CLK"), set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(self.root[net])
            if driver is None:
                break
            if driver[0] is None:
                return driver[1]
            if not self.design.components[driver[0]][0].startswith("ICG"):
                return "other"
            net = self.nets_of[driver[0]].get("CLK")
        return "none"

    def tree_of(self, instance):
        if instance in self.repeaters:
            net = self.input_net(instance)
        else:
            net = self.output_net(instance)
        return self.root.get(net) if net is not None else None

    def cells(self, kind):
        return sorted(name for name, value in self.kinds.items() if value == kind)


# TABLES
def rst_table(headers, rows, aligns):
    if not rows:
        return ["None.", ""]
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        parts = [str(cell).rjust(width) if align == "r" else str(cell).ljust(width)
                 for cell, width, align in zip(cells, widths, aligns)]
        return "  ".join(parts).rstrip()
    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def thousands(value):
    return f"{value:,}"


def layer_shares(wire):
    total = sum(wire.values())
    return [f"{100.0 * wire[layer] / total:.0f}" if total and wire[layer] else "" for layer in LAYERS[1:7]]


def count_table(trees_list):
    headers = ["kind"] + [trees.design.label for trees in trees_list]
    rows = []
    for kind, _ in KINDS:
        counts = [len(trees.cells(kind)) for trees in trees_list]
        if any(counts):
            rows.append([kind] + [thousands(count) for count in counts])
    totals = [sum(len(trees.cells(kind)) for kind, _ in KINDS) for trees in trees_list]
    rows.append(["all inserted"] + [thousands(total) for total in totals])
    rows.append(["spare cells"] + [thousands(len(trees.cells("spare"))) for trees in trees_list])
    return rst_table(headers, rows, "l" + "r" * len(trees_list))


def flop_table(trees_list):
    families = collections.defaultdict(lambda: [0] * len(trees_list))
    for column, trees in enumerate(trees_list):
        for name, (master, _) in trees.design.components.items():
            if REGISTER.match(master):
                families[master.split("_")[0], trees.clock_of(name)][column] += 1
    rows = [list(key) + [thousands(count) for count in counts] for key, counts in sorted(families.items())]
    headers = ["register", "clock"] + [trees.design.label for trees in trees_list]
    return rst_table(headers, rows, "ll" + "r" * len(trees_list))


def place_table(trees_list):
    rows = []
    for kind, _ in KINDS:
        for trees in trees_list:
            cells = trees.cells(kind)
            if not cells:
                continue
            counts = collections.Counter()
            for cell in cells:
                root = trees.tree_of(cell)
                counts[trees.facts[root]["place"] if root else "no net"] += 1
            row = [kind, trees.design.label, thousands(len(cells))]
            row += [thousands(counts[place]) for place in PLACES]
            if counts["no net"]:
                trees.faults.append(f"{counts['no net']} {kind} cells sit on no net")
            rows.append(row)
    headers = ["kind", "layout", "cells"] + PLACES
    return rst_table(headers, rows, "ll" + "r" * (1 + len(PLACES)))


def detail_table(trees, kind):
    rows = collections.defaultdict(lambda: {"cells": 0, "roots": set()})
    for cell in trees.cells(kind):
        root = trees.tree_of(cell)
        facts = trees.facts[root]
        entry = rows[facts["group"], facts["place"]]
        entry["cells"] += 1
        entry["roots"].add(root)
    body = []
    for (group, place), entry in sorted(rows.items(), key=lambda item: (-item[1]["cells"], item[0])):
        facts = [trees.facts[root] for root in entry["roots"]]
        lengths = [fact["length"] for fact in facts]
        wire, over = collections.Counter(), collections.Counter()
        for fact in facts:
            wire.update(fact["wire"])
            over.update(fact["over"])
        units = trees.design.units
        body.append([group, place, thousands(entry["cells"]), thousands(len(facts)),
                     f"{statistics.median(lengths):.0f}", f"{max(lengths):.0f}",
                     thousands(round(sum(wire.values()) / units)), thousands(round(sum(over.values()) / units))]
                    + layer_shares(wire))
    headers = ["driver", "place", "cells", "nets", "median um", "max um", "wire um", "over um"] + LAYERS[1:7]
    return rst_table(headers, body, "llrrrrrr" + "r" * 6)


def crossing_table(trees):
    design = trees.design
    rows = collections.defaultdict(lambda: {"roots": [], "kinds": collections.Counter(),
                                            "regions": collections.Counter()})
    for root, facts in trees.facts.items():
        if facts["place"] not in ("over lanes", "into and over"):
            continue
        entry = rows[facts["group"]]
        entry["roots"].append(root)
        for net in trees.members[root]:
            driver = trees.driver.get(net)
            if driver is not None and driver[0] in trees.repeaters:
                entry["kinds"][trees.kinds[driver[0]]] += 1
                entry["regions"][design.region(driver[0])] += 1
    body = []
    for group, entry in sorted(rows.items(), key=lambda item: (-len(item[1]["roots"]), item[0])):
        facts = [trees.facts[root] for root in entry["roots"]]
        over = collections.Counter()
        for fact in facts:
            over.update(fact["over"])
        over_text = ", ".join(f"{layer} {over[layer] / design.units:,.0f}" for layer in LAYERS
                              if over[layer] >= OVER_MIN_UM * design.units)
        kinds = ", ".join(f"{kind} {count}" for kind, count in entry["kinds"].most_common())
        regions = ", ".join(f"{region} {count}" for region, count in entry["regions"].most_common())
        lengths = [fact["length"] for fact in facts]
        reach = max(fact["reach"] for fact in facts)
        body.append([group, thousands(len(facts)), f"{statistics.median(lengths):.0f}", f"{max(lengths):.0f}",
                     over_text, f"{reach:.1f}", kinds or "none", regions or "none"])
    headers = ["driver", "nets", "median um", "max um", "wire over lanes um", "reach um", "inserted cells", "where"]
    return rst_table(headers, body, "lrrrlrll")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="layouts", nargs=2, action="append", required=True,
                        metavar=("LABEL", "DEF"))
    parser.add_argument("--block", default="blic_lane")
    parser.add_argument("--detail", action="append", default=[], metavar="KIND")
    parser.add_argument("--crossing", action="store_true")
    parser.add_argument("--out")
    args = parser.parse_args()
    unknown = [kind for kind in args.detail if kind not in KIND_NAMES]
    if unknown:
        parser.error(f"no kind {', '.join(unknown)}")

    try:
        masters = read_lefs(args.lef)
        if args.block not in masters:
            raise Unreadable(f"no LEF holds {args.block}")
        trees_list = [Trees(Design(label, path, masters, args.block), args.block) for label, path in args.layouts]
    except Unreadable as error:
        print(f"INSERTED CELLS FAIL: cannot read the inputs: {error}")
        return 1
    faults = [f"{trees.design.label}: {fault}" for trees in trees_list for fault in trees.faults]
    if faults:
        for fault in faults:
            print(f"INSERTED CELLS FAIL: {fault}")
        return 1

    # DOCUMENT
    try:
        lines = ["Inputs:", ""]
        lines += rst_table(["layout", "DEF", "sha256 (first 12)"],
                           [[trees.design.label, f"``{trees.design.path}``", digest(trees.design.path)]
                            for trees in trees_list], "lll")
        lines += heading("Inserted cells by kind", "~") + count_table(trees_list)
        lines += heading("Cells by the place of their net", "~") + place_table(trees_list)
        lines += heading("Registers by size and clock", "~") + flop_table(trees_list)
        for kind in args.detail:
            for trees in trees_list:
                if trees.cells(kind):
                    lines += heading(f"{kind}, {trees.design.label}", "~") + detail_table(trees, kind)
        if args.crossing:
            for trees in trees_list:
                lines += heading(f"Nets over the lanes, {trees.design.label}", "~") + crossing_table(trees)
    except Unreadable as error:
        print(f"INSERTED CELLS FAIL: {error}")
        return 1
    faults = [f"{trees.design.label}: {fault}" for trees in trees_list for fault in trees.faults]
    if faults:
        for fault in faults:
            print(f"INSERTED CELLS FAIL: {fault}")
        return 1

    text = "\n".join(lines).rstrip() + "\n"
    if args.out:
        pathlib.Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
