#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

UNTIED = ("spare_00_inv", "A", "sts_idle")
CONNECTED = ("spare_00_nand2", "Y", "ctl_enable")
MOVED = ("spare_t4_3", 20000)
UNREPORTED = "spare_01_xor2"
RETIED = 301


def add_pins(text, pins, net):
    head = re.compile(rf"^(    - {re.escape(net)} )\(", re.M)
    text, count = head.subn(lambda match: f"{match.group(1)}{pins} (", text, count=1)
    if count != 1:
        raise ValueError(f"no net {net}")
    return text


def net_of(text, instance, pin):
    match = re.search(rf"^    - (\S+) [^;+]*?\( {re.escape(instance)} {pin} \)", text, re.M)
    if not match:
        raise ValueError(f"{instance} {pin} is on no net")
    return match.group(1)


def spoil_def(text, table):
    # One spare input leaves its tie net for a signal net, one spare output
    # joins a port net, and one t4 cell stands 20 um east of its table place.
    instance, pin, net = UNTIED
    tie = f" ( {instance} {pin} )"
    if text.count(tie) != 1:
        raise ValueError(f"{instance} {pin} is not on exactly one net")
    text = add_pins(text.replace(tie, ""), f"( {instance} {pin} )", net)
    instance, pin, net = CONNECTED
    text = add_pins(text, f"( {instance} {pin} )", net)
    name, shift = MOVED
    lines = [line.split() for line in table.splitlines() if line.strip() and not line.startswith("#")]
    target = [words[2:4] for words in lines if f"spare_t4_{words[0]}" == name]
    if len(target) != 1:
        raise ValueError(f"the t4 table has no single line for {name}")
    x, y = int(target[0][0]) + shift, int(target[0][1])
    place = re.compile(rf"^(    - {name} \S+ .*?\+ PLACED \( )\d+ \d+ ", re.M)
    text, count = place.subn(lambda match: f"{match.group(1)}{x} {y} ", text, count=1)
    if count != 1:
        raise ValueError(f"no placed {name}")
    return text


def retie_cells(text):
    # The first 301 A inputs of base cells move onto one tie net, one more
    # than a revision may use.
    start = text.index("\nNETS ")
    moved = []

    def take(match):
        if len(moved) == RETIED or match.group(1).startswith("spare_") or match.group(1) == "PIN":
            return match.group(0)
        moved.append(match.group(1))
        return ""

    tie = net_of(text[start:], "spare_00_tie", "L")
    nets = re.sub(r" \( (\S+) A \)", take, text[start:])
    if len(moved) != RETIED:
        raise ValueError(f"only {len(moved)} A inputs of base cells")
    return add_pins(text[:start] + nets, " ".join(f"( {instance} A )" for instance in moved), tie)


def spoil_report(text):
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if line.split()[2:3] != [UNREPORTED]]
    if len(kept) != len(lines) - 1:
        raise ValueError(f"{UNREPORTED} is not listed once")
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser(description="Write copies of a lane's final DEF and spare report with known "
                                                 "faults, and a revision that reties too many cells.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("report")
    parser.add_argument("t4", help="the grade's t4 table")
    parser.add_argument("out")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    try:
        text = pathlib.Path(args.def_path).read_text()
        faulty = spoil_def(text, pathlib.Path(args.t4).read_text())
        retied = retie_cells(text)
        report = spoil_report(pathlib.Path(args.report).read_text())
    except (OSError, ValueError) as error:
        print(f"cannot make the faulty spares: {error}")
        return 1
    (out / "blic_lane.def").write_text(faulty)
    (out / "retied.def").write_text(retied)
    (out / "spares.txt").write_text(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
