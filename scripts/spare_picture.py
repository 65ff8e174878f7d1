import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(spare_\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def sizes(lef_files):
    found = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    found[macro] = (float(fields[1]), float(fields[3]))
    return found


def main():
    def_file, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    lef_files = sys.argv[4:]
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.produce_cell_outlines = True
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    units = 1000.0
    with open(def_file) as text:
        for line in text:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
                break

    # SPARES
    # Each spare gets a box on a layer of its own, one colour for the cells in
    # use and one for the rest; a spare is in use when its output net has more
    # than its own pin.
    in_use = set()
    nets = open(def_file).read().split("\nNETS")[1]
    for entry in nets.split(";"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
        names = [inst for inst, pin in pins]
        for inst, pin in pins:
            if inst.startswith("spare_") and pin in ("Y", "L") and len(pins) > 1 and "_tie" not in inst:
                in_use.add(inst)
    cell_sizes = sizes(lef_files)
    used_layer = layout.layer(1000, 0)
    spare_layer = layout.layer(1001, 0)
    count = 0
    with open(def_file) as text:
        for line in text:
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            w, h = cell_sizes.get(master, (0.2, 0.27))
            box = db.DBox(x / units, y / units, x / units + w, y / units + h).enlarged(0.3, 0.3)
            top.shapes(used_layer if name in in_use else spare_layer).insert(box)
            count += 1

    marked = png + ".oas"
    layout.write(marked)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(marked, True)
    view.max_hier()
    view.add_missing_layers()
    for node in view.each_layer():
        name = node.source
        if name.startswith("1000/0"):
            colour, pattern = 0xd00000, 0
        elif name.startswith("1001/0"):
            colour, pattern = 0x0050d0, 0
        else:
            colour, pattern = 0xb0b0b0, 1
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = 1
    view.zoom_fit()
    box = view.box()
    height = int(width * box.height() / box.width())
    view.save_image(png, width, height)
    os.remove(marked)
    print(f"{count} spares drawn, {len(in_use)} in use")


if __name__ == "__main__":
    main()
