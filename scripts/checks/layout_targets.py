#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_UM = 12.0
SLVT_PCT = 32.0
LANES = 4
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


class Unreadable(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(str(error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Unreadable(f"{path} has no UNITS line")
    dbu = int(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        x, y = int(x), int(y)
        rows.append((x, y, x + int(count_x) * int(step_x), y + max(1, int(count_y)) * max(int(step_y), 0)))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section or not rows:
        raise Unreadable(f"{path} has no rows or no components")
    components = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = None
        for key in ("PLACED", "FIXED", "FIRM"):
            if key in words:
                index = words.index(key)
                place = (int(words[index + 2]), int(words[index + 3]))
        components.append((words[1], words[2], place))
    return dbu, rows, components


def core_area(rows, dbu, row_height):
    # The core is the rows' bounding box, which is what the flow takes.
    left = min(r[0] for r in rows)
    bottom = min(r[1] for r in rows)
    right = max(r[2] for r in rows)
    top = max(r[1] for r in rows) + row_height * dbu
    return (right - left) / dbu, (top - bottom) / dbu


def cell_counts(components):
    cells = [master for _, master, _ in components
             if not master.startswith(PHYSICAL_ONLY) and not master.startswith(("fakeram", "blic_lane"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    return len(cells), slvt


def main():
    parser = argparse.ArgumentParser(description="Hold a layout to the utilization, channel and SLVT targets.")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the cells, SRAMs and the lane abstract")
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def")
    args = parser.parse_args()

    results = []
    try:
        sizes = lef_sizes(args.lef)
        row_height = sizes["TAPCELL_ASAP7_75t_R"][1]

        # LANE UTILIZATION
        dbu, rows, components = read_def(args.lane_def)
        width, height = core_area(rows, dbu, row_height)
        missing = sorted({master for _, master, _ in components if master not in sizes})
        if missing:
            raise Unreadable(f"no LEF size for {', '.join(missing[:3])}")
        area = sum(sizes[master][0] * sizes[master][1] for _, master, _ in components
                   if not master.startswith(("FILLER", "DECAP")))
        utilization = 100.0 * area / (width * height)
        results.append((abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                        f"lane utilization {utilization:.2f}% of a {width:.2f} x {height:.2f} um core, "
                        f"target {UTILIZATION_PCT:.0f} +/- {UTILIZATION_TOLERANCE:.0f}"))
        lane_cells, lane_slvt = cell_counts(components)

        # TOP CHANNELS
        top_cells = top_slvt = 0
        if args.top_def:
            dbu, rows, components = read_def(args.top_def)
            if "blic_lane" not in sizes:
                raise Unreadable("no LEF size for blic_lane")
            lane_width = sizes["blic_lane"][0] * dbu
            placed = sorted(place for _, master, place in components if master == "blic_lane" and place)
            if len(placed) != LANES:
                raise Unreadable(f"{len(placed)} placed lanes in {args.top_def}")
            gaps = [(placed[i + 1][0] - placed[i][0] - lane_width) / dbu for i in range(LANES - 1)]
            results.append((max(gaps) <= CHANNEL_UM and min(gaps) >= 0,
                            "top channels " + ", ".join(f"{gap:.2f}" for gap in gaps) + f" um, limit {CHANNEL_UM:.0f}"))
            top_cells, top_slvt = cell_counts(components)

        # SLVT SHARE
        lane_share = 100.0 * lane_slvt / max(1, lane_cells)
        line = f"SLVT lane {lane_share:.1f}% of {lane_cells} cells"
        shares = [lane_share]
        if args.top_def:
            top_share = 100.0 * top_slvt / max(1, top_cells)
            chip_share = 100.0 * (LANES * lane_slvt + top_slvt) / (LANES * lane_cells + top_cells)
            line += f", top {top_share:.1f}% of {top_cells}, whole block {chip_share:.1f}%"
            shares += [top_share, chip_share]
        results.append((max(shares) <= SLVT_PCT, line + f", limit {SLVT_PCT:.0f}%"))
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"LAYOUT TARGETS FAIL: cannot read the layout: {error}")
        return 1

    for passed, text in results:
        print(f"LAYOUT TARGETS {'PASS' if passed else 'FAIL'}: {text}")
    return 0 if all(passed for passed, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
