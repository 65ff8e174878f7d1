#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

# The written file and sign-off's own reading of the mode's SDC each tie the
# port delays to a register nearest the same mean, and on the release 1.2
# layouts the two registers' clocks arrive within 0.05 ps of each other. A
# reference register 3 ps off the mean fails here. Slacks agree less
# closely, because this timer and sign-off's differ by up to 2.5 ps on input
# paths, so the slack comparison finds constraints that are missing or
# changed, not a reference register a little off. Output paths are held to
# the same tolerance port by port.
REFERENCE_TOLERANCE_PS = 0.25
SLACK_TOLERANCE_PS = 3.0
OUTPUTS_LISTED = 5


INPUT_DELAY = re.compile(r"^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{([^}]+)\}\]\s*$")


class Unreadable(Exception):
    pass


# Sign-off's slack at each endpoint, with its side, check and startpoint.
def signoff_slacks(folder):
    path = pathlib.Path(folder) / "sta.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    slacks = []
    references = {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise Unreadable(f"{path}: unparsed slack line {line}")
            try:
                slack = 1000 * float(fields[4])
            except ValueError:
                raise Unreadable(f"{path}: unparsed slack {fields[4]}")
            slacks.append((fields[1], fields[5], fields[2], fields[6], slack))
        elif fields[0] == "reference":
            if len(fields) != 4:
                raise Unreadable(f"{path}: unparsed reference line {line}")
            references[fields[1]] = (fields[2], 1000 * float(fields[3]))
    if not slacks:
        raise Unreadable(f"{path} lists no slack")
    return slacks, references


def register_paths(slacks):
    return [entry for entry in slacks if not entry[2].startswith("output")]


def output_paths(slacks):
    return [entry for entry in slacks if entry[2].startswith("output")]


# Paths that start at an input port, other than the asynchronous resets,
# are the ones whose slack the reference register moves.
def input_paths(slacks):
    return [entry for entry in slacks if entry[2] in ("setup", "hold") and "/" not in entry[3]]


def endpoints(args):
    slacks, _ = signoff_slacks(args.timing)
    with open(args.out, "w") as out:
        for side, endpoint, *_ in slacks:
            out.write(f"{side} {endpoint}\n")
    print(f"{len(slacks)} endpoints of sign-off in {args.timing}")
    return True


def read_result(folder):
    path = pathlib.Path(folder) / "result.txt"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    result = {"reference": []}
    for line in lines:
        words = line.split()
        if len(words) == 4 and words[0] == "reference":
            result["reference"].append((words[1], words[2], float(words[3])))
        elif len(words) == 2:
            result[words[0]] = words[1]
        elif words:
            raise Unreadable(f"{path}: unparsed line {line}")
    for key in ("corner", "mode", "unannotated_drivers", "setup_ps", "hold_ps"):
        if key not in result:
            raise Unreadable(f"{path} has no {key}")
    return result


def read_endpoints(folder):
    path = pathlib.Path(folder) / "endpoints.txt"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    slacks = {}
    for line in lines:
        words = line.split()
        if len(words) != 3:
            raise Unreadable(f"{path}: unparsed line {line}")
        try:
            slacks[(words[0], words[1])] = float(words[2])
        except ValueError:
            slacks[(words[0], words[1])] = None
    return slacks


def input_clocks(path):
    clocks = {}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    for line in lines:
        match = INPUT_DELAY.match(line)
        if match:
            clocks[match.group(2)] = match.group(1)
    if not clocks:
        raise Unreadable(f"{path} sets no input delay")
    return clocks


def verdict(args):
    try:
        report = json.loads(pathlib.Path(args.report).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(str(error))
    passed = True
    lines = []
    for folder in args.sessions:
        result = read_result(folder)
        corner, mode = result["corner"], result["mode"]
        signoff, references = signoff_slacks(pathlib.Path(args.timing) / mode / corner)
        measured = read_endpoints(folder)
        listed = {(side, endpoint) for side, endpoint, _, _, _ in signoff}
        if set(measured) != listed:
            raise Unreadable(f"{folder} times {len(measured)} endpoints where sign-off lists {len(listed)}")
        clocks = input_clocks(result["sdc"])
        faults = []
        parts = []

        registers = register_paths(signoff)
        for side, check in (("max", "setup"), ("min", "hold")):
            theirs = min((slack for entry_side, _, _, _, slack in registers if entry_side == side), default=None)
            ours = [measured[(entry_side, endpoint)] for entry_side, endpoint, *_ in registers if entry_side == side]
            if theirs is None or not ours:
                raise Unreadable(f"no {check} slack at {mode} {corner}")
            if None in ours:
                raise Unreadable(f"an endpoint without {check} slack in {folder}")
            parts.append(f"{check} {min(ours):+.2f} ps (sign-off {theirs:+.2f})")
            if abs(min(ours) - theirs) > SLACK_TOLERANCE_PS:
                faults.append(f"worst {check} {min(ours):+.2f} ps against sign-off's {theirs:+.2f} ps")

        # Worst input path of each clock, on both sides, at the endpoints
        # where sign-off found it.
        worst = {}
        for side, endpoint, check, start, theirs in input_paths(signoff):
            if start not in clocks:
                raise Unreadable(f"{result['sdc']} sets no input delay on {start}")
            ours = measured.get((side, endpoint))
            if ours is None:
                raise Unreadable(f"no {side} slack at {endpoint} in {folder}")
            group = (clocks[start], check)
            entry = worst.setdefault(group, [theirs, start, ours])
            if theirs < entry[0]:
                entry[0], entry[1] = theirs, start
            entry[2] = min(entry[2], ours)
        if not worst:
            raise Unreadable(f"sign-off lists no input path at {mode} {corner}")
        for (clock, check), (theirs, start, ours) in sorted(worst.items()):
            parts.append(f"{clock} inputs {check} {ours:+.2f} ps (sign-off {theirs:+.2f}, {start})")
            if abs(ours - theirs) > SLACK_TOLERANCE_PS:
                faults.append(f"{clock} inputs {check} {ours:+.2f} ps against sign-off's {theirs:+.2f} ps")

        # Every output path at its own port.
        outputs = []
        for side, port, check, _, theirs in output_paths(signoff):
            ours = measured.get((side, port))
            if ours is None:
                raise Unreadable(f"no {side} slack at {port} in {folder}")
            outputs.append((abs(ours - theirs), port, check.split()[-1], ours, theirs))
        if not outputs:
            raise Unreadable(f"sign-off lists no output path at {mode} {corner}")
        for check in ("setup", "hold"):
            group = [entry for entry in outputs if entry[2] == check]
            if group:
                theirs, port = min((entry[4], entry[1]) for entry in group)
                parts.append(f"outputs {check} {min(entry[3] for entry in group):+.2f} ps (sign-off {theirs:+.2f}, {port})")
        outputs.sort(reverse=True)
        parts.append(f"{len(outputs)} output paths within {outputs[0][0]:.2f} ps ({outputs[0][1]} {outputs[0][2]})")
        missed = [entry for entry in outputs if entry[0] > SLACK_TOLERANCE_PS]
        for _, port, check, ours, theirs in missed[:OUTPUTS_LISTED]:
            faults.append(f"{port} {check} {ours:+.2f} ps against sign-off's {theirs:+.2f} ps")
        if len(missed) > OUTPUTS_LISTED:
            faults.append(f"{len(missed) - OUTPUTS_LISTED} more output paths over {SLACK_TOLERANCE_PS} ps off")

        if int(result["unannotated_drivers"]):
            faults.append(f"{result['unannotated_drivers']} loaded drivers without parasitics")

        chosen = []
        for clock, pin, arrival in result["reference"]:
            if clock not in references:
                raise Unreadable(f"sign-off names no reference register of {clock} at {mode} {corner}")
            theirs = references[clock][1]
            chosen.append(f"{clock} {pin} at {arrival:.2f} ps (sign-off {references[clock][0]} at {theirs:.2f})")
            if abs(arrival - theirs) > REFERENCE_TOLERANCE_PS:
                faults.append(f"{clock} reference {arrival - theirs:+.2f} ps from sign-off's")
        if not chosen:
            raise Unreadable(f"{result['sdc']} names no reference register")
        name = pathlib.Path(result["sdc"]).name
        lines.append(f"  {name} {'FAIL' if faults else 'ok'}: {', '.join(parts)}")
        lines.append(f"    reference {', '.join(chosen)}")
        lines.extend(f"    {fault}" for fault in faults)
        passed = passed and not faults
    print(f"HANDOFF SDC {'PASS' if passed else 'FAIL'}: {len(args.sessions)} files against {report.get('name')} "
          f"(reference clock within {REFERENCE_TOLERANCE_PS} ps, slacks within {SLACK_TOLERANCE_PS} ps)")
    print("\n".join(lines))
    return passed


# A register whose clock arrives about the given time before sign-off's
# reference, to stand in for a badly chosen one.
def early(args):
    path = pathlib.Path(args.timing) / "sta.tsv"
    _, references = signoff_slacks(args.timing)
    if args.clock not in references:
        raise Unreadable(f"{path} names no reference of {args.clock}")
    aim = references[args.clock][1] - args.before
    sinks = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink" and len(fields) == 4 and fields[1] == args.clock:
            sinks.append((abs(1000 * float(fields[3]) - aim), fields[2], 1000 * float(fields[3])))
    if not sinks:
        raise Unreadable(f"{path} lists no register of {args.clock}")
    _, pin, arrival = min(sinks)
    print(pin)
    print(f"{pin} at {arrival:.2f} ps, {references[args.clock][1] - arrival:.2f} ps before sign-off's reference",
          file=sys.stderr)
    return True


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off SDC's timing to sign-off's")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("endpoints", help="sign-off's endpoints of one mode and corner")
    command.add_argument("--timing", required=True, help="sign-off's timing/MODE/CORNER folder")
    command.add_argument("--out", required=True)
    command = commands.add_parser("verdict", help="compare timer sessions on the written files with sign-off")
    command.add_argument("--report", required=True, help="report.json of the sign-off run")
    command.add_argument("--timing", required=True, help="the run's timing folder")
    command.add_argument("sessions", nargs="+")
    command = commands.add_parser("early", help="name a register that clocks early against sign-off's reference")
    command.add_argument("--timing", required=True, help="sign-off's timing/MODE/CORNER folder")
    command.add_argument("--clock", required=True)
    command.add_argument("--before", type=float, required=True, help="ps")
    args = parser.parse_args()
    try:
        passed = {"endpoints": endpoints, "verdict": verdict, "early": early}[args.command](args)
    except (Unreadable, ValueError) as error:
        print(f"HANDOFF SDC FAIL: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
