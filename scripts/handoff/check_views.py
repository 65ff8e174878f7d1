#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

TOLERANCE_PS = 1.0
CLOCKS = ("clk", "apb_pclk")


class Unreadable(Exception):
    pass


def read_result(folder):
    path = pathlib.Path(folder) / "result.txt"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    result = {}
    for line in lines:
        words = line.split()
        if len(words) != 2:
            raise Unreadable(f"{path}: unparsed line {line}")
        result[words[0]] = words[1]
    return result


def number(result, key):
    try:
        return float(result[key])
    except (KeyError, ValueError):
        raise Unreadable(f"no {key} in the {result.get('corner')} session")


# The middle of a view's rising clock tree paths, as a chip tool reads it
# behind the driver that sign-off used, against sign-off's mean clock
# arrival at the block's own registers.
def main():
    parser = argparse.ArgumentParser(description="Hold a block view's clock tree paths to sign-off's clock latency")
    parser.add_argument("--report", required=True, help="report.json of the block's sign-off run")
    parser.add_argument("sessions", nargs="+", help="folders of the view sessions, one a corner")
    args = parser.parse_args()
    try:
        try:
            report = json.loads(pathlib.Path(args.report).read_text())
            figures = report["figures"]
        except (OSError, ValueError, KeyError) as error:
            raise Unreadable(f"{args.report}: {error}")
        parts = []
        faults = []
        for folder in args.sessions:
            result = read_result(folder)
            corner = result.get("corner")
            for clock in CLOCKS:
                middle = (number(result, f"{clock}_min_ps") + number(result, f"{clock}_max_ps")) / 2
                try:
                    latency = 1000 * float(figures[f"clock_arrival_{clock}_func_{corner}_ns"])
                except (KeyError, TypeError, ValueError):
                    raise Unreadable(f"{args.report} has no {clock} latency at {corner}")
                parts.append(f"{clock} {corner} {middle:.1f} ps (sign-off {latency:.1f})")
                if abs(middle - latency) > TOLERANCE_PS:
                    faults.append(f"{clock} {corner} {middle - latency:+.1f} ps")
    except Unreadable as error:
        print(f"VIEW LATENCY FAIL: {error}")
        return 1
    verdict = "PASS" if not faults else f"FAIL ({', '.join(faults)} off)"
    print(f"VIEW LATENCY {verdict}: {', '.join(parts)} "
          f"(middle of the rising clock tree paths behind sign-off's driver, at most {TOLERANCE_PS} ps off)")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
