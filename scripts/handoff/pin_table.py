#!/usr/bin/env python3
import argparse
import csv
import re
import sys

SIDES = ("west", "south", "east", "north", "interior")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Fault(Exception):
    pass


def read_pins(path):
    die = None
    units = None
    pins = []
    with open(path) as deffile:
        lines = iter(deffile)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [tuple(map(int, point)) for point in POINT.findall(line)]
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS":
                pins = read_section(lines)
                break
    if units is None or die is None or not pins:
        raise Fault(f"{path}: no UNITS, DIEAREA or PINS section")
    return units, die, pins


# A pin is a name and its ports. Each port has rectangles relative to one
# placement point, and an orientation that only N is expected to take.
def read_section(lines):
    pins = []
    statement = []
    for line in lines:
        if line.startswith("END PINS"):
            return pins
        statement.append(line)
        if line.rstrip().endswith(";"):
            pins.append(parse_pin(" ".join(statement)))
            statement = []
    raise Fault("PINS section has no end")


def parse_pin(text):
    parts = [part.strip() for part in text.replace("\n", " ").split("+")]
    name = parts[0].split()[1]
    pin = {"name": name, "direction": "", "use": "SIGNAL", "shapes": []}
    rects = []
    for part in parts[1:]:
        words = part.split()
        if not words:
            continue
        if words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "PORT":
            rects = []
        elif words[0] == "LAYER":
            (x1, y1), (x2, y2) = [tuple(map(int, point)) for point in POINT.findall(part)]
            rects.append((words[1], x1, y1, x2, y2))
        elif words[0] in ("PLACED", "FIXED", "COVER"):
            x, y = map(int, POINT.findall(part)[0])
            orientation = part.split(")")[1].split()[0]
            if orientation != "N":
                raise Fault(f"pin {name} has orientation {orientation}")
            for layer, x1, y1, x2, y2 in rects:
                pin["shapes"].append((layer, x + x1, y + y1, x + x2, y + y2))
    if not pin["shapes"]:
        raise Fault(f"pin {name} has no placed shape")
    return pin


def side_of(shape, die):
    _, x1, y1, x2, y2 = shape
    touching = []
    if x1 <= die[0]:
        touching.append("west")
    if y1 <= die[1]:
        touching.append("south")
    if x2 >= die[2]:
        touching.append("east")
    if y2 >= die[3]:
        touching.append("north")
    if len(touching) > 1:
        raise Fault(f"a shape at ({x1}, {y1}) touches the {' and '.join(touching)} edges")
    return touching[0] if touching else "interior"


# Pins run along each edge in the order a reader walks it: west and east
# from south to north, south and north from west to east.
def along(side, x, y):
    return y if side in ("west", "east") else x


def table(units, die, pins):
    rows = []
    for pin in pins:
        for shape in pin["shapes"]:
            side = side_of(shape, die)
            if side == "interior" and pin["use"] not in ("POWER", "GROUND"):
                raise Fault(f"signal pin {pin['name']} is not at an edge")
            layer, x1, y1, x2, y2 = shape
            rows.append({
                "side": side,
                "pin": pin["name"],
                "direction": pin["direction"],
                "use": pin["use"],
                "layer": layer,
                "x_um": (x1 + x2) / 2 / units,
                "y_um": (y1 + y2) / 2 / units,
                "width_um": (x2 - x1) / units,
                "height_um": (y2 - y1) / units,
            })
    rows.sort(key=lambda row: (SIDES.index(row["side"]), along(row["side"], row["x_um"], row["y_um"]), row["pin"]))
    counts = {}
    for row in rows:
        counts[row["side"]] = counts.get(row["side"], 0) + 1
        row["order"] = counts[row["side"]]
    return rows


def main():
    parser = argparse.ArgumentParser(description="Pin order of a block from its DEF")
    parser.add_argument("--def", dest="deffile", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        units, die, pins = read_pins(args.deffile)
        rows = table(units, die, pins)
    except (Fault, OSError, ValueError, IndexError) as error:
        print(f"PIN TABLE FAIL: {error}")
        return 1
    columns = ["side", "order", "pin", "direction", "use", "layer", "x_um", "y_um", "width_um", "height_um"]
    with open(args.out, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=columns)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.3f}" if isinstance(value, float) else value) for key, value in row.items()})
    summary = ", ".join(f"{side} {sum(row['side'] == side for row in rows)}" for side in SIDES)
    print(f"pin table: {len(pins)} pins, {len(rows)} shapes ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
