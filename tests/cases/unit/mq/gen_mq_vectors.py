#!/usr/bin/env python3
"""Decision streams and expected segments for the MQ coder unit testbench.

Writes stim.hex, expect.hex and segments.hex into the output folder. Each
stim.hex line is one cycle:

    [7:0]  dec_ctx        [12] dec_valid     [16] check ctx_valid
    [8]    dec_bit        [13] load request  [17] expected ctx_valid
    [9]    dec_first      [14] core reset
    [10]   dec_last       [15] wait until load_busy is low
    [11]   dec_keep                            [19] end of the stream

The expected segments come from the reference model's encoder, with the
lane's per-stripe context rules.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', '..'))

from model.blic_model import QE_TABLE, MQEncoder, cleared_states, encode_decisions  # noqa: E402

STORE_CYCLES = 70
FLUSH_CYCLES = 16


class ByteOutProbe(MQEncoder):
    """The model's encoder, noting B and the carry at every byte-out."""

    def __init__(self):
        self.events = set()
        self.flushing = False
        super().__init__(trace=False)

    def _byte_out(self):
        before = self.b
        carry = (self.c >> 27) & 1
        stuffed = super()._byte_out()
        if before == 0xFF:
            kind = 'stuff after 0xFF'
        elif before == 0xFE and carry:
            kind = 'carry into 0xFE'
        elif carry:
            kind = 'carry'
        else:
            kind = None
        if kind:
            self.events.add((('flush ' if self.flushing else '') + kind))
        return stuffed

    def flush(self):
        self.flushing = True
        segment = super().flush()
        self.flushing = False
        return segment


def find_rare_stripes(rng, wanted, tries=20000):
    # Carries into 0xFE, and carries or 0xFF at the flush, are rare in random
    # streams, so short keep-clear stripes are searched for each of them.
    found = []
    left = dict(wanted)
    for _ in range(tries):
        if not left:
            break
        pool = [rng.randrange(256) for _ in range(rng.choice((1, 2, 4, 16)))]
        lps = rng.choice((0.3, 0.5, 0.7, 0.9))
        decisions = [(rng.choice(pool), int(rng.random() < lps)) for _ in range(256)]
        probe = ByteOutProbe()
        for ctx, bit in decisions:
            probe.encode(ctx, bit)
        probe.flush()
        hits = [kind for kind in left if kind in probe.events]
        if hits:
            found.append(decisions)
            for kind in hits:
                left[kind] -= 1
                if left[kind] == 0:
                    del left[kind]
    return found, left


class Lane:
    """Context rules of a lane, as in the model's LaneModel, on decisions."""

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.stored = cleared_states()
        self.stored_valid = False
        self.table_holds_stored = False

    def code_stripe(self, decisions, keep):
        load = False
        if keep and self.stored_valid:
            load = not self.table_holds_stored
            start = list(self.stored)
        else:
            start = cleared_states()
        segment, encoder = encode_decisions(decisions, start)
        if keep:
            self.stored = encoder.get_states()
            self.stored_valid = True
            self.table_holds_stored = True
        else:
            self.table_holds_stored = False
        return segment, encoder.trace, load


class Stream:

    def __init__(self, seed, contexts):
        self.random = random.Random(seed)
        self.contexts = contexts
        self.lines = []
        self.segments = []
        self.lane = Lane()
        self.coverage = set()
        self.double_byteouts = 0
        self.stuffed_runs = 0
        self.stuffed = 0
        self.last_ctx = None

    def ctx(self, value):
        return value & 0xFE if self.contexts == 128 else value & 0xFF

    def idle(self, cycles, check=None):
        for _ in range(cycles):
            self.lines.append(0)
        if check is not None:
            self.lines.append((1 << 16) | (int(check) << 17))

    def reset(self, cycles=3):
        for _ in range(cycles):
            self.lines.append(1 << 14)
        self.lane.core_reset()

    def stripe(self, decisions, keep, gap_chance=0.0, first_ctx=None):
        if first_ctx is not None:
            decisions[0] = (first_ctx, decisions[0][1])
        decisions = [(self.ctx(c), b) for c, b in decisions]
        segment, trace, load = self.lane.code_stripe(decisions, keep)
        if load:
            # the lane control may request the load beside the previous
            # stripe's last decision
            if self.lines and self.lines[-1] & (1 << 10) and self.random.random() < 0.5:
                self.lines[-1] |= (1 << 13) | (1 << 15)
            else:
                self.lines.append((1 << 13) | (1 << 15))
        for number, (ctx, bit) in enumerate(decisions):
            while gap_chance and self.random.random() < gap_chance:
                self.lines.append(0)
            word = ctx | (bit << 8) | (1 << 12)
            if number == 0:
                word |= (1 << 9) | (int(keep) << 11)
            if number == len(decisions) - 1:
                word |= 1 << 10
            self.lines.append(word)
        self.segments.append(segment)
        self.last_ctx = decisions[-1][0]

        previous = None
        for entry in trace:
            self.coverage.add((entry.index, entry.path))
            if entry.byteouts == 2:
                self.double_byteouts += 1
            if entry.stuffed:
                self.stuffed += 1
                if previous is not None and previous.byteouts:
                    self.stuffed_runs += 1
            previous = entry
        return load

    # DECISION SOURCES

    def random_decisions(self, count, bias=0.8, contexts=None):
        pool = contexts or list(range(256))
        mps = {c: self.random.randint(0, 1) for c in pool}
        out = []
        for _ in range(count):
            c = self.random.choice(pool)
            bit = mps[c] if self.random.random() < bias else 1 - mps[c]
            out.append((c, bit))
        return out

    def run_decisions(self, count):
        # long runs in one context, MPS mostly, with LPS bursts
        out = []
        while len(out) < count:
            c = self.random.randrange(256)
            length = self.random.choice((20, 60, 200, 600))
            lps_rate = self.random.choice((0.0, 0.01, 0.1, 0.5))
            for _ in range(length):
                out.append((c, int(self.random.random() < lps_rate)))
        return out[:count]

    def big_shift_decisions(self, count):
        # train a context far up the table, then hit it with an LPS, which
        # shifts by up to 15 and makes two byte-outs
        out = []
        while len(out) < count:
            c = self.random.randrange(256)
            for _ in range(self.random.randint(100, 900)):
                out.append((c, 0))
            for _ in range(self.random.randint(1, 3)):
                out.append((c, 1))
                out.extend((c, 0) for _ in range(self.random.randint(0, 3)))
        return out[:count]

    def deep_decisions(self, count):
        # state 45 has Qe = 1, so reaching it takes tens of thousands of MPS
        c = self.random.randrange(256)
        out = [(c, 0)] * count
        for burst, position in enumerate(range(count - 400, count - 10, 37)):
            for step in range((burst + 3) % 6 + 1):
                out[position + step] = (c, 1)
        return out

    def all_ones_decisions(self, count):
        # LPS-heavy coding in a few contexts drives C toward 0xFF bytes
        pool = [self.random.randrange(256) for _ in range(3)]
        return [(self.random.choice(pool), int(self.random.random() < 0.7)) for _ in range(count)]


def build(seed, contexts):
    s = Stream(seed, contexts)
    r = s.random

    # first access right after reset, back-to-back stripes with keep clear
    s.reset()
    s.stripe(s.random_decisions(600), keep=False)
    s.stripe(s.random_decisions(400), keep=False)
    s.stripe(s.run_decisions(1500), keep=False, first_ctx=s.last_ctx)

    # keep without stored states starts cleared, then keep after keep
    s.stripe(s.random_decisions(700, contexts=list(range(0, 256, 3))), keep=True)
    s.stripe(s.random_decisions(900), keep=True, first_ctx=s.last_ctx)

    # keep-clear right after a keep stripe, in the same context across the
    # boundary, while the store still runs
    s.stripe(s.random_decisions(500), keep=False, first_ctx=s.last_ctx)
    s.idle(4, check=True)

    # keep after keep-clear loads the stored states
    s.stripe(s.big_shift_decisions(3000), keep=True)
    s.stripe(s.all_ones_decisions(2000), keep=False, first_ctx=s.last_ctx, gap_chance=0.05)
    s.stripe(s.random_decisions(800), keep=True, gap_chance=0.02)

    # a keep stripe of few contexts, then keep-clear during its store
    s.stripe(s.random_decisions(300, contexts=[5, 6, 7, 200, 201]), keep=True)
    s.stripe(s.random_decisions(600, contexts=[4, 5, 6, 7, 8, 200, 202, 203]), keep=False,
             first_ctx=s.last_ctx)
    s.stripe(s.random_decisions(400, contexts=[4, 5, 6, 7, 200, 201, 202]), keep=True)

    # core reset in the middle of a store
    s.stripe(s.random_decisions(500), keep=True)
    s.idle(FLUSH_CYCLES + 10, check=False)
    s.reset()
    s.idle(0, check=False)
    s.stripe(s.random_decisions(400), keep=True)
    s.idle(STORE_CYCLES, check=True)

    # every reachable state, and shifts of 15
    s.stripe(s.deep_decisions(70000), keep=False)
    s.stripe(s.deep_decisions(12000), keep=False)
    s.stripe(s.random_decisions(300), keep=True, first_ctx=s.last_ctx)

    # rare byte-outs, back to back
    rare, s.rare_missing = find_rare_stripes(r, {
        'carry into 0xFE': 3, 'flush carry into 0xFE': 1,
        'flush stuff after 0xFF': 2, 'flush carry': 2})
    for decisions in rare:
        s.stripe(decisions, keep=False)

    # mixed stripes
    for _ in range(40):
        keep = r.random() < 0.6
        kind = r.choice((s.random_decisions, s.run_decisions, s.big_shift_decisions,
                         s.all_ones_decisions))
        count = r.choice((256, 300, 1000, 2500))
        first = s.last_ctx if r.random() < 0.4 else None
        s.stripe(kind(count), keep=keep, first_ctx=first,
                 gap_chance=r.choice((0.0, 0.0, 0.1)))
        if r.random() < 0.3:
            s.idle(r.randint(1, 100))

    s.idle(FLUSH_CYCLES + STORE_CYCLES)
    return s


def feasible_paths():
    # An exchange needs A < 2 Qe with A at 0x8000 or more. State 46 is never
    # reached from state 0.
    pairs = set()
    for index, (qe, _, _, _) in enumerate(QE_TABLE[:46]):
        pairs.add((index, 'mps'))
        pairs.add((index, 'mps_renorm'))
        pairs.add((index, 'lps'))
        if 2 * qe > 0x8000:
            pairs.add((index, 'mps_exchange'))
            pairs.add((index, 'lps_exchange'))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--out', default='build/mq')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--contexts', type=int, default=256, choices=(128, 256))
    args = parser.parse_args()

    stream = build(args.seed, args.contexts)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'stim.hex'), 'w') as f:
        f.writelines('%05x\n' % line for line in stream.lines)
        f.write('%05x\n' % (1 << 19))
    with open(os.path.join(args.out, 'expect.hex'), 'w') as f:
        for segment in stream.segments:
            f.writelines('%02x\n' % byte for byte in segment)
    with open(os.path.join(args.out, 'segments.hex'), 'w') as f:
        f.writelines('%05x\n' % len(segment) for segment in stream.segments)
        f.write('fffff\n')

    feasible = feasible_paths()
    missing = sorted(feasible - stream.coverage)
    print('cycles %d, segments %d, bytes %d' % (
        len(stream.lines), len(stream.segments), sum(map(len, stream.segments))))
    print('state and path pairs %d of %d feasible' % (
        len(stream.coverage & feasible), len(feasible)))
    print('two byte-outs %d, stuffed byte-outs %d, stuffed right after a byte-out %d' % (
        stream.double_byteouts, stream.stuffed, stream.stuffed_runs))
    print('rare byte-out stripes not found: %s' % (', '.join(sorted(stream.rare_missing)) or 'none'))
    if missing:
        print('missing', missing[:20], '...' if len(missing) > 20 else '')


if __name__ == '__main__':
    main()
