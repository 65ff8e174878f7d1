#!/usr/bin/env python3
import argparse
import hashlib
import sys

import klayout.db as db


class Fault(Exception):
    pass


# A cell's own shapes and instances, in a form that doesn't depend on the
# order in which the writer stored them.
def digest(layout, cell):
    items = []
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        for shape in cell.shapes(layer_index).each():
            items.append(f"{info.layer}/{info.datatype} {shape}")
    for instance in cell.each_inst():
        items.append(f"{instance.cell.name} {instance.cplx_trans} {instance.size()}")
    items.sort()
    return hashlib.sha256("\n".join(items).encode()).hexdigest(), len(items)


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Check that a top GDS holds the given block GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-cell", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-cell", required=True)
    parser.add_argument("--copies", type=int, required=True)
    args = parser.parse_args()
    try:
        top = load(args.top)
        tops = [cell.name for cell in top.top_cells()]
        if tops != [args.top_cell]:
            raise Fault(f"{args.top} has top cells {tops}, not {args.top_cell}")
        merged = top.cell(args.block_cell)
        if merged is None:
            raise Fault(f"{args.top} holds no cell {args.block_cell}")
        copies = sum(instance.size() for instance in top.cell(args.top_cell).each_inst()
                     if instance.cell.name == args.block_cell)
        if copies != args.copies:
            raise Fault(f"{args.top} places {args.block_cell} {copies} times, not {args.copies}")
        block = load(args.block)
        own = block.cell(args.block_cell)
        if own is None:
            raise Fault(f"{args.block} holds no cell {args.block_cell}")
        merged_sum, merged_items = digest(top, merged)
        own_sum, own_items = digest(block, own)
        if merged_items == 0:
            raise Fault(f"{args.block_cell} is empty in {args.top}")
        if merged_sum != own_sum:
            raise Fault(f"{args.block_cell} in {args.top} ({merged_items} items) differs from {args.block} ({own_items} items)")
    except (Fault, RuntimeError, OSError) as error:
        print(f"GDS CHECK FAIL: {error}")
        return 1
    print(f"gds check: {args.top_cell} places {copies} copies of {args.block_cell}, equal to {args.block} ({own_items} items)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
