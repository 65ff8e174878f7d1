#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import pathlib
import re
import shlex
import statistics
import sys
import textwrap
import tomllib

RECONCILE_PCT = 0.1
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
BUFFERS = ("BUF", "INV", "HB")

GROUPS = [
    ("sram", "SRAMs (estimate)"),
    ("flop", "flops"),
    ("gate", "clock gates"),
    ("logic", "combinational logic"),
    ("clock", "clock tree buffers"),
    ("hold", "hold buffers"),
    ("repair", "global-route repair"),
    ("rebuffer", "rebuffers"),
    ("remap", "remapped cells"),
    ("split", "split and cloned cells"),
    ("port", "port buffers"),
    ("scan", "scan buffers"),
    ("eco", "ECO cells"),
    ("spare", "spare cells"),
]
PARTS = {
    "sram": [("liberty", "SRAMs, Liberty view"), ("configured", "SRAMs, configured macro power")],
    "clock": [("root", "clock tree, roots behind gates"), ("trunk", "clock tree, trunk"),
              ("leaf", "clock tree, leaves")],
}
ALWAYS = ("sram", "flop", "gate", "logic", "clock", "spare")

# Cells that the flow inserts carry no module path.
INSERTED = [
    (r"hold\d+", "hold"),
    (r"(load_slew|max_length|wire)\d+", "repair"),
    (r"rebuffer\d+", "rebuffer"),
    (r"remap\d+", "remap"),
    (r"(split|clone)\d+", "split"),
    (r"(input|output)\d+", "port"),
    (r"scan_en_buffer_\d+_\d+|scan_out_buffer_\d+", "scan"),
    (r"eco_cell_\d+", "eco"),
    (r"clkbuf_\S+|sram_clock_buffer_\d+|capture_clock_buffer_\d+", "clock"),
]
PHYSICAL = [("fill", "fill"), ("tap", "taps"), ("endcap", "end caps")]


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def digest(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()[:12]


# INPUT FILES
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lines = pathlib.Path(path).read_text().splitlines()
        except OSError as error:
            raise Unreadable(str(error))
        macro = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro, pin = words[1], None
                masters[macro] = {"size": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[macro]["size"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                masters[macro]["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin:
                masters[macro]["pins"][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                masters[macro]["pins"][pin] = "SUPPLY"
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return masters


def read_def(path):
    components, ports, connections = {}, {}, {}
    section, statement, net, routing = None, [], None, False
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if len(words) == 3 and words[0] in ("COMPONENTS", "PINS", "NETS") and words[2] == ";":
                    section = words[0]
                continue
            if line.startswith("END "):
                if line.split()[1] != section or statement or net:
                    raise Unreadable(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue

            # Routing is skipped up to the end of its net.
            if section == "NETS":
                if routing:
                    if line.rstrip().endswith(";"):
                        routing, net = False, None
                    continue
                words = line.split()
                index = 0
                if net is None and words:
                    if words[0] != "-" or len(words) < 2:
                        raise Unreadable(f"{path}:{number}: no net starts here")
                    net = unescape(words[1])
                    connections[net] = []
                    index = 2
                while index < len(words):
                    word = words[index]
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        connections[net].append((unescape(words[index + 1]), words[index + 2]))
                        index += 4
                    elif word == "+":
                        routing = not line.rstrip().endswith(";")
                        if not routing:
                            net = None
                        break
                    elif word == ";":
                        net = None
                        index += 1
                    else:
                        raise Unreadable(f"{path}:{number}: cannot read {word!r} in net {net}")
                continue

            statement += line.split()
            if not statement or statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise Unreadable(f"{path}:{number}: cannot read {' '.join(statement[:4])}")
            name = unescape(statement[1])
            if section == "COMPONENTS":
                components[name] = statement[2]
            elif "DIRECTION" in statement:
                ports[name] = statement[statement.index("DIRECTION") + 1]
            statement = []
    if section or not components or not connections:
        raise Unreadable(f"{path} has no complete COMPONENTS and NETS sections")
    return components, ports, connections


def read_power_table(path):
    rows = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            if next(reader, None) != COLUMNS:
                raise Unreadable(f"{path} does not start with the columns {' '.join(COLUMNS)}")
            for number, fields in enumerate(reader, 2):
                if len(fields) != len(COLUMNS) or fields[0] in rows:
                    raise Unreadable(f"{path}:{number}: {len(fields)} fields or a repeated instance")
                rows[fields[0]] = (fields[1], [float(value) * 1e3 for value in fields[2:]])
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if not rows:
        raise Unreadable(f"{path} lists no instance")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    for number, line in enumerate(lines, 1):
        # The file ends with the loop that applies the values.
        if line.startswith("foreach ") and activity:
            break
        match = pattern.fullmatch(line.strip())
        if not match:
            raise Unreadable(f"{path}:{number}: cannot read {line[:60]!r}")
        activity[unescape(match.group(1))] = float(match.group(2))
    return activity


def read_configuration(path, seen=()):
    path = pathlib.Path(path)
    if path in seen:
        raise Unreadable(f"{path} includes itself")
    try:
        table = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    includes = table.pop("include", [])
    entries = {}
    for include in [includes] if isinstance(includes, str) else includes:
        entries.update(read_configuration(include, seen + (path,)))
    own = table.get("power", {}).get("macro_mw", {})
    for master, value in own.items():
        if entries.get(master, value) != value:
            raise Unreadable(f"{path} sets power.macro_mw.{master} apart from an included file")
    entries.update(own)
    return entries


def run_files(run):
    run = pathlib.Path(run)
    table = run / "power" / "instances.tsv"
    # A kept copy of a run holds the table beside its report.
    return run / "report.json", table if table.exists() else run / "instances.tsv"


def report_power(path):
    try:
        return float(json.loads(pathlib.Path(path).read_text())["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no figures.power_mw ({error})")


# CLASSIFICATION
def classify(name, master, lane_master):
    if master.startswith(("FILLER", "DECAP")) and name.startswith(("FILLER_", "DECAP_")):
        return "fill", None
    if master.startswith("TAPCELL"):
        if name.startswith("TAP_"):
            return "tap", None
        if name.startswith("PHY_EDGE_"):
            return "endcap", None
        return None, None
    if master == lane_master:
        return "lane", None
    if master.startswith("fakeram"):
        return "sram", "liberty"
    if master.startswith(("DFF", "SDF")):
        return "flop", None
    if master.startswith("ICG"):
        return "gate", None

    # Spares and their ties keep their group in a revision that uses them.
    if name.startswith("spare_"):
        return "spare", None
    for pattern, group in INSERTED:
        if re.fullmatch(pattern, name):
            return group, None
    if name.rsplit(".", 1)[-1].startswith("_") or "$" in name:
        return "logic", None
    return None, None


class Level:
    def __init__(self, name, run, def_path, masters, configured, lane_master, activity_path=None):
        self.name = name
        self.report, table_path = run_files(run)
        self.inputs = [self.report, table_path, def_path] + ([activity_path] if activity_path else [])
        self.power_mw = report_power(self.report)
        self.table = read_power_table(table_path)
        self.components, self.ports, self.connections = read_def(def_path)
        self.masters = masters
        self.faults = []
        self.pins = {}
        for net, pins in self.connections.items():
            for instance, pin in pins:
                self.pins.setdefault(instance, {})[pin] = net

        # DEF AGAINST TABLE
        physical = [kind for kind, _ in PHYSICAL]
        placed = {name for name, master in self.components.items()
                  if classify(name, master, lane_master)[0] not in physical}
        listed = {name for name, (master, _) in self.table.items()
                  if classify(name, master, lane_master)[0] not in physical}
        for missing, where in ((placed - listed, "the DEF but not the power table"),
                               (listed - placed, "the power table but not the DEF")):
            if missing:
                self.fault(f"{len(missing)} instances are in {where}, first {', '.join(sorted(missing)[:3])}")
        differ = sorted(name for name in placed & listed if self.components[name] != self.table[name][0])
        if differ:
            self.fault(f"{len(differ)} instances have another master in the DEF than in the power table, "
                       f"first {differ[0]}")

        # GROUPS
        self.groups = {}
        self.physical = {kind: 0 for kind, _ in PHYSICAL}
        self.lanes = []
        unmatched = []
        for name, (master, power) in self.table.items():
            group, part = classify(name, master, lane_master)
            if group is None:
                unmatched.append(f"{name} ({master})")
            elif group in self.physical:
                self.physical[group] += 1
                if any(power):
                    self.fault(f"{group} cell {name} draws {power[3]:.6f} mW")
            elif group == "lane":
                self.lanes.append(name)
            else:
                if group == "clock":
                    part = self.clock_part(name)
                size = masters.get(master, {}).get("size")
                if size is None:
                    self.fault(f"no LEF size for {master}")
                    size = 0.0
                self.add(group, part, 1, size, power)
                if group == "sram":
                    self.add(group, "configured", 0, 0.0, [0.0, 0.0, 0.0, configured.get(master, 0.0)])
        if unmatched:
            self.fault(f"{len(unmatched)} instances match no group, first {', '.join(sorted(unmatched)[:3])}")

    def fault(self, text):
        self.faults.append(f"{self.name}: {text}")

    def add(self, group, part, count, area, power):
        for key in [(group, None)] + ([(group, part)] if part else []):
            entry = self.groups.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += count
            entry[1] += area
            for index in range(4):
                entry[2 + index] += power[index]

    # CLOCK STRUCTURE
    def driver(self, net):
        drivers = []
        for instance, pin in self.connections.get(net, []):
            if instance == "PIN":
                if self.ports.get(pin) == "INPUT":
                    drivers.append(("PIN", pin))
                continue
            pins = self.masters.get(self.components.get(instance), {}).get("pins")
            if pins is None:
                raise Unreadable(f"no LEF pins for {instance} ({self.components.get(instance)}) on net {net}")
            if pins.get(pin) == "OUTPUT":
                drivers.append((instance, pin))
        if len(drivers) != 1:
            raise Unreadable(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def input_net(self, instance):
        pins = self.masters[self.components[instance]]["pins"]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        if len(inputs) != 1 or inputs[0] not in self.pins.get(instance, {}):
            raise Unreadable(f"{instance} has no single connected input")
        return self.pins[instance][inputs[0]]

    def clock_part(self, name):
        if name.startswith(("clkbuf_leaf_", "capture_clock_buffer_")):
            return "leaf"
        if name.startswith("clkbuf_0_"):
            try:
                driver, _ = self.driver(self.input_net(name))
            except Unreadable as error:
                self.fault(str(error))
                return "trunk"
            if driver != "PIN" and self.components[driver].startswith("ICG"):
                return "root"
        return "trunk"

    def sinks(self, name):
        output = [pin for pin, direction in self.masters[self.components[name]]["pins"].items()
                  if direction == "OUTPUT"]
        net = self.pins.get(name, {}).get(output[0]) if output else None
        return len(self.connections.get(net, [])) - 1

    def trace(self, net, memo):
        # Returns the clock port and the first clock gate on the way up, if any.
        path = []
        while net not in memo:
            path.append(net)
            if len(path) > 64:
                raise Unreadable(f"clock net {path[0]} does not reach a port")
            instance, pin = self.driver(net)
            if instance == "PIN":
                memo[net] = (pin, None)
                break
            master = self.components[instance]
            if master.startswith("ICG"):
                port, _ = self.trace(self.pins[instance]["CLK"], memo)
                memo[net] = (port, instance)
                break
            if not master.startswith(BUFFERS):
                raise Unreadable(f"clock net {path[0]} passes {instance} ({master}), neither a buffer nor a gate")
            net = self.input_net(instance)
        port, gate = memo[net]
        for step in path:
            memo[step] = (port, gate)
        return port, gate

    def flop_units(self, activity):
        units = {}
        memo = {}
        for name, (master, power) in self.table.items():
            if not master.startswith(("DFF", "SDF")):
                continue
            try:
                port, gate = self.trace(self.pins[name]["CLK"], memo)
                output = next((f"{name}.{pin}" for pin in ("Q", "QN") if f"{name}.{pin}" in activity), None)
                if output is None or port not in activity:
                    raise Unreadable(f"no activity for the output of {name} or for port {port}")
            except (Unreadable, KeyError) as error:
                self.fault(f"cannot trace or rate {name}: {error}")
                continue
            # A flop changes at most once a cycle, and the port toggles twice.
            rate = activity[output] / (activity[port] / 2.0)
            if rate > 1.0001:
                self.fault(f"{name} changes {rate:.2f} times a cycle of {port}")
            path = []
            for part in name.split("."):
                if not part.startswith("u_"):
                    break
                path.append(part)
            unit = units.setdefault(".".join(path) or "(level)", {"free": [], "gated": []})
            unit["gated" if gate else "free"].append((power[3], rate))
        return units


# TABLES
def rst_table(headers, rows, aligns):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    border = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).rjust(width) if align == "r" else str(cell).ljust(width)
                         for cell, width, align in zip(cells, widths, aligns)).rstrip()

    return "\n".join([border, line(headers), border] + [line(row) for row in rows] + [border, ""])


def group_rows(groups, shown):
    rows = []
    for group, label in GROUPS:
        if group not in shown:
            continue
        rows.append((group, None, label))
        for part, part_label in PARTS.get(group, []):
            rows.append((group, part, part_label))
    return rows


def figures(groups, key):
    return groups.get(key, [0, 0.0, 0.0, 0.0, 0.0, 0.0])


def totals(groups):
    every = [sum(figures(groups, (group, None))[index] for group, _ in GROUPS) for index in range(6)]
    sram = figures(groups, ("sram", None))
    return every, [a - b for a, b in zip(every, sram)]


def block_groups(lane, top):
    count = len(top.lanes)
    block = {}
    for key in set(lane.groups) | set(top.groups):
        block[key] = [count * a + b for a, b in zip(figures(lane.groups, key), figures(top.groups, key))]
    return block


def level_table(groups, before, shown):
    headers = ["group", "count", "area (um2)", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"]
    rows = []
    for group, part, label in group_rows(groups, shown):
        entry = figures(groups, (group, part))
        if part == "configured":
            rows.append([label, "", "", "", "", "", f"{entry[5]:.3f}"])
            continue
        rows.append([label, entry[0], f"{entry[1]:.1f}"] + [f"{value:.3f}" for value in entry[2:]])
    every, rest = totals(groups)
    for label, entry in (("all but SRAMs", rest), ("all", every)):
        rows.append([label, entry[0], f"{entry[1]:.1f}"] + [f"{value:.3f}" for value in entry[2:]])
    text = rst_table(headers, rows, "lrrrrrr")
    if before is None:
        return text

    headers = ["group", "count", "change", "area (um2)", "change", "total (mW)", "change"]
    rows = []
    lines = [(group, part, label) for group, part, label in group_rows(groups, shown) if part != "configured"]
    for group, part, label in lines + [("rest", None, "all but SRAMs"), ("every", None, "all")]:
        if group in ("rest", "every"):
            now, old = (totals(groups), totals(before))
            now, old = (now[1], old[1]) if group == "rest" else (now[0], old[0])
        else:
            now, old = figures(groups, (group, part)), figures(before, (group, part))
        rows.append([label, now[0], f"{now[0] - old[0]:+d}", f"{now[1]:.1f}", signed(now[1] - old[1], 1),
                     f"{now[5]:.3f}", signed(now[5] - old[5], 3)])
    return text + "\nAgainst the earlier inputs:\n\n" + rst_table(headers, rows, "lrrrrrr")


def clock_table(level):
    rows = []
    for part, label in PARTS["clock"]:
        names = [name for name, (master, _) in level.table.items()
                 if classify(name, master, None)[0] == "clock" and level.clock_part(name) == part]
        if not names:
            continue
        sinks = [level.sinks(name) for name in names]
        sizes = sorted({re.sub(r"_ASAP7.*", "", level.components[name]) for name in names})
        rows.append([label, len(names), min(sinks), f"{statistics.median(sinks):g}", max(sinks), ", ".join(sizes)])
    headers = ["buffers", "count", "fewest sinks", "median", "most", "cells"]
    return rst_table(headers, rows, "lrrrrl")


def flop_table(units):
    headers = ["unit", "flops", "free-running", "behind gates", "flop power (mW)", "free-running (mW)",
               "free-running load (%)", "gated load (%)"]

    def row(label, free, gated):
        rates = [f"{100.0 * sum(rate for _, rate in items) / len(items):.1f}" if items else ""
                 for items in (free, gated)]
        return [label, len(free) + len(gated), len(free), len(gated), f"{sum(p for p, _ in free + gated):.3f}",
                f"{sum(p for p, _ in free):.3f}"] + rates

    order = sorted(units, key=lambda unit: -sum(power for power, _ in units[unit]["free"]))
    rows = [row(unit, units[unit]["free"], units[unit]["gated"]) for unit in order]
    rows.append(row("all", sum((units[unit]["free"] for unit in order), []),
                    sum((units[unit]["gated"] for unit in order), [])))
    return rst_table(headers, rows, "lrrrrrrr")


def signed(value, digits):
    # Rounds first, so that no change shows as -0.000.
    return f"{round(value, digits) + 0.0:+.{digits}f}"


def paragraph(text):
    return textwrap.fill(text, 100) + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def shown_groups(levels):
    shown = set(ALWAYS)
    for level in levels:
        shown |= {group for group, _ in level.groups}
    return shown


def write_document(args, levels, lane, top, block, before, before_block, units):
    shown = shown_groups(levels)
    command = " ".join(shlex.quote(word) for word in ["python3", "scripts/power_groups.py"] + sys.argv[1:])
    text = [heading(args.title, "="),
            paragraph(f"This file is generated by ``scripts/power_groups.py`` from {args.label}, with this "
                      "command::"),
            "  " + command.replace(" --", " \\\n      --") + "\n",
            paragraph("Instance names and power are those of sign-off's per-instance power table at TT on the "
                      "workload, and areas come from the final DEF with the LEF cell sizes. Fill, taps and end "
                      "caps are left out. The SRAM rows are estimates: they hold the fakeram Liberty's own power "
                      "and, on top, the ``power.macro_mw`` entry of each master in the level's sign-off "
                      "configuration, as sign-off counts them. The block is the top's own cells plus each lane "
                      "instance at the lane's figures. Every level adds up to sign-off's ``power_mw`` within "
                      f"{RECONCILE_PCT}%."),
            heading("Inputs", "-")]
    files = [path for level in levels for path in level.inputs] + [args.lane_config, args.top_config]
    files += [path for path in (args.before_lane_config, args.before_top_config) if path]
    rows = [[f"``{path}``", digest(path)] for path in dict.fromkeys(str(path) for path in files)]
    text.append(rst_table(["file", "sha256 (first 12)"], rows, "ll"))

    for level, earlier, title in ((lane, before[0] if before else None, "Lane (blic_lane)"),
                                  (top, before[1] if before else None, "Top's own cells (blic)")):
        text.append(heading(title, "-"))
        text.append(level_table(level.groups, earlier.groups if earlier else None, shown))
        left = ", ".join(f"{level.physical[kind]} {label}" for kind, label in PHYSICAL)
        lanes = f", with each of the {len(level.lanes)} lanes at {lane.power_mw:.3f} mW" if level.lanes else ""
        text.append(paragraph(f"Left out: {left}. Sign-off gives {level.power_mw:.3f} mW for the level{lanes}."))
        spare = figures(level.groups, ("spare", None))
        text.append(paragraph(f"The level's {spare[0]} spare cells take {spare[1]:.2f} um2 and draw "
                              f"{1e6 * spare[4]:.1f} nW of leakage and {1e3 * spare[5]:.3f} uW in all."))
        text.append(clock_table(level))
    text.append(heading(f"Block ({len(top.lanes)} lanes and the top)", "-"))
    text.append(level_table(block, before_block, shown))

    if units:
        text.append(heading("Flop activity by unit", "-"))
        text.append(paragraph("A flop is free-running when buffers alone lead from its clock pin to the clock "
                              "port, and gated when a clock gate stands on the way. Load is the mean share of "
                              "clock cycles in which its output changes on the workload, from sign-off's activity "
                              "file. Units are ordered by the power of their free-running flops."))
        for name, title in (("lane", "Lane, each instance"), ("top", "Top's own flops")):
            text.append(heading(title, "~"))
            text.append(flop_table(units[name]))
    pathlib.Path(args.rst).write_text("\n".join(text))


def write_csv(path, lane, top, block, before, before_block):
    shown = shown_groups([lane, top] + (list(before) if before else []))
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        fields = ["level", "group", "part", "count", "area_um2", "internal_mw", "switching_mw", "leakage_mw",
                  "total_mw"]
        writer.writerow(fields + (["before_count", "before_area_um2", "before_total_mw"] if before else []))
        pairs = [("lane", lane.groups, before[0].groups if before else None),
                 ("top", top.groups, before[1].groups if before else None), ("block", block, before_block)]
        for name, groups, earlier in pairs:
            for group, part, _ in group_rows(groups, shown):
                entry = figures(groups, (group, part))
                row = [name, group, part or "", entry[0], f"{entry[1]:.3f}"]
                row += [f"{value:.6f}" for value in entry[2:]]
                if earlier is not None:
                    old = figures(earlier, (group, part))
                    row += [old[0], f"{old[1]:.3f}", f"{old[5]:.6f}"]
                writer.writerow(row)


def main():
    parser = argparse.ArgumentParser(description="Table power, count and area by group for the lane, the top and "
                                                 "the block, and the flops' clocking and load rate by unit.")
    parser.add_argument("--lef", action="append", default=[], help="LEF of cells, SRAMs and the lane abstract")
    parser.add_argument("--lane", nargs=2, required=True, metavar=("RUN", "DEF"),
                        help="the lane's sign-off folder and final DEF")
    parser.add_argument("--top", nargs=2, required=True, metavar=("RUN", "DEF"))
    parser.add_argument("--lane-config", required=True)
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--before-lane", nargs=2, metavar=("RUN", "DEF"), help="earlier inputs to compare with")
    parser.add_argument("--before-top", nargs=2, metavar=("RUN", "DEF"))
    parser.add_argument("--before-lane-config", help="the earlier lane's configuration, by default --lane-config")
    parser.add_argument("--before-top-config", help="the earlier top's configuration, by default --top-config")
    parser.add_argument("--flops", action="store_true", help="also the flop activity by unit")
    parser.add_argument("--lane-activity", help="default RUN/activity/activity.tcl")
    parser.add_argument("--top-activity")
    parser.add_argument("--label", default="the inputs listed below", help="which build the inputs come from")
    parser.add_argument("--title", default="Power, count and area by group")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()
    if bool(args.before_lane) != bool(args.before_top):
        parser.error("--before-lane and --before-top go together")

    for path in (args.rst, args.csv):
        pathlib.Path(path).unlink(missing_ok=True)
    try:
        masters = read_lefs(args.lef)
        lane_configured = read_configuration(args.lane_config)
        top_configured = read_configuration(args.top_config)
        activity = {}
        if args.flops:
            activity["lane"] = args.lane_activity or f"{args.lane[0]}/activity/activity.tcl"
            activity["top"] = args.top_activity or f"{args.top[0]}/activity/activity.tcl"
        lane = Level("lane", *args.lane, masters, lane_configured, None, activity.get("lane"))
        top = Level("top", *args.top, masters, top_configured, "blic_lane", activity.get("top"))
        before = None
        if args.before_lane:
            before_lane_configured = read_configuration(args.before_lane_config or args.lane_config)
            before_top_configured = read_configuration(args.before_top_config or args.top_config)
            before = (Level("earlier lane", *args.before_lane, masters, before_lane_configured, None),
                      Level("earlier top", *args.before_top, masters, before_top_configured, "blic_lane"))
        units = {}
        for name, level in activity.items():
            units[name] = (lane if name == "lane" else top).flop_units(read_activity(level))
    except Unreadable as error:
        print(f"POWER GROUPS FAIL: cannot read the inputs: {error}")
        return 1

    # RECONCILE
    faults = []
    levels = [lane, top] + (list(before) if before else [])
    for level in levels:
        faults += level.faults
    for level_lane, level_top in [(lane, top)] + ([before] if before else []):
        if not level_top.lanes:
            faults.append(f"{level_top.name}: no instance of blic_lane")
        for level, extra in ((level_lane, 0.0), (level_top, len(level_top.lanes) * level_lane.power_mw)):
            summed = totals(level.groups)[0][5] + extra
            off = 100.0 * abs(summed - level.power_mw) / level.power_mw
            if off > RECONCILE_PCT:
                faults.append(f"{level.name}: groups add up to {summed:.3f} mW and sign-off gives "
                              f"{level.power_mw:.3f} mW, {off:.2f}% apart (limit {RECONCILE_PCT}%)")
    if faults:
        for fault in faults:
            print(f"POWER GROUPS FAIL: {fault}")
        return 1

    block = block_groups(lane, top)
    before_block = block_groups(*before) if before else None
    write_document(args, levels, lane, top, block, before, before_block, units)
    write_csv(args.csv, lane, top, block, before, before_block)

    lane_all, lane_rest = totals(lane.groups)
    top_rest = totals(top.groups)[1]
    block_all, block_rest = totals(block)
    spares = figures(block, ("spare", None))
    print(f"POWER GROUPS PASS: lane {lane_all[5]:.3f} mW, {lane_rest[5]:.3f} of it outside SRAMs; top's own cells "
          f"{top_rest[5]:.3f} mW outside SRAMs; block {block_all[5]:.3f} mW, {block_rest[5]:.3f} of it outside "
          f"SRAMs; block spares {spares[0]} cells, {spares[1]:.2f} um2, {1e6 * spares[4]:.1f} nW leakage; every level "
          f"within {RECONCILE_PCT}% of sign-off, tables in {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
