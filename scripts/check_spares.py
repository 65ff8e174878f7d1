#!/usr/bin/env python3
import argparse
import gzip
import math
import pathlib
import re
import sys

KINDS = {
    "inv": "INVx1_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "ao21": "AO21x1_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "buf2": "BUFx2_ASAP7_75t_R",
    "buf4": "BUFx4_ASAP7_75t_R",
    "hold": "HB1xp67_ASAP7_75t_R",
}
TIE_MASTER = "TIELOx1_ASAP7_75t_R"
TIE_LOADS = 24
REVISION_LIMIT = 300
REGIONS = {"lane": ("t4", "fine", "coarse"), "top": ("coarse",)}
CAPTURE_REGIONS_UM = {"1ghz": (60.0, 2.0, 100.0, 48.0)}
SPACED_RULE = "wide_spacing"
SPACED_KEEP_OUT_UM = 4.0

# Wires and vias of spaced nets are taken as centre lines and points grown
# by 60 nm, the largest half extent of a routing via in these layouts, so
# that the keep-out is never measured short.
WIRE_HALF_UM = 0.06

# A t4 cell that a base cell or wire pushed off its place must still sit
# within the spare stage's 10 um search reach of it.
T4_REACH_UM = 10.0

SPARE_NAME = re.compile(r"(spare_(?:t4|\d\d))_(\w+)")
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lines = pathlib.Path(path).read_text().splitlines()
        except OSError as error:
            raise Unreadable(str(error))
        macro = pin = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro, pin = words[1], None
                masters[macro] = {"size": None, "inputs": [], "outputs": []}
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, direction, supply = words[1], None, False
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                supply = words[1] in ("POWER", "GROUND")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    if not supply and direction in ("INPUT", "OUTPUT"):
                        masters[macro]["inputs" if direction == "INPUT" else "outputs"].append(pin)
                    pin = None
                elif words[1] == macro:
                    macro = None
    return masters


# DEF
class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.rows = []
        self.rules = set()
        self.components = {}
        self.connections = {}
        self.net_of = {}
        self.spaced = {}
        self.read()

    def read(self):
        section, words, start = None, [], 0
        try:
            handle = open(self.path)
        except OSError as error:
            raise Unreadable(str(error))
        with handle:
            for number, line in enumerate(handle, 1):
                if section is None:
                    head = line.split()
                    if head[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = int(head[3])
                    elif head[:1] == ["ROW"]:
                        self.read_row(head, number)
                    elif head[:1] in (["COMPONENTS"], ["NETS"], ["NONDEFAULTRULES"]):
                        section = head[0]
                    continue
                if line.startswith("END "):
                    if line.split()[1] != section or words:
                        raise Unreadable(f"{self.path}:{number}: {section} ends inside a statement")
                    section = None
                    continue
                if not words:
                    start = number
                words += line.split()
                if words and words[-1] == ";":
                    where = f"{self.path}:{start}"
                    if words[0] != "-" or len(words) < 3:
                        raise Unreadable(f"{where}: cannot read {' '.join(words[:4])}")
                    if section == "COMPONENTS":
                        self.read_component(words, where)
                    elif section == "NETS":
                        self.read_net(words, where)
                    else:
                        self.rules.add(words[1])
                    words = []
        if section or words:
            raise Unreadable(f"{self.path} ends inside {section}")
        if self.units is None or not self.components or not self.connections:
            raise Unreadable(f"{self.path} has no UNITS, COMPONENTS or NETS")

    def read_row(self, words, number):
        if len(words) < 13 or words[6] != "DO" or words[10] != "STEP":
            raise Unreadable(f"{self.path}:{number}: cannot read the row {words[1]}")
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        self.rows.append((x, y, x + count * step))

    def read_component(self, words, where):
        name = unescape(words[1])
        place = None
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                index = words.index(keyword)
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise Unreadable(f"{where}: cannot read the place of {name}")
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        self.components[name] = (words[2], place)

    def read_net(self, words, where):
        net = unescape(words[1])
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")" or words[index + 1] == "*":
                raise Unreadable(f"{where}: cannot read a pin of net {net}")
            instance = words[index + 1]
            pin = (None, unescape(words[index + 2])) if instance == "PIN" else (unescape(instance), words[index + 2])
            pins.append(pin)
            if pin[0] is not None:
                self.net_of[pin] = net
            index += 4
        if index < len(words) and words[index] not in ("+", ";"):
            raise Unreadable(f"{where}: cannot read {words[index]!r} in net {net}")
        self.connections[net] = pins
        options = words[index:]
        rules = [options[k + 2] for k in range(len(options) - 2)
                 if options[k] == "+" and options[k + 1] == "NONDEFAULTRULE"]
        if SPACED_RULE in rules:
            self.spaced[net] = read_wires(options, where, net)

    def cell_box(self, name, masters):
        master, place = self.components[name]
        width, height = masters[master]["size"]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = place[0] / self.units, place[1] / self.units
        return (x, y, x + width, y + height)

    def others_on(self, net, pin):
        return [other for other in self.connections.get(net, []) if other != pin]


def read_wires(options, where, net):
    # Boxes in DBU of every wire, patch and via of a routed net.
    boxes = []
    index = 0
    while index < len(options):
        if options[index] == "+" and index + 1 < len(options) and options[index + 1] in ROUTING:
            index += 3
            previous = None
            while index < len(options) and options[index] not in ("+", ";"):
                word = options[index]
                if word == "NEW":
                    previous = None
                    index += 2
                elif word == "TAPER":
                    index += 1
                elif word in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                elif word == "RECT":
                    if previous is None or options[index + 1] != "(" or options[index + 6] != ")":
                        raise Unreadable(f"{where}: cannot read a RECT of net {net}")
                    dx1, dy1, dx2, dy2 = (int(value) for value in options[index + 2:index + 6])
                    boxes.append((previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2))
                    index += 7
                elif word in ("(", "VIRTUAL"):
                    virtual = word == "VIRTUAL"
                    index += virtual
                    end = options.index(")", index)
                    values = options[index + 1:end]
                    if len(values) not in (2, 3) or previous is None and "*" in values[:2]:
                        raise Unreadable(f"{where}: cannot read a point of net {net}")
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    if previous is not None and not virtual:
                        boxes.append((min(previous[0], x), min(previous[1], y),
                                      max(previous[0], x), max(previous[1], y)))
                    elif previous is None:
                        boxes.append((x, y, x, y))
                    previous = (x, y)
                    index = end + 1
                elif re.fullmatch(r"[A-Za-z]\w*", word) and previous is not None:
                    index += 1
                else:
                    raise Unreadable(f"{where}: cannot read {word!r} in the wires of net {net}")
        else:
            index += 1
    if not boxes:
        raise Unreadable(f"{where}: spaced net {net} has no wires")
    return boxes


# LIBERTY
def read_leakage(paths, wanted):
    leakage = {}
    for path in paths:
        try:
            with (gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(str(error))
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(pW|nW|uW)"?', text)
        for master in wanted - set(leakage):
            start = text.find(f"cell ({master})")
            if start < 0:
                continue
            if not unit:
                raise Unreadable(f"{path} states no leakage unit")
            scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3}[unit.group(1)]
            leakage[master] = scale * tied_leakage(cell_block(text, start, path), master)
    missing = wanted - set(leakage)
    if missing:
        raise Unreadable(f"no Liberty holds {', '.join(sorted(missing))}")
    return leakage


def cell_block(text, start, path):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise Unreadable(f"{path}: a cell group does not end")


def tied_leakage(block, master):
    # The leakage in the state with every input low, as the tie cells hold it.
    inputs, functions, states = [], {}, []
    depth, group, entry, pin = 0, None, None, None
    for line in block.splitlines():
        words = line.strip()
        if depth == 1 and words.startswith("leakage_power"):
            group, entry = "leakage", {}
        elif depth == 1 and words.startswith("pin ("):
            group, pin = "pin", re.match(r"pin \((\w+)\)", words).group(1)
        elif depth == 2 and group == "leakage":
            match = re.match(r'(value|when)\s*:\s*"?([^";]*)"?;', words)
            if match:
                entry[match.group(1)] = match.group(2)
        elif depth == 2 and group == "pin":
            if re.match(r"direction\s*:\s*input", words):
                inputs.append(pin)
            match = re.match(r'function\s*:\s*"([^"]*)"', words)
            if match:
                functions[pin] = match.group(1)
        depth += line.count("{") - line.count("}")
        if depth == 1 and group:
            if group == "leakage":
                states.append(entry)
            group = None
    values = {name: False for name in inputs}
    for name, function in functions.items():
        values[name] = evaluate(function, values, master)
    matching = [entry for entry in states if "when" in entry and evaluate(entry["when"], values, master)]
    chosen = matching or [entry for entry in states if "when" not in entry]
    if not chosen or any("value" not in entry for entry in chosen):
        raise Unreadable(f"no leakage of {master} with its inputs low")
    return sum(float(entry["value"]) for entry in chosen)


def evaluate(expression, values, master):
    tokens = re.findall(r"\w+|[!*&+|^()']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = both() or result
        return result

    def both():
        result = exclusive()
        while peek() in ("*", "&") or peek() not in (None, "+", "|", ")", "^", "'"):
            if peek() in ("*", "&"):
                take()
            result = exclusive() and result
        return result

    def exclusive():
        result = unary()
        while peek() == "^":
            take()
            result = unary() != result
        return result

    def unary():
        if peek() == "!":
            take()
            return not unary()
        token = take()
        if token == "(":
            result = either()
            if take() != ")":
                raise Unreadable(f"{master}: cannot read {expression!r}")
        elif token in ("0", "1"):
            result = token == "1"
        elif token in values:
            result = values[token]
        else:
            raise Unreadable(f"{master}: {expression!r} names {token}, which is no pin")
        while peek() == "'":
            take()
            result = not result
        return result

    try:
        result = either()
    except (IndexError, TypeError):
        raise Unreadable(f"{master}: cannot read {expression!r}")
    if position != len(tokens):
        raise Unreadable(f"{master}: cannot read {expression!r}")
    return result


# STAGE REPORT AND T4 TABLE
def read_report(path):
    entries = {}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 6 or words[1] not in ("t4", "fine", "coarse", "tie"):
            raise Unreadable(f"{path}:{number}: cannot read {line!r}")
        try:
            x, y = float(words[4]), float(words[5])
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot read {line!r}")
        if words[2] in entries:
            raise Unreadable(f"{path}:{number}: {words[2]} is listed twice")
        entries[words[2]] = {"group": words[0], "region": words[1], "master": words[3], "place": (x, y)}
    if not entries:
        raise Unreadable(f"{path} lists no spare")
    return entries


def read_t4(path):
    cells = {}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit() or not words[3].isdigit():
            raise Unreadable(f"{path}:{number}: cannot read {line!r}")
        cells[f"spare_t4_{words[0]}"] = (words[1], int(words[2]), int(words[3]))
    if not cells:
        raise Unreadable(f"{path} lists no cell")
    return cells


# SPARES
def spare_role(name):
    match = SPARE_NAME.fullmatch(name)
    if not match:
        return None, None
    group, suffix = match.groups()
    if suffix in KINDS:
        return group, suffix
    if re.fullmatch(r"tie\d*", suffix):
        return group, "tie"
    if group == "spare_t4" and suffix.isdigit():
        return group, "t4"
    return None, None


def tie_group(layout, net):
    # The group of the spare tie that drives a net, if one does.
    for instance, pin in layout.connections.get(net, []):
        if instance and instance.startswith("spare_") and layout.components.get(instance, (None,))[0] == TIE_MASTER:
            group, role = spare_role(instance)
            if role == "tie":
                return group
    return None


def tied_faults(layout, masters, name, group):
    faults = []
    master = masters[layout.components[name][0]]
    for pin in master["inputs"]:
        net = layout.net_of.get((name, pin))
        if net is None:
            faults.append(f"{name} {pin} is open")
        elif tie_group(layout, net) != group:
            faults.append(f"{name} {pin} is on net {net}, not a tie net of {group}")
    for pin in master["outputs"]:
        net = layout.net_of.get((name, pin))
        if net is not None and layout.others_on(net, (name, pin)):
            faults.append(f"{name} {pin} drives net {net}")
    return faults


def overlap_gap(box, other):
    return max(other[0] - box[2], box[0] - other[2], 0.0), max(other[1] - box[3], box[1] - other[3], 0.0)


def judge_base(args, layout, masters):
    faults = []
    report = read_report(args.report)
    t4 = read_t4(args.t4) if args.level == "lane" else {}
    spares = {name: value for name, value in layout.components.items() if name.startswith("spare_")}
    if not spares:
        raise Unreadable(f"{layout.path} holds no spare")

    # NAMES AND MASTERS
    groups = {}
    for name, (master, place) in sorted(spares.items()):
        group, role = spare_role(name)
        if group is None or group == "spare_t4" and args.level != "lane":
            faults.append(f"{name} ({master}) fits no spare name of the {args.level}")
            continue
        if master not in masters or masters[master]["size"] is None:
            raise Unreadable(f"no LEF holds {master} of {name}")
        if place is None:
            faults.append(f"{name} is not placed")
            continue
        entry = groups.setdefault(group, {"kinds": {}, "ties": [], "t4": []})
        if role == "tie":
            entry["ties"].append(name)
            expected = TIE_MASTER
        elif role == "t4":
            entry["t4"].append(name)
            expected = t4[name][0] if name in t4 else master
        else:
            entry["kinds"].setdefault(role, []).append(name)
            expected = KINDS[role]
        if master != expected:
            faults.append(f"{name} is a {master}, not a {expected}")

    numbers = sorted(int(group[6:]) for group in groups if group != "spare_t4")
    if numbers != list(range(len(numbers))):
        faults.append(f"groups spare_NN are not numbered from 00 without a gap ({len(numbers)} groups)")
    if args.level == "lane" and "spare_t4" not in groups:
        faults.append("the lane has no group spare_t4")
    for group, entry in sorted(groups.items()):
        for kind in KINDS:
            count = len(entry["kinds"].get(kind, []))
            if count != 1:
                faults.append(f"{group} holds {count} cells of kind {kind}")
        if not entry["ties"]:
            faults.append(f"{group} holds no tie cell")

    # REPORT AGAINST DEF
    for name in sorted(set(spares) - set(report)):
        faults.append(f"{name} is in the DEF but not the report")
    for name in sorted(set(report) - set(spares)):
        faults.append(f"{name} is in the report but not the DEF")
    regions = {}
    for name in sorted(set(spares) & set(report)):
        line = report[name]
        master, place = spares[name]
        group, role = spare_role(name)
        if line["master"] != master:
            faults.append(f"{name} is a {master} in the DEF and a {line['master']} in the report")
        if place is not None and (round(line["place"][0] * layout.units), round(line["place"][1] * layout.units)) \
                != place[:2]:
            faults.append(f"{name} stands at ({place[0] / layout.units:.3f}, {place[1] / layout.units:.3f}) "
                          f"in the DEF and at ({line['place'][0]:.3f}, {line['place'][1]:.3f}) in the report")
        if line["group"] != group:
            faults.append(f"{name} is in group {line['group']} in the report")
        if role == "tie":
            if line["region"] != "tie":
                faults.append(f"tie {name} is in region {line['region']} in the report")
        elif group is not None:
            regions.setdefault(group, set()).add(line["region"])
    region_of = {}
    for group, found in sorted(regions.items()):
        allowed = ("t4",) if group == "spare_t4" else tuple(r for r in REGIONS[args.level] if r != "t4")
        if len(found) != 1 or not found <= set(allowed):
            faults.append(f"{group} is in region {', '.join(sorted(found))}, not one of {', '.join(allowed)}")
        region_of[group] = sorted(found)[0]

    # T4 SET
    moved = []
    for name, (master, x, y) in sorted(t4.items(), key=lambda item: int(item[0][9:])):
        if name not in spares:
            faults.append(f"t4 cell {name} ({master}) is missing")
            continue
        place = spares[name][1]
        if place is None:
            continue
        distance = (abs(place[0] - x) + abs(place[1] - y)) / layout.units
        if distance > 0:
            moved.append((name, distance))
        if distance > T4_REACH_UM:
            faults.append(f"{name} stands {distance:.2f} um from its place in the table, more than {T4_REACH_UM} um")
    for name in sorted(set(groups.get("spare_t4", {}).get("t4", [])) - set(t4)):
        faults.append(f"{name} is not in the t4 table")

    # TIES AND OUTPUTS
    for group, entry in sorted(groups.items()):
        cells = [name for names in entry["kinds"].values() for name in names] + entry["t4"]
        for name in sorted(cells):
            faults += tied_faults(layout, masters, name, group)
        for tie in entry["ties"]:
            outputs = masters[TIE_MASTER]["outputs"]
            net = layout.net_of.get((tie, outputs[0])) if outputs else None
            if net is None:
                faults.append(f"tie {tie} drives no net")
                continue
            loads = layout.others_on(net, (tie, outputs[0]))
            strangers = [f"{pin[0] or 'PIN'} {pin[1]}" for pin in loads
                         if pin[0] not in cells or pin[1] not in masters[layout.components[pin[0]][0]]["inputs"]]
            if strangers:
                faults.append(f"tie net {net} reaches {len(strangers)} pins that are no spare input of {group}, "
                              f"first {strangers[0]}")
            if not loads or len(loads) > TIE_LOADS:
                faults.append(f"tie {tie} drives {len(loads)} inputs, not 1 to {TIE_LOADS}")

    # KEEP-OUTS OF THE TOP
    keep_out = []
    if args.level == "top":
        region = CAPTURE_REGIONS_UM.get(args.grade)
        if SPACED_RULE not in layout.rules and layout.spaced:
            raise Unreadable(f"{layout.path} uses {SPACED_RULE} without defining it")
        wires = [(net, tuple(value / layout.units for value in box)) for net, boxes in layout.spaced.items()
                 for box in boxes]
        closest = None
        for name in sorted(spares):
            if spares[name][1] is None or name not in report:
                continue
            box = layout.cell_box(name, masters)
            if region and box[2] > region[0] and box[0] < region[2] and box[3] > region[1] and box[1] < region[3]:
                faults.append(f"{name} stands in the capture region {region}")
            for net, wire in wires:
                grown = (wire[0] - WIRE_HALF_UM, wire[1] - WIRE_HALF_UM, wire[2] + WIRE_HALF_UM, wire[3] + WIRE_HALF_UM)
                gap = math.hypot(*overlap_gap(box, grown))
                if gap < SPACED_KEEP_OUT_UM:
                    faults.append(f"{name} stands {gap:.2f} um from a wire of the spaced net {net}")
                    break
                if closest is None or gap < closest[0]:
                    closest = (gap, name, net)
        keep_out = [f"capture region {region} um" if region else "no capture region in this grade",
                    f"{len(layout.spaced)} spaced net{'' if len(layout.spaced) == 1 else 's'}"]
        if closest:
            keep_out.append(f"closest spare {closest[1]} {closest[0]:.2f} um from {closest[2]}")

    return faults, figures(args, layout, masters, spares, groups, region_of, moved, t4, keep_out)


# FIGURES
def figures(args, layout, masters, spares, groups, region_of, moved, t4, keep_out):
    leakage = read_leakage(args.liberty, {master for master, _ in spares.values()}) if args.liberty else None
    area = {name: masters[master]["size"][0] * masters[master]["size"][1] for name, (master, _) in spares.items()}
    columns = list(KINDS) + ["t4", "tie", "cells", "area um2"] + (["leakage nW"] if leakage else [])
    rows = []
    for region in REGIONS[args.level] + ("all",):
        chosen = [group for group in groups if region in ("all", region_of.get(group))]
        if not chosen:
            continue
        names = [name for name in spares if spare_role(name)[0] in chosen]
        counts = [sum(1 for name in names if spare_role(name)[1] == kind) for kind in list(KINDS) + ["t4", "tie"]]
        row = [region, len(chosen)] + counts + [len(names), f"{sum(area[name] for name in names):.2f}"]
        if leakage:
            row.append(f"{sum(leakage[spares[name][0]] for name in names):.3f}")
        rows.append(row)
    lines = [f"Spare cells of the {args.level} ({args.grade}) in {layout.path}", ""]
    lines += table(["region", "groups"] + columns, rows)

    if args.level == "lane":
        if not layout.rows:
            raise Unreadable(f"{layout.path} has no rows")
        height = masters[TIE_MASTER]["size"][1]
        width = (max(row[2] for row in layout.rows) - min(row[0] for row in layout.rows)) / layout.units
        tall = (max(row[1] for row in layout.rows) - min(row[1] for row in layout.rows)) / layout.units + height
        placed = 0.0
        for name, (master, _) in layout.components.items():
            if master.startswith(("FILLER", "DECAP")):
                continue
            if master not in masters or masters[master]["size"] is None:
                raise Unreadable(f"no LEF size for {master} of {name}")
            placed += masters[master]["size"][0] * masters[master]["size"][1]
        spare_area = sum(area.values())
        core = width * tall
        lines.append(f"Lane utilization of the {width:.2f} x {tall:.2f} um core: "
                     f"{100 * (placed - spare_area) / core:.2f}% without spares, {100 * placed / core:.2f}% with them")
        shifts = ", ".join(f"{name} {distance:.2f} um" for name, distance in moved)
        lines.append(f"t4 set: {len(t4)} cells, {len(t4) - len(moved)} at their places"
                     + (f", moved {shifts}" if moved else ""))
    else:
        own = [(name, master) for name, (master, _) in layout.components.items()
               if not master.startswith(("FILLER", "DECAP", "TAPCELL", "fakeram", "blic_lane"))]
        for name, master in own:
            if master not in masters or masters[master]["size"] is None:
                raise Unreadable(f"no LEF size for {master} of {name}")
        total = sum(masters[master]["size"][0] * masters[master]["size"][1] for _, master in own)
        lines.append(f"Top's own standard cells: {len(own) - len(spares)} of the design and {len(spares)} spares, "
                     f"{total - sum(area.values()):.1f} and {sum(area.values()):.2f} um2")
        lines.append("Keep-outs: " + ", ".join(keep_out))
    if leakage:
        lines.append("Leakage at TT with every spare input low, from the Liberty views")
    return lines


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    line = lambda cells: "  ".join(str(cell).rjust(width) for cell, width in zip(cells, widths))
    return [line(headers)] + [line(row) for row in rows] + [""]


# REVISION
def judge_revision(args, revision, base, masters):
    faults = []
    spares = sorted(name for name in base.components if name.startswith("spare_"))
    if not spares:
        raise Unreadable(f"{base.path} holds no spare")
    used, idle, missing = [], [], []
    for name in spares:
        group, role = spare_role(name)
        if name not in revision.components:
            missing.append(name)
            continue
        master = revision.components[name][0]
        if master != base.components[name][0]:
            faults.append(f"{name} is a {master} in the revision and a {base.components[name][0]} in the base")
        if master not in masters:
            raise Unreadable(f"no LEF holds {master} of {name}")
        if role in (None, "tie"):
            continue
        loads = [(pin, revision.net_of.get((name, pin))) for pin in masters[master]["outputs"]]
        connected = [(pin, net) for pin, net in loads if net and revision.others_on(net, (name, pin))]
        if connected:
            used.append((name, master, connected))
        else:
            idle.append(name)
            for fault in tied_faults(revision, masters, name, group):
                faults.append(f"{fault}, though it is not in use")

    if missing:
        faults.append(f"{len(missing)} spares of the base are not in the revision, first {', '.join(missing[:3])}")

    # RETIED CELLS
    retied = {}
    tie_loads = {}
    for net in revision.connections:
        group = tie_group(revision, net)
        if group is None:
            continue
        tie_loads[net] = len(revision.connections[net]) - 1
        for instance, pin in revision.connections[net]:
            if instance is None or instance.startswith("spare_"):
                continue
            master = revision.components.get(instance, (None,))[0]
            if master not in masters:
                raise Unreadable(f"no LEF holds {master} of {instance} on tie net {net}")
            if pin not in masters[master]["inputs"]:
                faults.append(f"tie net {net} reaches {instance} {pin}, which is no input")
                continue
            before = base.net_of.get((instance, pin))
            if before is None or tie_group(base, before) is None:
                retied.setdefault(instance, []).append(f"{pin} from {before or 'no net'} to {net}")

    figure = len(used) + len(retied)
    if figure > REVISION_LIMIT:
        faults.append(f"{len(used)} spares used and {len(retied)} cells retied make {figure}, over {REVISION_LIMIT}")
    lines = [f"Revision {revision.path} against the base {base.path}", "",
             f"Spares in use: {len(used)}"]
    lines += [f"  {name} ({master}) " + ", ".join(f"{pin} on {net}" for pin, net in connected)
              for name, master, connected in used]
    lines.append(f"Cells retied: {len(retied)}")
    lines += [f"  {instance} {'; '.join(moves)}" for instance, moves in sorted(retied.items())]
    lines.append(f"Spares not in use: {len(idle)}; largest tie load {max(tie_loads.values(), default=0)} inputs")
    lines.append("")
    return faults, lines, (len(used), len(retied), figure)


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a final DEF against the spare stage's "
                                                 "report, or an ECO revision's use of them against its base.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--grade", choices=("800mhz", "1ghz"), required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--report", help="the spare stage's report")
    parser.add_argument("--t4", help="the grade's t4 table, for the lane")
    parser.add_argument("--liberty", action="append", default=[], help="TT Liberty views for the spares' leakage")
    parser.add_argument("--revision", metavar="BASE_DEF", help="judge DEF as an ECO revision of this base")
    args = parser.parse_args()
    if not args.revision and (not args.report or args.level == "lane" and not args.t4):
        parser.error("the base takes --report, and the lane also --t4")

    try:
        masters = read_lefs(args.lef)
        for master in list(KINDS.values()) + [TIE_MASTER]:
            if master not in masters:
                raise Unreadable(f"no LEF holds {master}")
        layout = Layout(args.def_path)
        if args.revision:
            faults, lines, counts = judge_revision(args, layout, Layout(args.revision), masters)
        else:
            faults, lines = judge_base(args, layout, masters)
    except (Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"SPARE CELLS FAIL: cannot read the inputs: {error}")
        return 1

    print("\n".join(lines))
    for fault in faults:
        print(f"SPARE CELLS FAIL: {fault}")
    if faults:
        return 1
    if args.revision:
        print(f"SPARE CELLS PASS: revision of the {args.level} ({args.grade}) uses {counts[0]} spares and reties "
              f"{counts[1]} cells, {counts[2]} of {REVISION_LIMIT}, every other spare tied and open")
    else:
        print(f"SPARE CELLS PASS: {args.level} ({args.grade}) groups complete, every input tied in its group, "
              f"every output open, report and DEF agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
