#!/usr/bin/env python3
"""Checks the framer bench's link words against the reference model."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model.blic_model import LANES, LinkError, parse_link  # noqa: E402


def main(link_path, segments_path):
    words = []
    flags = []
    for line in Path(link_path).read_text().split('\n'):
        if line.strip():
            data, end = line.split()
            words.append(int(data, 16))
            flags.append(int(end))

    expected = [[] for _ in range(LANES)]
    for line in Path(segments_path).read_text().split('\n'):
        if line.strip():
            lane, data = line.split()
            expected[int(lane)].append(bytes.fromhex(data))

    try:
        segments = parse_link(words, flags)
    except LinkError as error:
        print('link rejected by the model: %s' % error)
        return 1

    failures = 0
    for lane in range(LANES):
        numbers = [number for number, _ in segments[lane]]
        if numbers != list(range(len(numbers))):
            print('lane %d: stripe numbers %s' % (lane, numbers[:8]))
            failures += 1
        got = [data for _, data in segments[lane]]
        if got != expected[lane]:
            print('lane %d: %d segments on the link, %d sent, or their bytes differ'
                  % (lane, len(got), len(expected[lane])))
            failures += 1
    total = sum(len(lane) for lane in segments)
    print('%d words, %d segments checked by the model: %s'
          % (len(words), total, 'PASS' if failures == 0 else 'FAIL'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1], sys.argv[2]))
