#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)')
TEMPLATE = re.compile(r'^\s*lu_table_template\s*\(\s*"?(\w+)"?\s*\)')
INDEX = re.compile(r'^\s*index_1\s*\(\s*"([^"]*)"')
TYPE = re.compile(r'timing_type\s*:\s*(min|max)_clock_tree_path\b')
OTHER_TYPE = re.compile(r'timing_type\s*:')
TABLE = re.compile(r'^\s*cell_(rise|fall)\s*\(\s*"?(\w+)"?\s*\)')
VALUES = re.compile(r'^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;.*)$')


class Fault(Exception):
    pass


def read_means(path):
    means = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise Fault(f"{path}: unparsed line {line.strip()}")
            try:
                means[words[0]] = float(words[1])
            except ValueError:
                raise Fault(f"{path}: unparsed mean {words[1]}")
    if not means:
        raise Fault(f"{path} names no clock")
    return means


# Line of the values of each clock tree path table, by pin, side and edge.
def find_tables(lines):
    first_index = {}
    tables = {}
    template = None
    pin = None
    side = None
    edge = None
    for number, line in enumerate(lines):
        match = TEMPLATE.match(line)
        if match:
            template = match.group(1)
        match = INDEX.match(line)
        if match and template:
            first_index[template] = float(match.group(1).split(",")[0])
            template = None
        match = PIN.match(line)
        if match:
            pin, side, edge = match.group(1), None, None
        match = TYPE.search(line)
        if match:
            side = match.group(1)
        elif OTHER_TYPE.search(line):
            side = None
        match = TABLE.match(line)
        if match and side:
            edge = (match.group(1), match.group(2))
            continue
        if edge and side and VALUES.match(line):
            key = (pin, side, edge[0])
            if key in tables:
                raise Fault(f"pin {pin} has two {side} {edge[0]} clock tree path tables")
            tables[key] = (number, first_index.get(edge[1]))
            edge = None
        elif edge and side and line.strip():
            raise Fault(f"line {number + 1}: a clock tree path table of {pin} is not on one line")
    return tables


def shift_line(line, shift):
    head, values, tail = VALUES.match(line).groups()
    shifted = ",".join(f"{float(value) + shift:.2f}" for value in values.split(","))
    return f"{head}{shifted}{tail}"


def first_value(line):
    return float(VALUES.match(line).group(2).split(",")[0])


def main():
    parser = argparse.ArgumentParser(description="Centre a block view's clock tree path tables on its registers' mean clock arrival")
    parser.add_argument("--view", required=True, help="Liberty view as the timer wrote it")
    parser.add_argument("--means", required=True, help="clock and mean arrival in ps from a sharp edge, one a line")
    parser.add_argument("--offset", type=float, default=0.0, help="ps added to every mean")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        means = read_means(args.means)
        with open(args.view) as stream:
            lines = stream.read().split("\n")
        tables = find_tables(lines)
        for clock, mean in sorted(means.items()):
            keys = [(clock, side, edge) for side in ("min", "max") for edge in ("rise", "fall")]
            missing = [f"{side} {edge}" for _, side, edge in keys if (clock, side, edge) not in tables]
            if missing:
                raise Fault(f"{args.view}: pin {clock} lacks the {', '.join(missing)} clock tree path tables")
            for key in keys:
                if tables[key][1] != 0.0:
                    raise Fault(f"{args.view}: the {key[1]} {key[2]} table of {clock} does not start at a sharp edge")

            # Registers take the rising edge, so the middle is that of the
            # rising tables, and the falling ones move with them.
            rising = [first_value(lines[tables[(clock, side, "rise")][0]]) for side in ("min", "max")]
            middle = sum(rising) / 2
            shift = mean + args.offset - middle
            for key in keys:
                number = tables[key][0]
                lines[number] = shift_line(lines[number], shift)
            aim = f"registers' mean {mean:.2f} ps" + (f" {args.offset:+.2f} ps" if args.offset else "")
            print(f"{clock}: view middle {middle:.2f} ps at a sharp edge, {aim}, tables shifted by {shift:+.2f} ps")
    except (Fault, OSError) as error:
        print(f"VIEW SHIFT FAIL: {error}")
        return 1
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
