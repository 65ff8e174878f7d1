#!/usr/bin/env python3
import argparse
import re
import sys

BUFFER = "BUFx2_ASAP7_75t_R"
SLOW_STAGES = 80


def cut_scan_enable(text):
    # The hundredth scan flop's enable is tied low, so it captures its
    # functional input in shift and its chain no longer shifts.
    flops = list(re.finditer(r"^ SDFH\S+ .*?;", text, re.S | re.M))
    if len(flops) < 100:
        raise ValueError("fewer than 100 scan flops")
    flop = flops[99]
    cut, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", flop.group(0))
    if count != 1:
        raise ValueError("the flop has no SE connection")
    return text[:flop.start()] + cut + text[flop.end():]


def slow_lane_input(text):
    # A chain of buffers on the net into u_lane0's pix_valid pin.
    lane = re.search(r"^ blic_lane u_lane0 \(.*?\);", text, re.S | re.M)
    if not lane:
        raise ValueError("no u_lane0")
    pin = re.search(r"\.pix_valid\(([^()]*)\)", lane.group(0))
    if not pin:
        raise ValueError("no pix_valid connection on u_lane0")
    source = pin.group(1).strip()
    patched = lane.group(0).replace(pin.group(0), ".pix_valid(slow_pix_valid_end)")
    cells = []
    previous = source
    for stage in range(SLOW_STAGES):
        net = "slow_pix_valid_end" if stage == SLOW_STAGES - 1 else f"slow_pix_valid_{stage}"
        cells.append(f" wire {net};\n {BUFFER} slow_pix_valid_buffer_{stage} (.A({previous}),\n    .Y({net}));\n")
        previous = net
    text = text[:lane.start()] + patched + text[lane.end():]
    end = text.rindex("endmodule")
    return text[:end] + "".join(cells) + text[end:]


MUTATIONS = {"cut_scan_enable": cut_scan_enable, "slow_lane_input": slow_lane_input}


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one known fault.")
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    try:
        changed = MUTATIONS[args.mutation](open(args.netlist).read())
    except (OSError, ValueError) as error:
        print(f"cannot make the faulty netlist: {error}")
        return 1
    with open(args.out, "w") as out:
        out.write(changed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
