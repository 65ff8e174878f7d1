#!/usr/bin/env python3

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', '..'))

from model.blic_model import (LaneModel, STRIPE_WIDTH, ROW_WORDS, binarize_stripe,  # noqa: E402
                              pack_code_words, row_to_words)

# Stripe start modes
STREAM = 0      # words follow the previous stripe at once
AFTER_IDLE = 1  # the first word waits until the lane has issued every decision
LATENCY = 2     # as AFTER_IDLE, and the first decision's latency is checked
CUT = 3         # as AFTER_IDLE, and a core reset falls in the middle of the stripe
SHORT_RESET = 4  # as AFTER_IDLE, and a reset sampled on two edges follows the first word


def blank_rows(count, value=0):
    return [[value] * STRIPE_WIDTH for _ in range(count)]


def random_rows(rng, count):
    return [[rng.randrange(16) for _ in range(STRIPE_WIDTH)] for _ in range(count)]


def dense_rows(rng, count):
    # Alternating extremes with noise miss the prediction at nearly every pixel
    return [[(15 if (x + y) % 2 else 0) ^ rng.randrange(4) for x in range(STRIPE_WIDTH)]
            for y in range(count)]


def edge_rows(count, offset):
    # Diagonal mask edges with a gray ramp, and full pixels at both stripe borders
    rows = []
    for y in range(count):
        row = []
        for x in range(STRIPE_WIDTH):
            ramp = (x - 3 * y - offset) % 256
            value = 15 if ramp < 100 else max(0, 15 - (ramp - 100))
            if x < 16 or x >= STRIPE_WIDTH - 16:
                value = 15
            row.append(value)
        rows.append(row)
    return rows


def busy_then_runs(rng, count):
    # A busy word opens each row, then runs broken by a busy word every 16 words
    rows = []
    for _ in range(count):
        row = []
        for word in range(ROW_WORDS):
            if word % 16 == 0:
                pixels = [rng.randrange(16) for _ in range(8)]
            else:
                pixels = [row[-1]] * 8
            row.extend(pixels)
        rows.append(row)
    return rows


def stripes(rng):
    # (name, rows, enable, keep, start mode, input gap percent, expect no bubble)
    return [
        ('blank', blank_rows(2), 1, 0, STREAM, 0, 1),
        ('random', random_rows(rng, 2), 1, 1, STREAM, 25, 0),
        ('disabled', random_rows(rng, 1), 0, 1, STREAM, 0, 0),
        ('dense', dense_rows(rng, 2), 1, 1, STREAM, 0, 0),
        ('edge', edge_rows(3, 40), 1, 0, STREAM, 30, 0),
        ('busy_runs', busy_then_runs(rng, 2), 1, 1, AFTER_IDLE, 0, 1),
        ('one_row', blank_rows(1, 9), 1, 0, STREAM, 0, 1),
        ('latency', edge_rows(1, 7), 1, 0, LATENCY, 0, 0),
        ('keep_after_clear', random_rows(rng, 1), 1, 1, STREAM, 10, 0),
        ('caught_up', random_rows(rng, 1), 1, 1, AFTER_IDLE, 0, 0),
        ('cut', random_rows(rng, 2), 1, 1, CUT, 0, 0),
        ('keep_after_reset', edge_rows(2, 90), 1, 1, STREAM, 0, 0),
        ('clear_after_reset', dense_rows(rng, 1), 1, 0, STREAM, 5, 0),
        ('load_after_reset', busy_then_runs(rng, 1), 1, 1, STREAM, 0, 0),
        ('short_reset', random_rows(rng, 1), 1, 0, SHORT_RESET, 0, 0),
        ('keep_after_short_reset', edge_rows(1, 50), 1, 1, STREAM, 0, 0),
    ]


def main():
    parser = argparse.ArgumentParser(
        description='Stripes, decisions and code words of the lane testbench, from the model.')
    parser.add_argument('out', help='folder for the vector files')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--contexts', type=int, default=256)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lane = LaneModel(args.contexts)
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.out, 'stripes.txt'), 'w') as table, \
            open(os.path.join(args.out, 'words.hex'), 'w') as words, \
            open(os.path.join(args.out, 'decisions.hex'), 'w') as decisions, \
            open(os.path.join(args.out, 'code.hex'), 'w') as code, \
            open(os.path.join(args.out, 'stripes.hex'), 'w') as fields:
        for name, rows, enable, keep, start, gap, no_bubble in stripes(rng):
            for row in rows:
                for word in row_to_words(row):
                    words.write('%08x\n' % word)

            count = 0
            code_words = 0
            if enable:
                stream = binarize_stripe(rows, args.contexts)
                for index, decision in enumerate(stream):
                    first = index == 0
                    last = index == len(stream) - 1
                    decisions.write('%03x\n' % ((first << 10) | (last << 9)
                                                | (decision.bit << 8) | decision.ctx))
                count = len(stream)
            if start in (CUT, SHORT_RESET):
                lane.core_reset()
                segment = None
            else:
                segment, _ = lane.code_stripe(rows, bool(keep), bool(enable))
            if segment is not None:
                for data, size, end in pack_code_words(segment):
                    code.write('%018x\n' % ((end << 68) | (size << 64) | data))
                    code_words += 1
            values = (len(rows), enable, keep, start, gap, no_bubble, count, code_words)
            table.write('%s  %s\n' % (' '.join(str(value) for value in values), name))
            fields.write(' '.join('%x' % value for value in values) + '\n')


if __name__ == '__main__':
    main()
