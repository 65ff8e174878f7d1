#!/usr/bin/env python3
import argparse
import csv
import sys

TOLERANCE_UM = 0.002
SIDES = ("west", "south", "east", "north", "interior")


class Fault(Exception):
    pass


# Only the parts of a macro that a pin check needs: its size and each pin's
# direction, use and rectangles. Obstructions are skipped.
def read_lef(path, macro):
    size = None
    pins = {}
    pin = None
    layer = None
    inside = False
    skipping = False
    with open(path) as leffile:
        for line in leffile:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == macro:
                inside = False
            elif words[0] == "OBS":
                skipping = True
            elif skipping:
                if words == ["END"]:
                    skipping = False
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                x1, y1, x2, y2 = map(float, words[-4:])
                pin["shapes"].append((layer, x1, y1, x2, y2))
    if size is None or not pins:
        raise Fault(f"{path}: no macro {macro} with a size and pins")
    return size, pins


def side_of(shape, size):
    _, x1, y1, x2, y2 = shape
    touching = [side for side, hit in (
        ("west", x1 <= TOLERANCE_UM),
        ("south", y1 <= TOLERANCE_UM),
        ("east", x2 >= size[0] - TOLERANCE_UM),
        ("north", y2 >= size[1] - TOLERANCE_UM)) if hit]
    if len(touching) > 1:
        raise Fault(f"a shape at ({x1}, {y1}) touches the {' and '.join(touching)} edges")
    return touching[0] if touching else "interior"


def shape_key(layer, x, y):
    return (layer, round(x / TOLERANCE_UM), round(y / TOLERANCE_UM))


def place(key):
    layer, x, y = key
    return f"{layer} at ({x * TOLERANCE_UM:.3f}, {y * TOLERANCE_UM:.3f})"


def compare(rows, size, pins):
    faults = []
    expected = {}
    for name, pin in pins.items():
        for shape in pin["shapes"]:
            layer, x1, y1, x2, y2 = shape
            expected.setdefault(name, []).append({
                "side": side_of(shape, size),
                "direction": pin["direction"],
                "use": pin["use"],
                "key": shape_key(layer, (x1 + x2) / 2, (y1 + y2) / 2),
            })
    listed = {}
    for row in rows:
        listed.setdefault(row["pin"], []).append({
            "side": row["side"],
            "direction": row["direction"],
            "use": row["use"],
            "key": shape_key(row["layer"], float(row["x_um"]), float(row["y_um"])),
        })
    for name in sorted(set(expected) - set(listed)):
        faults.append(f"{name}: in the LEF, not in the table")
    for name in sorted(set(listed) - set(expected)):
        faults.append(f"{name}: in the table, not in the LEF")
    for name in sorted(set(expected) & set(listed)):
        want = sorted(expected[name], key=lambda shape: shape["key"])
        have = sorted(listed[name], key=lambda shape: shape["key"])
        if len(want) != len(have):
            faults.append(f"{name}: {len(have)} shapes in the table, {len(want)} in the LEF")
            continue
        for lef_shape, table_shape in zip(want, have):
            if lef_shape["key"] != table_shape["key"]:
                faults.append(f"{name}: {place(table_shape['key'])} in the table, {place(lef_shape['key'])} in the LEF")
                continue
            for field in ("side", "direction", "use"):
                if lef_shape[field] != table_shape[field]:
                    faults.append(f"{name}: {field} {table_shape[field]} in the table, {lef_shape[field]} in the LEF")
                    break
    return faults, expected


# The order column must count each side from 1 in the direction of travel.
def check_order(rows):
    faults = []
    last = {}
    for row in rows:
        side = row["side"]
        position = float(row["y_um"] if side in ("west", "east") else row["x_um"])
        order = int(row["order"])
        previous_order, previous_position = last.get(side, (0, float("-inf")))
        if order != previous_order + 1 or position < previous_position:
            faults.append(f"{row['pin']}: order {order} on the {side} side is out of sequence")
        last[side] = (order, position)
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check a pin table against the block's LEF")
    parser.add_argument("--table", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()
    try:
        with open(args.table, newline="") as tablefile:
            rows = list(csv.DictReader(tablefile))
        if not rows:
            raise Fault(f"{args.table} is empty")
        size, pins = read_lef(args.lef, args.macro)
        faults, expected = compare(rows, size, pins)
        faults += check_order(rows)
    except (Fault, OSError, ValueError, KeyError) as error:
        print(f"PIN CHECK FAIL: {error}")
        return 1
    if faults:
        print(f"PIN CHECK FAIL: {len(faults)} differences between {args.table} and {args.lef}")
        for fault in faults[:20]:
            print(f"  {fault}")
        return 1
    sides = {side: 0 for side in SIDES}
    for shapes in expected.values():
        for shape in shapes:
            sides[shape["side"]] += 1
    signals = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    summary = ", ".join(f"{side} {count}" for side, count in sides.items())
    print(f"pin check: {args.macro} LEF and table agree on {signals} signal pins and {len(pins) - signals} supply pins ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
