#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys


class Fault(Exception):
    pass


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Each file handed over must be one that the sign-off run read, so that the
# run's parasitics and figures belong to it. A file rebuilt after the run
# fails here.
def main():
    parser = argparse.ArgumentParser(description="Tie hand-off files to the sign-off run that judged them")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--out", required=True)
    parser.add_argument("inputs", nargs="+")
    args = parser.parse_args()
    try:
        with open(args.report) as stream:
            report = json.load(stream)
        judged = report["inputs"]
        by_sum = {value: key for key, value in judged.items()}
        lines = [f"run {report['name']}", f"verdict {report['verdict']}"]
        if report.get("not_run"):
            lines.append(f"not run {' '.join(report['not_run'])}")
        for path in args.inputs:
            digest = sha256(path)
            if digest not in by_sum:
                raise Fault(f"{path} is not a file that the run {report['name']} read ({args.report})")
            lines.append(f"input {by_sum[digest]} {digest}")
        for name, value in sorted(report["figures"].items()):
            lines.append(f"figure {name} {value}")
    except (Fault, OSError, KeyError, ValueError) as error:
        print(f"SIGN-OFF RECORD FAIL: {error}")
        return 1
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"sign-off record: {report['name']} {report['verdict']}, {len(args.inputs)} inputs match the run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
