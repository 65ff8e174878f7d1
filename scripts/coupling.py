#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys
from pathlib import Path

ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
CAP_UNITS = {"PF": 1000.0, "FF": 1.0}


class Refused(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def require(path, what):
    if not Path(path).is_file():
        raise Refused(f"no {what} at {path}")


# ROUTED LENGTHS
def net_statements(path):
    found = False
    statement = []
    with open(path) as text:
        for line in text:
            line = line.strip()
            if not found:
                found = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return
            statement.append(line)
            if line.endswith(";"):
                yield " ".join(statement)
                statement = []
    if not found:
        raise Refused(f"{path} has no NETS section")
    raise Refused(f"{path} ends inside its NETS section")


def routed_lengths(path):
    require(path, "DEF")
    per_micron = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                per_micron = float(words[3])
                break
    if not per_micron:
        raise Refused(f"{path} gives no UNITS DISTANCE MICRONS")

    lengths = {}
    for statement in net_statements(path):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        name = plain(words[1])
        total = 0
        routing = False
        last = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+":
                routing = words[index + 1] in ROUTING
                last = None
                index += 2
                continue
            if not routing:
                index += 1
                continue
            if word == "NEW":
                last = None
                index += 1
            elif word == "RECT":
                index = words.index(")", index) + 1
            elif word in ("(", "VIRTUAL"):
                start = index + (2 if word == "VIRTUAL" else 1)
                close = words.index(")", start)
                x_text, y_text = words[start:start + 2]
                if last is None and "*" in (x_text, y_text):
                    raise Refused(f"{path}: net {name} starts a wire with a repeated coordinate")
                x = last[0] if x_text == "*" else int(x_text)
                y = last[1] if y_text == "*" else int(y_text)
                if last is not None and word == "(":
                    total += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
                index = close + 1
            else:
                index += 1
        lengths[name] = total / per_micron
    if not any(lengths.values()):
        raise Refused(f"{path} holds no routed wire")
    return lengths


# PARASITICS
# Every coupling capacitor is listed under both of its nets, so each net
# sums the ones in its own section. A node is placed in its net by the net's
# connections or by the net's own node prefix.
def read_spef(path, design):
    require(path, "parasitics")
    scale = None
    names = {}
    nets = {}
    owner = {}
    net = None
    section = None
    spef_design = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if keyword == "*DESIGN":
                spef_design = line.split('"')[1]
            elif keyword == "*C_UNIT":
                if words[2] not in CAP_UNITS:
                    raise Refused(f"{path}:{number}: capacitance unit {words[2]} is not known")
                scale = float(words[1]) * CAP_UNITS[words[2]]
            elif keyword in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*D_NET":
                net = words[1]
                nets[net] = {"total": float(words[2]), "ground": 0.0, "couplings": []}
                section = None
            elif keyword == "*END":
                net = None
                section = None
            elif keyword == "*R_NET":
                raise Refused(f"{path}:{number}: reduced nets are not read")
            elif section == "*NAME_MAP" and len(words) == 2:
                names[keyword] = plain(words[1])
            elif section == "*PORTS":
                continue
            elif section == "*CONN" and keyword in ("*P", "*I"):
                owner[words[1]] = net
            elif section == "*CAP" and len(words) == 3:
                nets[net]["ground"] += float(words[2])
            elif section == "*CAP" and len(words) == 4:
                nets[net]["couplings"].append((words[1], words[2], float(words[3])))
            elif section == "*RES" and len(words) == 4:
                continue
            elif keyword.startswith("*") and net is None and section is None:
                continue
            else:
                raise Refused(f"{path}:{number}: unparsed line: {line.strip()}")

    if spef_design != design:
        raise Refused(f"{path} is the extraction of {spef_design}, not of {design}")
    if scale is None:
        raise Refused(f"{path} gives no *C_UNIT")
    if not nets:
        raise Refused(f"{path} holds no nets")
    if not any(entry["couplings"] for entry in nets.values()):
        raise Refused(f"{path} holds no coupling capacitors, so it was extracted without them")

    def net_of(node):
        if node in owner:
            return owner[node]
        prefix = node.rsplit(":", 1)[0]
        return prefix if prefix in nets else None

    table = {}
    for token, entry in nets.items():
        name = names.get(token, plain(token))
        coupling = 0.0
        for first, second, value in entry["couplings"]:
            ends = (net_of(first), net_of(second))
            if None in ends:
                raise Refused(f"{path}: net {name} couples to a node of no net ({first} {second})")
            if token not in ends:
                raise Refused(f"{path}: net {name} lists a capacitor between other nets ({first} {second})")
            if ends != (token, token):
                coupling += value
        summed = entry["ground"] + sum(value for _, _, value in entry["couplings"])
        if abs(summed - entry["total"]) > 0.002 * entry["total"] + 1e-9:
            raise Refused(f"{path}: net {name} totals {entry['total']} but its capacitors add up to {summed:.6g}")
        table[name] = (entry["total"] * scale, coupling * scale)
    return table


# TIMER SESSIONS
# A path follows the line that names it: a listed net, a rule endpoint or a
# rule net, and otherwise it is one of the worst paths.
RULE_COUNTS = ("rule_inputs", "rule_outputs", "rule_nets")


def read_paths(path, design, check):
    require(path, "path list")
    record = {"paths": [], "nets": {}, "loads": {}, "rule_endpoint": {}, "rule_net": {}}
    declared = {}
    current = None
    pending = None
    finished = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if finished:
                raise Refused(f"{path}:{number}: text after the end")
            keyword = words[0]
            if keyword in ("design", "corner", "check", "paths", "nets") + RULE_COUNTS and len(words) == 2:
                declared[keyword] = words[1]
            elif keyword == "path" and len(words) == 4:
                current = {"slack": float(words[1]), "start": words[2], "end": words[3], "launch": None,
                           "points": []}
                if pending is not None:
                    target, name, tag = pending
                    target[name] = (tag, current)
                    pending = None
                else:
                    record["paths"].append(current)
            elif keyword == "launch" and len(words) == 2 and current is not None and not current["points"]:
                current["launch"] = float(words[1])
            elif keyword == "point" and len(words) == 4 and current is not None:
                if words[2] == "-":
                    raise Refused(f"{path}:{number}: pin {words[1]} of a path has no net")
                current["points"].append((words[1], plain(words[2]), float(words[3])))
            elif keyword == "net" and len(words) == 3 and words[2] in ("path", "clock", "untimed"):
                name = plain(words[1])
                pending = (record["nets"], name, "path") if words[2] == "path" else None
                if words[2] != "path":
                    record["nets"][name] = (words[2], None)
                current = None
            elif (keyword in ("rule_endpoint", "rule_net") and len(words) == 4 and words[1] in ("input", "output")
                  and words[3] in ("path", "untimed")):
                name = plain(words[2])
                if name in record[keyword]:
                    raise Refused(f"{path}:{number}: {name} is written twice")
                record[keyword][name] = (words[1], None)
                pending = (record[keyword], name, words[1]) if words[3] == "path" else None
                current = None
            elif keyword == "load" and len(words) == 3:
                record["loads"][plain(words[1])] = float(words[2])
                current = None
            elif keyword == "end" and len(words) == 1:
                finished = True
            else:
                raise Refused(f"{path}:{number}: unparsed line: {line.strip()}")
    if not finished:
        raise Refused(f"{path} has no end line, so its session stopped early")

    if declared.get("design") != design or declared.get("check") != check:
        raise Refused(f"{path} holds {declared.get('check')} paths of {declared.get('design')}, "
                      f"not {check} paths of {design}")
    if not record["paths"]:
        raise Refused(f"{path} lists no {check} paths")
    if int(declared.get("paths", -1)) != len(record["paths"]):
        raise Refused(f"{path} declares {declared.get('paths')} paths and holds {len(record['paths'])}")
    if "nets" in declared and int(declared["nets"]) != len(record["nets"]):
        raise Refused(f"{path} declares {declared['nets']} listed nets and holds {len(record['nets'])}")
    record["declared"] = declared
    found = record["paths"] + [entry for _, entry in record["nets"].values() if entry]
    found += [entry for key in ("rule_endpoint", "rule_net") for _, entry in record[key].values() if entry]
    for entry in found:
        if not entry["points"]:
            raise Refused(f"{path}: the path to {entry['end']} has no points")
        unloaded = [net for _, net, _ in entry["points"] if net not in record["loads"]]
        if unloaded:
            raise Refused(f"{path}: net {unloaded[0]} of the path to {entry['end']} has no pin load")
    unloaded = [net for net in list(record["nets"]) + list(record["rule_net"]) if net not in record["loads"]]
    if unloaded:
        raise Refused(f"{path}: net {unloaded[0]} has no pin load")
    return record


# Each net of a path is timed from the load pin of the net before it, so
# that its stage holds its driver's delay and its wire. The first net has
# only its wire, because the path starts at its driver's output, and is left
# out of the stage figures.
def stages(points, launch=None):
    found = []
    for _, net, arrival in points:
        if found and found[-1][0] == net:
            found[-1][2] = arrival
        else:
            start = found[-1][2] if found else arrival if launch is None else launch
            found.append([net, start, arrival])
    return [(net, end - start) for net, start, end in found]


def stage_delays(paths):
    return [delay for path in paths for _, delay in stages(path["points"])[1:]]


# TABLE
def level_rows(level, check, record, spef, lengths, spef_path):
    worst = {}
    for path in record["paths"]:
        for net, _ in stages(path["points"]):
            if net not in worst or path["slack"] < worst[net]["slack"]:
                worst[net] = path
    missing = sorted(net for net in worst if net not in spef)
    if missing:
        raise Refused(f"{level} {check}: {len(missing)} nets of the paths are not in {spef_path}, "
                      f"first {', '.join(missing[:3])}")
    unrouted = sorted(net for net in worst if net not in lengths)
    if unrouted:
        raise Refused(f"{level} {check}: {len(unrouted)} nets of the paths are not in the DEF, "
                      f"first {', '.join(unrouted[:3])}")
    rows = []
    for net, path in worst.items():
        rows.append(make_row(net, level, check, path["slack"], lengths[net], spef[net], record["loads"][net], path))
    return rows


def make_row(net, level, kind, slack, length, parasitics, pins, path):
    wire, coupling = parasitics
    total = wire + pins
    return {"net": net, "level": level, "kind": kind, "slack": slack, "length": length, "pins": pins,
            "total": total, "coupling": coupling, "share": coupling / total if total else 0.0,
            "start": path["start"] if path else "", "end": path["end"] if path else ""}


def long_rows(long_nets, records, spefs, lengths, spef_paths):
    rows = []
    for check, record in records.items():
        listed = set(record["nets"])
        if listed != set(long_nets):
            absent = sorted(set(long_nets) - listed) + sorted(listed - set(long_nets))
            raise Refused(f"top {check}: the session's nets differ from the long-net list, first {absent[0]}")
        missing = sorted(net for net in long_nets if net not in spefs[check])
        if missing:
            raise Refused(f"top long nets: {len(missing)} are not in {spef_paths[check]}, first {missing[0]}")
        for net in long_nets:
            status, path = record["nets"][net]
            slack = path["slack"] if path else status
            rows.append(make_row(net, "top", f"long {check}", slack, lengths[net], spefs[check][net],
                                 record["loads"][net], path))
    return rows


def flagged(row, share, window):
    return row["share"] > share and isinstance(row["slack"], float) and row["slack"] < window


def slack_text(value):
    return f"{value:+.1f}" if isinstance(value, float) else value


def rst_table(headers, rows):
    cells = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_rst(path, rows, categories, delays, worst_paths, args):
    share_text = f"{args.share:.0%}"
    lines = ["Coupling share", "==============", "",
             f"Written by scripts/coupling.py from {args.source}.",
             "Share is the coupling capacitance to other nets over the net's total",
             "load, which is the extracted wire (to ground and coupling) and the pin",
             f"loads that the timer sees. A net is flagged when its share is above {share_text}",
             f"and the worst path through it is within {args.window:g} ps of zero slack.", ""]

    lines += ["Summary", "-------", ""]
    summary = []
    for name, members in categories.items():
        if not members:
            summary.append([name, 0, 0, 0, "-", "-", "-", "-"])
            continue
        over = [row for row in members if row["share"] > args.share]
        marked = [row for row in members if flagged(row, args.share, args.window)]
        top = max(members, key=lambda row: row["share"])
        stage = delays.get(name)
        summary.append([name, len(members), len(over), len(marked), f"{top['share']:.1%}",
                        slack_text(top["slack"]), top["net"],
                        f"{statistics.median(stage):.1f} / {percentile(stage, 0.9):.1f}" if stage else "-"])
    lines += rst_table(["category", "nets", f"over {share_text}", "flagged", "worst share", "its slack",
                        "its net", "stage ps, median / 90%"], summary)

    lines += ["", "Worst paths", "-----------", ""]
    lines += rst_table(["category", "slack ps", "path", "nets", f"over {share_text}", "worst share"], worst_paths)

    marked = [row for row in rows if flagged(row, args.share, args.window)]
    lines += ["", "Flagged nets", "------------", ""]
    if marked:
        marked.sort(key=lambda row: (row["slack"], -row["share"]))
        lines += rst_table(["net", "level", "kind", "slack ps", "share", "coupling fF", "path"],
                           [[row["net"], row["level"], row["kind"], slack_text(row["slack"]),
                             f"{row['share']:.1%}", f"{row['coupling']:.2f}",
                             f"{row['start']} to {row['end']}"] for row in marked])
    else:
        lines.append("No net is flagged.")

    for name, members in categories.items():
        if name == "top long hold":
            continue
        title = f"Worst {args.rows} by share, {'top long nets' if name == 'top long setup' else name}"
        lines += ["", title, "-" * len(title), ""]
        if not members:
            lines.append("No nets.")
            continue
        members = sorted(members, key=lambda row: (-row["share"], str(row["slack"])))[:args.rows]

        # A long net shows both slacks and its setup share, which differs
        # from its hold share only by the pin loads of the two corners.
        if name == "top long setup":
            holds = {row["net"]: row for row in categories["top long hold"]}
            lines += rst_table(["net", "setup ps", "hold ps", "length um", "total fF", "coupling fF", "share", "flag"],
                               [[row["net"], slack_text(row["slack"]), slack_text(holds[row["net"]]["slack"]),
                                 f"{row['length']:.1f}", f"{row['total']:.2f}", f"{row['coupling']:.2f}",
                                 f"{row['share']:.1%}",
                                 "yes" if flagged(row, args.share, args.window)
                                 or flagged(holds[row["net"]], args.share, args.window) else ""]
                                for row in members])
            continue
        lines += rst_table(["net", "slack ps", "length um", "total fF", "coupling fF", "share", "flag"],
                           [[row["net"], slack_text(row["slack"]), f"{row['length']:.1f}", f"{row['total']:.2f}",
                             f"{row['coupling']:.2f}", f"{row['share']:.1%}",
                             "yes" if flagged(row, args.share, args.window) else ""] for row in members])
    Path(path).write_text("\n".join(lines) + "\n")


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def make_table(args):
    levels = [("lane", "blic_lane", args.lane), ("top", "blic", args.top)]
    levels = [level for level in levels if level[2]]
    if not levels:
        raise Refused("name a level with --lane or --top")
    if args.long_nets and not args.top:
        raise Refused("the long-net list belongs to the top and needs --top")

    rows = []
    categories = {}
    delays = {}
    worst_paths = []
    for level, design, (def_path, setup_spef, hold_spef, setup_paths, hold_paths) in levels:
        lengths = routed_lengths(def_path)
        spef_paths = {"setup": setup_spef, "hold": hold_spef}
        spefs = {check: read_spef(spef_path, design) for check, spef_path in spef_paths.items()}
        records = {"setup": read_paths(setup_paths, design, "setup"), "hold": read_paths(hold_paths, design, "hold")}
        for check in ("setup", "hold"):
            found = level_rows(level, check, records[check], spefs[check], lengths, spef_paths[check])
            rows += found
            categories[f"{level} {check}"] = found
            shares = {row["net"]: row["share"] for row in found}
            for path in sorted(records[check]["paths"], key=lambda path: path["slack"])[:args.paths]:
                nets = [net for net, _ in stages(path["points"])]
                worst_paths.append([f"{level} {check}", f"{path['slack']:+.1f}", f"{path['start']} to {path['end']}",
                                    len(nets), sum(shares[net] > args.share for net in nets),
                                    f"{max(shares[net] for net in nets):.1%}"])
            delays[f"{level} {check}"] = stage_delays(records[check]["paths"])
        if level == "top" and args.long_nets:
            long_nets = read_long_nets(args.long_nets)
            unknown = sorted(net for net in long_nets if net not in lengths)
            if unknown:
                raise Refused(f"long nets not in the top DEF, first {unknown[0]}")
            found = long_rows(long_nets, records, spefs, lengths, spef_paths)
            rows += found
            for check in ("setup", "hold"):
                categories[f"top long {check}"] = [row for row in found if row["kind"] == f"long {check}"]

    with open(args.csv, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["net", "level", "kind", "slack_ps", "length_um", "total_ff", "coupling_ff", "share",
                         "pins_ff", "flagged", "path_start", "path_end"])
        for row in rows:
            slack = f"{row['slack']:.2f}" if isinstance(row["slack"], float) else row["slack"]
            writer.writerow([row["net"], row["level"], row["kind"], slack, f"{row['length']:.2f}",
                             f"{row['total']:.3f}", f"{row['coupling']:.3f}", f"{row['share']:.4f}",
                             f"{row['pins']:.3f}", "yes" if flagged(row, args.share, args.window) else "no",
                             row["start"], row["end"]])
    write_rst(args.rst, rows, categories, delays, worst_paths, args)

    for name, members in categories.items():
        over = sum(row["share"] > args.share for row in members)
        marked = sum(flagged(row, args.share, args.window) for row in members)
        print(f"COUPLING: {name}: {len(members)} nets, {over} over {args.share:.0%}, {marked} flagged")


def read_long_nets(path):
    require(path, "long-net list")
    nets = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) != 2:
                raise Refused(f"{path}:{number}: unparsed line: {line.strip()}")
            nets.append(words[0])
    return nets


def make_long_nets(args):
    lengths = routed_lengths(args.def_path)
    with open(args.out, "w") as out:
        for net, length in sorted(lengths.items(), key=lambda item: -item[1]):
            if length > args.min_length:
                out.write(f"{net} {length:.2f}\n")


# RASTERIZER RULE
# A net's stage runs from the arrival at its driver's input pin, or from the
# path's launch for the first net, to the arrival at its load on the path.
def net_stage(path, net):
    if path["launch"] is None:
        raise Refused(f"the path to {path['end']} has no launch time, so its first stage is unknown")
    for name, delay in stages(path["points"], path["launch"]):
        if name == net:
            return delay
    raise Refused(f"net {net} is not on the path to {path['end']} that was written for it")


def pin_role(pin, captures):
    if "/" not in pin:
        return "port"
    if pin in captures:
        return "capture flop"
    instance, name = pin.rsplit("/", 1)
    for prefix, role in (("input", "port buffer"), ("output", "port buffer"), ("hold", "hold buffer"),
                         ("rebuffer", "rebuffer")):
        if instance.startswith(prefix):
            return role
    return "register" if name in ("Q", "QN") else "logic"


def net_kind(path, net, captures):
    pins = [pin for pin, name, _ in path["points"] if name == net]
    return f"{pin_role(pins[0], captures)} to {pin_role(pins[-1], captures)}"


def rule_rows(check, corner, spef, spef_path, record, paths_path, expected):
    declared = record["declared"]
    absent = [key for key in RULE_COUNTS if key not in declared]
    if absent:
        raise Refused(f"{paths_path} has no {absent[0]} line, so its session did not time the rasterizer")
    if declared.get("corner") != corner:
        raise Refused(f"{paths_path} was timed at {declared.get('corner')}, and {check} is judged at {corner}")
    endpoints = record["rule_endpoint"]
    sides = {side: [name for name, (kind, _) in endpoints.items() if kind == side] for side in ("input", "output")}
    if int(declared["rule_inputs"]) != expected:
        raise Refused(f"{check}: the rasterizer inputs reach {declared['rule_inputs']} endpoints, not {expected}")
    counts = {"rule_inputs": len(sides["input"]), "rule_outputs": len(sides["output"]),
              "rule_nets": len(record["rule_net"])}
    for key, count in counts.items():
        if int(declared[key]) != count:
            raise Refused(f"{paths_path} declares {declared[key]} for {key} and holds {count}")
    if not sides["output"]:
        raise Refused(f"{paths_path} times no rasterizer output")
    untimed = [name for name, (_, path) in endpoints.items() if path is None]
    if untimed:
        raise Refused(f"{check}: rasterizer endpoint {untimed[0]} has no path")
    for name, (_, path) in endpoints.items():
        for net, _ in stages(path["points"]):
            if net not in record["rule_net"]:
                raise Refused(f"{check}: net {net} of the path to {name} has no record of its own")

    captures = set(sides["input"])
    rows = []
    for net, (side, path) in record["rule_net"].items():
        if path is None:
            raise Refused(f"{check}: rasterizer net {net} has no path through it, so it has no stage")
        if net not in spef:
            raise Refused(f"{check}: rasterizer net {net} is not in {spef_path}")
        wire, coupling = spef[net]
        total = wire + record["loads"][net]
        share = coupling / total if total else 0.0
        stage = net_stage(path, net)
        product = share * stage
        rows.append({"net": net, "side": side, "kind": net_kind(path, net, captures), "check": check,
                     "corner": corner, "share": share, "stage": stage, "product": product,
                     "slack": path["slack"], "margin": path["slack"] - product, "meets": product < path["slack"],
                     "start": path["start"], "end": path["end"]})
    slacks = [path["slack"] for name, (_, path) in endpoints.items() if name in captures]
    return rows, (min(slacks), max(slacks))


def check_rule(args):
    rows = {}
    endpoint_slacks = {}
    for check, corner, (spef_path, paths_path) in (("setup", "SS", args.setup), ("hold", "FF", args.hold)):
        spef = read_spef(spef_path, args.design)
        record = read_paths(paths_path, args.design, check)
        rows[check], endpoint_slacks[check] = rule_rows(check, corner, spef, spef_path, record, paths_path,
                                                        args.endpoints)
    nets = {check: {row["net"] for row in found} for check, found in rows.items()}
    if nets["setup"] != nets["hold"]:
        differ = sorted(nets["setup"] ^ nets["hold"])
        raise Refused(f"the setup and hold sessions find different rasterizer nets, first {differ[0]}")

    every = rows["setup"] + rows["hold"]
    missed = sorted((row for row in every if not row["meets"]), key=lambda row: row["margin"])
    failing = {row["net"] for row in missed}
    write_rule_csv(args.csv, every)
    write_rule_rst(args.rst, rows, endpoint_slacks, missed, args)

    for check, found in rows.items():
        least = min(found, key=lambda row: row["margin"])
        low, high = endpoint_slacks[check]
        print(f"COUPLING RULE: {check} {found[0]['corner']}: {len(found)} nets, {args.endpoints} endpoints at "
              f"{low:+.1f} to {high:+.1f} ps, {sum(row['meets'] for row in found)} meet, "
              f"least margin {least['margin']:+.1f} ps ({least['net']})")
    if missed:
        print("COUPLING RULE: misses, least margin first:")
    for row in missed[:args.show]:
        print(f"COUPLING RULE:   {row['check']} {row['net']} ({row['kind']}) share {row['share']:.1%} x stage "
              f"{row['stage']:.1f} ps = {row['product']:.1f} ps, slack {row['slack']:+.1f} ps")
    if len(missed) > args.show:
        print(f"COUPLING RULE:   and {len(missed) - args.show} more")
    verdict = "FAIL" if failing else "PASS"
    print(f"COUPLING RULE {verdict}: {len(nets['setup']) - len(failing)} of {len(nets['setup'])} rasterizer nets "
          f"meet share x stage < slack (setup SS, hold FF)")
    return 1 if failing else 0


def write_rule_csv(path, rows):
    with open(path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["net", "side", "kind", "check", "corner", "share", "stage_ps", "product_ps", "slack_ps",
                         "margin_ps", "meets", "path_start", "path_end"])
        for row in rows:
            writer.writerow([row["net"], row["side"], row["kind"], row["check"], row["corner"],
                             f"{row['share']:.4f}", f"{row['stage']:.2f}", f"{row['product']:.2f}",
                             f"{row['slack']:.2f}", f"{row['margin']:.2f}", "yes" if row["meets"] else "no",
                             row["start"], row["end"]])


def write_rule_rst(path, rows, endpoint_slacks, missed, args):
    lines = ["Rasterizer coupling rule", "========================", "",
             f"Written by scripts/coupling.py from {args.source}.",
             "Every net from the rasterizer inputs to the capture registers, and every",
             "net in front of the rasterizer output, must carry a share of coupling such",
             "that share times stage delay is below the slack of the worst path through",
             "the net, setup at SS and hold at FF. The stage is the delay of the net's",
             "driver and its wire to the next pin of that path.", ""]

    lines += ["Summary", "-------", ""]
    summary = []
    for check, found in rows.items():
        least = min(found, key=lambda row: row["margin"])
        low, high = endpoint_slacks[check]
        summary.append([f"{check} {found[0]['corner']}", len(found), f"{low:+.1f} to {high:+.1f}",
                        sum(row["meets"] for row in found), sum(not row["meets"] for row in found),
                        f"{least['margin']:+.1f}", least["net"]])
    lines += rst_table(["check", "nets", "endpoint slack ps", "meet", "miss", "least margin ps", "its net"],
                       summary)

    lines += ["", "Misses", "------", ""]
    if missed:
        lines += rst_table(["net", "kind", "check", "share", "stage ps", "share x stage ps", "slack ps",
                            "margin ps", "path"],
                           [[row["net"], row["kind"], row["check"], f"{row['share']:.1%}", f"{row['stage']:.1f}",
                             f"{row['product']:.1f}", f"{row['slack']:+.1f}", f"{row['margin']:+.1f}",
                             f"{row['start']} to {row['end']}"] for row in missed])
    else:
        lines.append("Every net meets the rule.")

    lines += ["", "Every net", "---------", ""]
    holds = {row["net"]: row for row in rows["hold"]}
    ordered = sorted(rows["setup"], key=lambda row: min(row["margin"], holds[row["net"]]["margin"]))
    table = []
    for setup in ordered:
        hold = holds[setup["net"]]
        cells = [setup["net"], setup["kind"]]
        for row in (setup, hold):
            cells += [f"{row['share']:.1%}", f"{row['stage']:.1f}", f"{row['product']:.1f}", f"{row['slack']:+.1f}"]
        cells.append("yes" if setup["meets"] and hold["meets"] else "no")
        table.append(cells)
    lines += rst_table(["net", "kind", "SS share", "stage ps", "product", "slack ps", "FF share", "stage ps",
                        "product", "slack ps", "meets"], table)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    long_parser = commands.add_parser("long-nets", help="list the nets whose routed wire exceeds a length")
    long_parser.add_argument("--def", dest="def_path", required=True)
    long_parser.add_argument("--min-length", type=float, required=True, help="um")
    long_parser.add_argument("--out", required=True)

    level_files = ("DEF", "SETUP_SPEF", "HOLD_SPEF", "SETUP_PATHS", "HOLD_PATHS")
    table_parser = commands.add_parser("table", help="table the coupling share of the nets on the paths")
    table_parser.add_argument("--lane", nargs=5, metavar=level_files)
    table_parser.add_argument("--top", nargs=5, metavar=level_files)
    table_parser.add_argument("--long-nets", help="the top's long nets, as long-nets lists them")
    table_parser.add_argument("--share", type=float, required=True, help="flag threshold, a fraction")
    table_parser.add_argument("--window", type=float, required=True, help="ps of slack that flags a net")
    table_parser.add_argument("--rows", type=int, default=20, help="nets a category in the tables")
    table_parser.add_argument("--paths", type=int, default=5, help="worst paths a category in the path table")
    table_parser.add_argument("--source", required=True, help="the runs that the table comes from")
    table_parser.add_argument("--rst", required=True)
    table_parser.add_argument("--csv", required=True)

    rule_parser = commands.add_parser("rule", help="hold the rasterizer nets to share x stage < slack")
    rule_parser.add_argument("--setup", nargs=2, required=True, metavar=("SS_SPEF", "SETUP_PATHS"))
    rule_parser.add_argument("--hold", nargs=2, required=True, metavar=("FF_SPEF", "HOLD_PATHS"))
    rule_parser.add_argument("--design", required=True)
    rule_parser.add_argument("--endpoints", type=int, required=True, help="endpoints that the inputs must reach")
    rule_parser.add_argument("--show", type=int, default=20, help="misses printed")
    rule_parser.add_argument("--source", required=True, help="the runs that the rule is judged on")
    rule_parser.add_argument("--rst", required=True)
    rule_parser.add_argument("--csv", required=True)

    args = parser.parse_args()
    try:
        if args.command == "long-nets":
            make_long_nets(args)
        elif args.command == "rule":
            return check_rule(args)
        else:
            make_table(args)
    except Refused as reason:
        print(f"COUPLING {'RULE ' if args.command == 'rule' else ''}FAIL: {reason}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
