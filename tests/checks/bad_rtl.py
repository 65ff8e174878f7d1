#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def drop_frame_end_reset(text):
    # The frame-end flag at the link pins loses its reset.
    line = "      link_frame_end <= 1'b0;\n"
    if text.count(line) != 1:
        raise ValueError("the reset of link_frame_end is not found exactly once")
    return text.replace(line, "")


def late_pixel_words(text):
    # Two more register stages between the distributor and the lanes.
    for name in ("pix_data", "pix_valid", "pix_last"):
        old = f"({name}),\n"
        if text.count(old) != 1:
            raise ValueError(f"the distributor's {name} connection is not found exactly once")
        text = text.replace(old, f"({name}_early),\n")
    anchor = "  // LANES\n"
    if text.count(anchor) != 1:
        raise ValueError("the LANES section is not found exactly once")
    delay = """  logic [127:0] pix_data_early, pix_data_middle;
  logic [3:0]   pix_valid_early, pix_valid_middle;
  logic [3:0]   pix_last_early, pix_last_middle;

  always_ff @(posedge clk) begin
    pix_data_middle  <= pix_data_early;
    pix_valid_middle <= pix_valid_early;
    pix_last_middle  <= pix_last_early;
    pix_data         <= pix_data_middle;
    pix_valid        <= pix_valid_middle;
    pix_last         <= pix_last_middle;
  end

"""
    return text.replace(anchor, delay + anchor)


MUTATIONS = {
    "frame_end_reset": ("blic_framer.sv", drop_frame_end_reset),
    "late_pixel_words": ("blic.sv", late_pixel_words),
}


def main():
    parser = argparse.ArgumentParser(description="Write a file list of the top's RTL with one known fault.")
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the faulty copy and its file list")
    args = parser.parse_args()

    # The file is found by name, so that a revision's patched copy is the one changed.
    name, mutate = MUTATIONS[args.mutation]
    files = [pathlib.Path(file) for file in json.load(open(args.design))["files"]]
    targets = [file for file in files if file.name == name]
    if len(targets) != 1:
        print(f"cannot make the faulty copy: {args.design} lists {len(targets)} files named {name}")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    try:
        changed = mutate(targets[0].read_text())
    except (OSError, ValueError) as error:
        print(f"cannot make the faulty copy: {error}")
        return 1
    copy = args.out / name
    copy.write_text(changed)
    listed = [copy.resolve() if file == targets[0] else file.resolve() for file in files]
    (args.out / "rtl.f").write_text("".join(f"{file}\n" for file in listed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
