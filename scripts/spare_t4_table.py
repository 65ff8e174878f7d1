#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True, help="the edit's reports/eco_changes.txt")
    parser.add_argument("--def", dest="def_file", required=True, help="the edited lane's DEF")
    parser.add_argument("--release", required=True)
    args = parser.parse_args()

    added = {}
    with open(args.changes) as changes:
        for line in changes:
            fields = line.split()
            if fields and fields[0] == "added":
                added[fields[1]] = fields[2]
    if not added:
        sys.exit(f"{args.changes} lists no added cell")

    places = {}
    with open(args.def_file) as layout:
        for line in layout:
            match = COMPONENT.match(line)
            if match and match.group(1) in added:
                places[match.group(1)] = match.groups()
    missing = sorted(set(added) - set(places))
    if missing:
        sys.exit(f"not placed in {args.def_file}: {' '.join(missing)}")

    print(f"# Cells of the all-layer t4 edit of release {args.release} at their legalized places (DBU).")
    print("# Written by scripts/spare_t4_table.py from that edit's change report and DEF.")
    for name in sorted(places, key=lambda name: int(name.rsplit("_", 1)[1])):
        _, master, x, y, orient = places[name]
        if master != added[name]:
            sys.exit(f"{name} is {master} in the DEF and {added[name]} in the report")
        print(f"{name.rsplit('_', 1)[1]} {master} {x} {y} {orient}")


if __name__ == "__main__":
    main()
