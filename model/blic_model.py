# Untimed bit-exact reference model of the BLIC compressor.

import argparse
import random
import sys
import zlib
from collections import namedtuple

STRIPE_WIDTH = 2048
WORD_PIXELS = 8
ROW_WORDS = STRIPE_WIDTH // WORD_PIXELS
LANES = 4
CONTEXT_WORDS = 64
FRAME_PAYLOAD_WORDS = 32

# Template revisions: t4 is (x-2, y) in the base and (x+2, y-1) in the ECO.
REVISIONS = ('base', 'eco')

KIND_RUN = 0
KIND_MATCH = 1
KIND_GRAY3 = 2
KIND_GRAY = 3

# PROBABILITY STATES
# (qe, nmps, nlps, switch) per state index, from ITU-T T.800 (JPEG 2000 core
# coding system), Annex C, Table C.2.
QE_TABLE = (
    (0x5601, 1, 1, 1),
    (0x3401, 2, 6, 0),
    (0x1801, 3, 9, 0),
    (0x0AC1, 4, 12, 0),
    (0x0521, 5, 29, 0),
    (0x0221, 38, 33, 0),
    (0x5601, 7, 6, 1),
    (0x5401, 8, 14, 0),
    (0x4801, 9, 14, 0),
    (0x3801, 10, 14, 0),
    (0x3001, 11, 17, 0),
    (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0),
    (0x1601, 29, 21, 0),
    (0x5601, 15, 14, 1),
    (0x5401, 16, 14, 0),
    (0x5101, 17, 15, 0),
    (0x4801, 18, 16, 0),
    (0x3801, 19, 17, 0),
    (0x3401, 20, 18, 0),
    (0x3001, 21, 19, 0),
    (0x2801, 22, 19, 0),
    (0x2401, 23, 20, 0),
    (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0),
    (0x1801, 26, 23, 0),
    (0x1601, 27, 24, 0),
    (0x1401, 28, 25, 0),
    (0x1201, 29, 26, 0),
    (0x1101, 30, 27, 0),
    (0x0AC1, 31, 28, 0),
    (0x09C1, 32, 29, 0),
    (0x08A1, 33, 30, 0),
    (0x0521, 34, 31, 0),
    (0x0441, 35, 32, 0),
    (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0),
    (0x0141, 38, 35, 0),
    (0x0111, 39, 36, 0),
    (0x0085, 40, 37, 0),
    (0x0049, 41, 38, 0),
    (0x0025, 42, 39, 0),
    (0x0015, 43, 40, 0),
    (0x0009, 44, 41, 0),
    (0x0005, 45, 42, 0),
    (0x0001, 45, 43, 0),
    (0x5601, 46, 46, 0),
)

PATHS = ('mps', 'mps_renorm', 'mps_exchange', 'lps', 'lps_exchange')

Decision = namedtuple('Decision', 'ctx bit kind x y')

TraceEntry = namedtuple(
    'TraceEntry',
    'index mps path byteouts ctx bit shift stuffed emitted a c ct')

StripeConfig = namedtuple('StripeConfig', 'stripe_rows ctx_keep lane_enable')
StripeConfig.__new__.__defaults__ = (False, 0xF)

LaneStripe = namedtuple('LaneStripe', 'stripe_number segment decisions load')

Frame = namedtuple('Frame', 'lane stripe_number first last payload')


class LinkError(ValueError):
    pass


def _check_contexts(contexts):
    if contexts not in (128, 256):
        raise ValueError('contexts must be 128 or 256, not %r' % (contexts,))


def _check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError('revision must be %s, not %r' % (' or '.join(REVISIONS), revision))


def cleared_states():
    return [(0, 0) for _ in range(256)]


# MQ ENCODER

class MQEncoder:

    def __init__(self, states=None, trace=True):
        self.trace_enabled = trace
        self.trace = []
        self.set_states(states if states is not None else cleared_states())
        self.start()

    def set_states(self, states):
        if len(states) != 256:
            raise ValueError('expected 256 context states')
        index = []
        mps = []
        for state_index, state_mps in states:
            if not 0 <= state_index <= 46 or state_mps not in (0, 1):
                raise ValueError('bad context state (%r, %r)' % (state_index, state_mps))
            index.append(state_index)
            mps.append(state_mps)
        self.index = index
        self.mps = mps

    def get_states(self):
        return list(zip(self.index, self.mps))

    states = property(get_states, set_states)

    def start(self):
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        self.b = 0
        self.emitted = []

    def copy(self):
        other = MQEncoder(self.get_states(), trace=False)
        other.a, other.c, other.ct, other.b = self.a, self.c, self.ct, self.b
        other.emitted = list(self.emitted)
        return other

    def _byte_out(self):
        # Returns True when the byte-out stuffs a zero bit after 0xFF.
        if self.c >> 28:
            raise AssertionError('C overflowed 28 bits (%#x)' % self.c)
        if self.b == 0xFF:
            stuffed = True
        elif self.c & 0x8000000:
            self.b += 1
            if self.b == 0xFF:
                self.c &= 0x7FFFFFF
                stuffed = True
            else:
                stuffed = False
        else:
            stuffed = False
        self.emitted.append(self.b)
        if stuffed:
            self.b = (self.c >> 20) & 0xFF
            self.c &= 0xFFFFF
            self.ct = 7
        else:
            self.b = (self.c >> 19) & 0xFF
            self.c &= 0x7FFFF
            self.ct = 8
        return stuffed

    def encode(self, ctx, bit):
        index = self.index[ctx]
        mps = self.mps[ctx]
        qe, nmps, nlps, switch = QE_TABLE[index]
        a = self.a - qe

        # interval update
        if bit == mps:
            if a & 0x8000:
                self.a = a
                self.c += qe
                path = 'mps'
            else:
                if a < qe:
                    a = qe
                    path = 'mps_exchange'
                else:
                    self.c += qe
                    path = 'mps_renorm'
                self.index[ctx] = nmps
        else:
            if a < qe:
                self.c += qe
                path = 'lps_exchange'
            else:
                a = qe
                path = 'lps'
            if switch:
                self.mps[ctx] = 1 - mps
            self.index[ctx] = nlps

        # renormalization
        shift = 0
        byteouts = 0
        stuffed = 0
        first_emitted = len(self.emitted)
        if path != 'mps':
            while not a & 0x8000:
                a <<= 1
                self.c <<= 1
                self.ct -= 1
                shift += 1
                if self.ct == 0:
                    byteouts += 1
                    stuffed += self._byte_out()
            self.a = a

        if self.trace_enabled:
            # The first emitted byte of a segment is the initial B and is dropped.
            emitted = tuple(self.emitted[max(first_emitted, 1):])
            self.trace.append(TraceEntry(index, mps, path, byteouts, ctx, bit, shift,
                                         stuffed, emitted, self.a, self.c, self.ct))
        return path

    def flush(self):
        # set bits
        limit = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= limit:
            self.c -= 0x8000

        # two byte-outs
        self.c <<= self.ct
        self._byte_out()
        self.c <<= self.ct
        self._byte_out()

        if self.b != 0xFF:
            self.emitted.append(self.b)
        if self.emitted[0] != 0:
            raise AssertionError('initial byte of a segment became %#x' % self.emitted[0])
        segment = bytes(self.emitted[1:])
        self.start()
        return segment


# MQ DECODER

class MQDecoder:

    def __init__(self, data, states=None):
        self.data = bytes(data)
        self.set_states(states if states is not None else cleared_states())
        self.position = 0
        self.b = self._byte(0)
        self.c = self.b << 16
        self._byte_in()
        self.c = (self.c << 7) & 0xFFFFFFFF
        self.ct -= 7
        self.a = 0x8000

    set_states = MQEncoder.set_states
    get_states = MQEncoder.get_states

    def _byte(self, position):
        # Past the end of the segment the decoder reads 0xFF, as at a marker.
        if position < len(self.data):
            return self.data[position]
        return 0xFF

    def _byte_in(self):
        if self.b == 0xFF:
            following = self._byte(self.position + 1)
            if following > 0x8F:
                self.c += 0xFF00
                self.ct = 8
            else:
                self.position += 1
                self.b = following
                self.c += self.b << 9
                self.ct = 7
        else:
            self.position += 1
            self.b = self._byte(self.position)
            self.c += self.b << 8
            self.ct = 8
        self.c &= 0xFFFFFFFF

    def _renormalize(self):
        while True:
            if self.ct == 0:
                self._byte_in()
            self.a = (self.a << 1) & 0xFFFF
            self.c = (self.c << 1) & 0xFFFFFFFF
            self.ct -= 1
            if self.a & 0x8000:
                break

    def decode(self, ctx):
        index = self.index[ctx]
        mps = self.mps[ctx]
        qe, nmps, nlps, switch = QE_TABLE[index]
        self.a -= qe
        high = self.c >> 16

        # lower sub-interval of length Qe
        if high < qe:
            if self.a < qe:
                bit = mps
                self.index[ctx] = nmps
            else:
                bit = 1 - mps
                if switch:
                    self.mps[ctx] = 1 - mps
                self.index[ctx] = nlps
            self.a = qe
            self._renormalize()
            return bit

        # upper sub-interval of length A - Qe
        self.c -= qe << 16
        if self.a & 0x8000:
            return mps
        if self.a < qe:
            bit = 1 - mps
            if switch:
                self.mps[ctx] = 1 - mps
            self.index[ctx] = nlps
        else:
            bit = mps
            self.index[ctx] = nmps
        self._renormalize()
        return bit


def decode_segment(segment, contexts, states=None):
    decoder = MQDecoder(segment, states)
    return [decoder.decode(ctx) for ctx in contexts]


def encode_decisions(decisions, states=None, trace=True):
    encoder = MQEncoder(states, trace)
    for decision in decisions:
        encoder.encode(decision[0], decision[1])
    segment = encoder.flush()
    return segment, encoder


# BINARIZATION

def predict(a, b, c):
    if c >= max(a, b):
        return min(a, b)
    if c <= min(a, b):
        return max(a, b)
    return a + b - c


def _check_row(row, y):
    if len(row) != STRIPE_WIDTH:
        raise ValueError('row %d has %d pixels, expected %d' % (y, len(row), STRIPE_WIDTH))
    for value in row:
        if not 0 <= value <= 15:
            raise ValueError('row %d holds pixel value %r' % (y, value))


def _upper_template(above, above_two, contexts, revision):
    # Bits t3 to t0 for every x of a row, and t4 in the ECO revision, from the
    # two rows above. Rows are padded with two zero pixels on each side, so x
    # sits at x + 2.
    t0_mask = 1 if contexts == 256 else 0
    t4_mask = 1 if revision == 'eco' else 0
    return [(((above[p + 2] >> 3) & t4_mask) << 4)
            | ((above[p - 1] >> 3) << 3) | ((above[p] >> 3) << 2)
            | ((above[p + 1] >> 3) << 1) | ((above_two[p] >> 3) & t0_mask)
            for p in range(2, STRIPE_WIDTH + 2)]


def _left_mask(revision):
    # Current-row bits t5 and t4 in the base, t5 alone in the ECO revision
    return 0b11 if revision == 'base' else 0b10


def _template(current, upper, x, left_mask):
    p = x + 2
    left = ((current[p - 1] >> 3) << 1) | (current[p - 2] >> 3)
    return ((left & left_mask) << 4) | upper[x]


def binarize_stripe(rows, contexts=256, revision='base'):
    _check_contexts(contexts)
    _check_revision(revision)
    left_mask = _left_mask(revision)
    decisions = []
    add = decisions.append
    blank = [0] * (STRIPE_WIDTH + 4)
    above = blank
    above_two = blank

    for y, row in enumerate(rows):
        _check_row(row, y)
        current = [0, 0] + list(row) + [0, 0]
        upper = _upper_template(above, above_two, contexts, revision)

        for word in range(ROW_WORDS):
            x0 = word * WORD_PIXELS
            left = current[x0 + 1]
            pixels = current[x0 + 2:x0 + 10]

            # run decision
            run_ctx = (KIND_RUN << 6) | _template(current, upper, x0, left_mask)
            if pixels.count(left) == WORD_PIXELS:
                add(Decision(run_ctx, 1, KIND_RUN, x0, y))
                continue
            add(Decision(run_ctx, 0, KIND_RUN, x0, y))

            # match and gray bits
            for x in range(x0, x0 + WORD_PIXELS):
                p = x + 2
                value = current[p]
                expected = predict(current[p - 1], above[p], above[p - 1])
                template = _template(current, upper, x, left_mask)
                if value == expected:
                    add(Decision((KIND_MATCH << 6) | template, 1, KIND_MATCH, x, y))
                    continue
                add(Decision((KIND_MATCH << 6) | template, 0, KIND_MATCH, x, y))
                add(Decision((KIND_GRAY3 << 6) | template, value >> 3, KIND_GRAY3, x, y))
                gray_ctx = (KIND_GRAY << 6) | template
                add(Decision(gray_ctx, (value >> 2) & 1, KIND_GRAY, x, y))
                add(Decision(gray_ctx, (value >> 1) & 1, KIND_GRAY, x, y))
                if (value >> 1) != (expected >> 1):
                    add(Decision(gray_ctx, value & 1, KIND_GRAY, x, y))

        above_two = above
        above = current
    return decisions


def decompress_stripe(segment, stripe_rows, contexts=256, states=None, revision='base'):
    _check_contexts(contexts)
    _check_revision(revision)
    left_mask = _left_mask(revision)
    decoder = MQDecoder(segment, states)
    decode = decoder.decode
    rows = []
    blank = [0] * (STRIPE_WIDTH + 4)
    above = blank
    above_two = blank

    for y in range(stripe_rows):
        current = [0] * (STRIPE_WIDTH + 4)
        upper = _upper_template(above, above_two, contexts, revision)

        for word in range(ROW_WORDS):
            x0 = word * WORD_PIXELS
            left = current[x0 + 1]
            if decode((KIND_RUN << 6) | _template(current, upper, x0, left_mask)):
                current[x0 + 2:x0 + 10] = [left] * WORD_PIXELS
                continue

            for x in range(x0, x0 + WORD_PIXELS):
                p = x + 2
                expected = predict(current[p - 1], above[p], above[p - 1])
                template = _template(current, upper, x, left_mask)
                if decode((KIND_MATCH << 6) | template):
                    current[p] = expected
                    continue
                value = decode((KIND_GRAY3 << 6) | template) << 3
                gray_ctx = (KIND_GRAY << 6) | template
                value |= decode(gray_ctx) << 2
                value |= decode(gray_ctx) << 1
                if (value >> 1) != (expected >> 1):
                    value |= decode(gray_ctx)
                else:
                    value |= (expected & 1) ^ 1
                current[p] = value

        rows.append(current[2:STRIPE_WIDTH + 2])
        above_two = above
        above = current
    return rows, decoder.get_states()


# CONTEXT SRAM WORDS

def pack_context_words(states):
    words = []
    for n in range(CONTEXT_WORDS):
        word = 0
        for j in range(4):
            index, mps = states[4 * n + j]
            word |= ((mps << 6) | index) << (7 * j)
        words.append(word)
    return words


def unpack_context_words(words):
    states = []
    for word in words:
        for j in range(4):
            field = (word >> (7 * j)) & 0x7F
            states.append((field & 0x3F, field >> 6))
    return states


# LANE

class LaneModel:

    def __init__(self, contexts=256, trace=False, revision='base'):
        _check_contexts(contexts)
        _check_revision(revision)
        self.contexts = contexts
        self.revision = revision
        self.trace_enabled = trace
        self.core_reset()

    def core_reset(self):
        self.table = cleared_states()
        self.stored = cleared_states()
        self.stored_valid = False
        self.table_holds_stored = False
        self.stripe_number = 0
        self.last_decisions = []
        self.last_trace = []
        self.last_load = False

    def code_stripe(self, rows, keep, enable=True):
        self.last_decisions = []
        self.last_trace = []
        self.last_load = False
        if not 1 <= len(rows) <= 4096:
            raise ValueError('a stripe has 1 to 4,096 rows, not %d' % len(rows))
        if not enable:
            return None, 0

        # starting states
        if keep and self.stored_valid:
            self.last_load = not self.table_holds_stored
            start = list(self.stored)
        else:
            start = cleared_states()

        decisions = binarize_stripe(rows, self.contexts, self.revision)
        segment, encoder = encode_decisions(decisions, start, self.trace_enabled)
        self.table = encoder.get_states()

        # stored states
        if keep:
            self.stored = list(self.table)
            self.stored_valid = True
            self.table_holds_stored = True
        else:
            self.table_holds_stored = False

        self.stripe_number = (self.stripe_number + 1) & 0xFFFF
        self.last_decisions = decisions
        self.last_trace = encoder.trace
        return segment, len(decisions)


# RASTERIZER BEATS

def row_to_words(row):
    _check_row(row, 0)
    words = []
    for word in range(ROW_WORDS):
        value = 0
        for i in range(WORD_PIXELS):
            value |= row[word * WORD_PIXELS + i] << (4 * i)
        words.append(value)
    return words


def words_to_row(words):
    if len(words) != ROW_WORDS:
        raise ValueError('a row takes %d words' % ROW_WORDS)
    return [(word >> (4 * i)) & 0xF for word in words for i in range(WORD_PIXELS)]


def rows_to_beats(lane_rows):
    # lane_rows[k][y] is row y of lane k's stripe.
    if len(lane_rows) != LANES:
        raise ValueError('expected rows of %d lanes' % LANES)
    row_count = len(lane_rows[0])
    beats = []
    for y in range(row_count):
        lane_words = [row_to_words(lane_rows[k][y]) for k in range(LANES)]
        for word in range(ROW_WORDS):
            beat = 0
            for k in range(LANES):
                beat |= lane_words[k][word] << (32 * k)
            beats.append(beat)
    return beats


def beats_to_rows(beats):
    if len(beats) % ROW_WORDS:
        raise ValueError('%d beats is not a whole number of rows' % len(beats))
    lane_rows = [[] for _ in range(LANES)]
    for start in range(0, len(beats), ROW_WORDS):
        for k in range(LANES):
            words = [(beat >> (32 * k)) & 0xFFFFFFFF for beat in beats[start:start + ROW_WORDS]]
            lane_rows[k].append(words_to_row(words))
    return lane_rows


def stripe_row_count(stripe_rows):
    if not 0 <= stripe_rows <= 0xFFF:
        raise ValueError('STRIPE_ROWS is a 12-bit field')
    return stripe_rows if stripe_rows else 4096


# TOP

class BlicModel:

    def __init__(self, contexts=256, trace=False, revision='base'):
        self.lanes = [LaneModel(contexts, trace, revision) for _ in range(LANES)]

    def core_reset(self):
        for lane in self.lanes:
            lane.core_reset()

    def code_stripe(self, lane_rows, config):
        config = StripeConfig(*config)
        results = []
        for k, lane in enumerate(self.lanes):
            enable = bool((config.lane_enable >> k) & 1)
            number = lane.stripe_number
            segment, count = lane.code_stripe(lane_rows[k], config.ctx_keep, enable)
            if enable:
                results.append(LaneStripe(number, segment, count, lane.last_load))
            else:
                results.append(None)
        return results

    def run(self, beats, stripe_configs):
        # Returns, per lane, one LaneStripe for each stripe that the lane coded.
        per_lane = [[] for _ in range(LANES)]
        position = 0
        for config in stripe_configs:
            config = StripeConfig(*config)
            count = stripe_row_count(config.stripe_rows) * ROW_WORDS
            if position + count > len(beats):
                raise ValueError('beats end inside a stripe')
            lane_rows = beats_to_rows(beats[position:position + count])
            position += count
            for k, result in enumerate(self.code_stripe(lane_rows, config)):
                if result is not None:
                    per_lane[k].append(result)
        if position != len(beats):
            raise ValueError('%d beats left after the last stripe' % (len(beats) - position))
        return per_lane


def lane_totals(lane_stripes):
    # Decision and byte counts as the lane counters report them.
    return (sum(item.decisions for item in lane_stripes),
            sum(len(item.segment) for item in lane_stripes))


# LANE CODE WORDS

def pack_code_words(segment):
    # (code_data, code_bytes, code_end) of each word the lane sends.
    if not segment:
        raise ValueError('a segment has at least one byte')
    words = []
    for start in range(0, len(segment), 8):
        chunk = segment[start:start + 8]
        end = start + 8 >= len(segment)
        words.append((int.from_bytes(chunk, 'little'), len(chunk), end))
    return words


# CRC AND FRAMES

def crc32_bytes(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def words_to_bytes(words):
    return b''.join((word & (2**64 - 1)).to_bytes(8, 'little') for word in words)


def crc32_words(words):
    return crc32_bytes(words_to_bytes(words))


def frame_header(lane, stripe_number, first, last, payload_bytes):
    return ((stripe_number & 0xFFFF) | (lane << 16) | (int(bool(first)) << 18)
            | (int(bool(last)) << 19) | (payload_bytes << 24))


def build_frame(lane, stripe_number, first, last, payload_bytes):
    payload = bytes(payload_bytes)
    if not 0 <= lane < LANES:
        raise ValueError('lane %r' % (lane,))
    if not 1 <= len(payload) <= 8 * FRAME_PAYLOAD_WORDS:
        raise ValueError('a frame carries 1 to 256 bytes, not %d' % len(payload))
    if not last and len(payload) % 8:
        raise ValueError('only the last frame of a segment can end in a partial word')
    header = frame_header(lane, stripe_number, first, last, len(payload))
    body = [int.from_bytes(payload[start:start + 8], 'little')
            for start in range(0, len(payload), 8)]
    trailer = zlib.crc32(words_to_bytes([header] + body))
    return [header] + body + [trailer]


def split_segment(segment, words_per_frame=FRAME_PAYLOAD_WORDS):
    # One legal split of a segment into frame payloads. The framer's own split
    # depends on timing, so a checker must accept any split that parse_link takes.
    if not 1 <= words_per_frame <= FRAME_PAYLOAD_WORDS:
        raise ValueError('1 to 32 payload words a frame')
    step = 8 * words_per_frame
    return [segment[start:start + step] for start in range(0, len(segment), step)]


def build_segment_frames(lane, stripe_number, segment, words_per_frame=FRAME_PAYLOAD_WORDS):
    pieces = split_segment(segment, words_per_frame)
    frames = []
    for n, piece in enumerate(pieces):
        frames.append(build_frame(lane, stripe_number, n == 0, n == len(pieces) - 1, piece))
    return frames


def parse_frames(words, frame_end_flags):
    # Checks every field of every frame and returns them in link order.
    words = list(words)
    flags = [bool(flag) for flag in frame_end_flags]
    if len(words) != len(flags):
        raise LinkError('%d words but %d frame-end flags' % (len(words), len(flags)))
    frames = []
    position = 0
    while position < len(words):
        header = words[position]
        where = 'frame at word %d' % position
        if header >> 64:
            raise LinkError('%s: word wider than 64 bits' % where)
        if flags[position]:
            raise LinkError('%s: frame end on the header' % where)
        if (header >> 20) & 0xF or header >> 33:
            raise LinkError('%s: reserved header bits set (%#018x)' % (where, header))
        stripe_number = header & 0xFFFF
        lane = (header >> 16) & 0x3
        first = bool((header >> 18) & 1)
        last = bool((header >> 19) & 1)
        count = (header >> 24) & 0x1FF
        if not 1 <= count <= 256:
            raise LinkError('%s: payload byte count %d' % (where, count))
        if not last and count % 8:
            raise LinkError('%s: partial word in a frame that is not the last' % where)
        body_words = (count + 7) // 8
        trailer_position = position + 1 + body_words
        if trailer_position >= len(words):
            raise LinkError('%s: stream ends inside the frame' % where)
        for n in range(position, trailer_position):
            if flags[n]:
                raise LinkError('%s: frame end on word %d before the trailer' % (where, n))
        if not flags[trailer_position]:
            raise LinkError('%s: no frame end on the trailer' % where)
        body = words[position + 1:trailer_position]
        for word in body:
            if word >> 64:
                raise LinkError('%s: word wider than 64 bits' % where)
        trailer = words[trailer_position]
        if trailer >> 32:
            raise LinkError('%s: trailer bits [63:32] set' % where)
        crc = crc32_words([header] + body)
        if trailer != crc:
            raise LinkError('%s: CRC %#010x, expected %#010x' % (where, trailer, crc))
        payload = words_to_bytes(body)
        if any(payload[count:]):
            raise LinkError('%s: padding bytes of the last word are not zero' % where)
        frames.append(Frame(lane, stripe_number, first, last, payload[:count]))
        position = trailer_position + 1
    return frames


def parse_link(words, frame_end_flags, first_numbers=(0, 0, 0, 0), allow_open=False):
    # Returns each lane's segments as (stripe_number, bytes), in order.
    segments = [[] for _ in range(LANES)]
    expected = list(first_numbers)
    open_segment = [None] * LANES
    for n, frame in enumerate(parse_frames(words, frame_end_flags)):
        lane = frame.lane
        where = 'frame %d (lane %d)' % (n, lane)
        if frame.first != (open_segment[lane] is None):
            raise LinkError('%s: first flag %d out of order' % (where, frame.first))
        if frame.first:
            if frame.stripe_number != expected[lane]:
                raise LinkError('%s: stripe number %d, expected %d'
                                % (where, frame.stripe_number, expected[lane]))
            open_segment[lane] = [frame.stripe_number, bytearray()]
        elif frame.stripe_number != open_segment[lane][0]:
            raise LinkError('%s: stripe number changes inside a segment' % where)
        open_segment[lane][1] += frame.payload
        if frame.last:
            segments[lane].append((frame.stripe_number, bytes(open_segment[lane][1])))
            open_segment[lane] = None
            expected[lane] = (expected[lane] + 1) & 0xFFFF
    if not allow_open:
        for lane in range(LANES):
            if open_segment[lane] is not None:
                raise LinkError('lane %d: segment %d has no last frame'
                                % (lane, open_segment[lane][0]))
    return segments


# STATE AND PATH COVERAGE

def unreachable_pairs():
    # (state, path) pairs that no decision sequence can exercise, with the reason.
    reasons = {}
    for state, (qe, _, _, _) in enumerate(QE_TABLE):
        if state == 46:
            for path in PATHS:
                reasons[(state, path)] = 'state 46 is not the next state of any other state'
        elif 2 * qe <= 0x8000:
            for path in ('mps_exchange', 'lps_exchange'):
                reasons[(state, path)] = ('Qe is at most 0x4000, so A - Qe >= Qe for every '
                                          'A >= 0x8000 and no exchange can happen')
    return reasons


def reachable_pairs(paths=PATHS):
    excluded = unreachable_pairs()
    return {(state, path) for state in range(len(QE_TABLE)) for path in paths
            if (state, path) not in excluded}


def state_path_coverage(trace):
    return {(entry.index, entry.path) for entry in trace}


def byteout_events(trace):
    # Byte-out cases of the C and CT loop that a testbench must exercise.
    events = {'two_byteouts': 0, 'two_byteouts_stuffed': 0,
              'stuff_then_byteout': 0, 'stuff_then_stuff': 0}
    previous = None
    for entry in trace:
        if entry.byteouts == 2:
            events['two_byteouts'] += 1
            if entry.stuffed:
                events['two_byteouts_stuffed'] += 1
        if previous is not None and previous.stuffed and entry.byteouts:
            events['stuff_then_byteout'] += 1
            if entry.stuffed:
                events['stuff_then_stuff'] += 1
        previous = entry
    return events


def _path_window(state, path):
    # Range [low, high) of A before the decision that takes this path.
    qe = QE_TABLE[state][0]
    return {'mps': (0x8000 + qe, 0x10000),
            'mps_renorm': (max(2 * qe, 0x8000), 0x8000 + qe),
            'mps_exchange': (0x8000, 2 * qe),
            'lps': (max(2 * qe, 0x8000), 0x10000),
            'lps_exchange': (0x8000, 2 * qe)}[path]


class _DecisionPlanner:
    # Builds decision sequences on purpose. Contexts parked at fixed states
    # take MPS decisions without renormalization, which subtract their Qe
    # from A and leave their state alone, so A can be set to any value.

    LADDER = (1, 2, 3, 4, 5, 38, 39, 40, 41, 42, 43, 44, 45)

    def __init__(self):
        self.encoder = MQEncoder()
        self.decisions = []
        self.parked = {}
        self.free = list(range(255, -1, -1))
        for state in self.LADDER:
            ctx = self.free.pop()
            self.drive(ctx, state)
            self.parked[state] = ctx

    def emit(self, ctx, bit):
        self.decisions.append((ctx, bit))
        return self.encoder.encode(ctx, bit)

    def mps_of(self, ctx):
        return self.encoder.mps[ctx]

    def state_of(self, ctx):
        return self.encoder.index[ctx]

    def tune(self, low, high, own=None):
        encoder = self.encoder

        # raise A through an MPS in state 45 at A = 0x8000, which leaves A = 0xFFFE
        if encoder.a < low:
            top = self.parked.get(45)
            if top is None:
                raise RuntimeError('A cannot be raised before a context is parked in state 45')
            self.tune(0x8000, 0x8001)
            self.emit(top, self.mps_of(top))

        # subtract the largest Qe that keeps A at or above low
        steps = [(QE_TABLE[state][0], ctx) for state, ctx in self.parked.items()
                 if self.state_of(ctx) == state]
        if own is not None:
            steps.append((QE_TABLE[self.state_of(own)][0], own))
        steps.sort(reverse=True)
        while encoder.a >= high:
            for qe, ctx in steps:
                if encoder.a - qe >= low:
                    self.emit(ctx, self.mps_of(ctx))
                    break
            else:
                raise RuntimeError('no Qe fits between %#x and %#x' % (low, high))

    def route(self, start, goal):
        previous = {start: None}
        queue = [start]
        for state in queue:
            for lps, following in ((0, QE_TABLE[state][1]), (1, QE_TABLE[state][2])):
                if following not in previous:
                    previous[following] = (state, lps)
                    queue.append(following)
        if goal not in previous:
            return None
        steps = []
        while previous[goal] is not None:
            goal, lps = previous[goal]
            steps.append(lps)
        return steps[::-1]

    def drive(self, ctx, goal):
        for lps in self.route(self.state_of(ctx), goal):
            if lps:
                self.emit(ctx, 1 - self.mps_of(ctx))
            else:
                state = self.state_of(ctx)
                self.tune(0x8000, 0x8000 + QE_TABLE[state][0], own=ctx)
                self.emit(ctx, self.mps_of(ctx))

    def probe(self, probes, goal):
        # the probe context with the shortest route to the goal state
        def distance(ctx):
            route = self.route(self.state_of(ctx), goal)
            return len(route) if route is not None else len(QE_TABLE)

        best = min(probes + self.free[-1:], key=distance)
        if best not in probes:
            self.free.remove(best)
            probes.append(best)
        return best

    def cover(self, pairs):
        probes = []
        for state, path in sorted(pairs):
            if (state, path) in state_path_coverage(self.encoder.trace):
                continue
            ctx = self.probe(probes, state)
            self.drive(ctx, state)
            self.tune(*_path_window(state, path))
            bit = self.mps_of(ctx) if path.startswith('mps') else 1 - self.mps_of(ctx)
            if self.emit(ctx, bit) != path:
                raise AssertionError('planned %s in state %d' % (path, state))

    def byteout_bursts(self, seed, bursts=400, width=8):
        # LPS decisions in state 45 shift by 15 and make one or two byte-outs
        # each, so a burst of them puts byte-outs on consecutive decisions.
        rng = random.Random(seed)
        group = []
        for _ in range(width):
            ctx = self.free.pop()
            self.drive(ctx, 45)
            group.append(ctx)
        for _ in range(bursts):
            low = rng.randrange(0x8000, 0xFF00)
            self.tune(low, low + rng.randrange(1, 0x100))
            for ctx in group:
                self.emit(ctx, 1 - self.mps_of(ctx))
            for ctx in group:
                self.drive(ctx, 45)
            if all(byteout_events(self.encoder.trace).values()):
                return
        raise RuntimeError('byte-out cases not reached in %d bursts' % bursts)


def directed_decisions(seed=5):
    # (ctx, bit) from cleared states: every reachable (state, path) pair, then
    # every byte-out case of byteout_events.
    planner = _DecisionPlanner()
    planner.cover(reachable_pairs())
    planner.byteout_bursts(seed)
    return planner.decisions


def random_stripe(seed, row_count, density, levels=16):
    # Pixels hold their value and change with the given probability.
    rng = random.Random(seed)
    rows = []
    for _ in range(row_count):
        value = 0
        row = []
        for _ in range(STRIPE_WIDTH):
            if rng.random() < density:
                value = rng.randrange(levels)
            row.append(value)
        rows.append(row)
    return rows


def _stripe_trace(rows, contexts=256):
    _, encoder = encode_decisions(binarize_stripe(rows, contexts))
    return encoder.trace


def _stripe_items(trace):
    items = state_path_coverage(trace)
    items |= {name for name, count in byteout_events(trace).items() if count}
    return items


def _last_row_decisions(rows, row):
    window = rows[-2:] + [row]
    return [decision for decision in binarize_stripe(window) if decision.y == len(window) - 1]


def high_state_stripe(states=(44, 42, 40, 45, 43, 41, 39), row_limit=128, first_rows=()):
    # A blank stripe drives the run context of a blank area (context 0) up to
    # the states of smallest Qe, one renormalization per 0x8000 / Qe decisions
    # or so. A word that holds a pixel of value 1 then gives an LPS in that
    # context, and its own decisions leave every template bit at zero.
    wanted = list(states)
    rows = [list(row) for row in first_rows]
    encoder = MQEncoder(trace=False)
    for decision in binarize_stripe(rows):
        encoder.encode(decision.ctx, decision.bit)

    while wanted:
        if len(rows) == row_limit:
            raise RuntimeError('states %s not reached in %d rows' % (wanted, row_limit))
        row = [0] * STRIPE_WIDTH

        # mark the first run word met in the next wanted state, then retry the row
        while wanted:
            trial = encoder.copy()
            hit = None
            for decision in _last_row_decisions(rows, row):
                if (decision.kind == KIND_RUN and decision.ctx == 0 and decision.bit == 1
                        and trial.index[0] == wanted[0]):
                    hit = decision.x
                    break
                trial.encode(decision.ctx, decision.bit)
            if hit is None:
                break
            row[hit] = 1
            wanted.pop(0)

        for decision in _last_row_decisions(rows, row):
            encoder.encode(decision.ctx, decision.bit)
        rows.append(row)
    return rows


def search_pixel_stimulus(seeds=range(10), densities=(0.002, 0.01, 0.05, 0.2, 0.6, 1.0),
                          levels=(2, 4, 16), row_count=2):
    # Greedy cover of the reachable pairs and byte-out cases: the high-state
    # stripe first, then random stripes, each coded with keep clear.
    goal = reachable_pairs() | set(byteout_events([]))
    covered = _stripe_items(_stripe_trace(_high_state_stimulus())) & goal
    candidates = []
    for seed in seeds:
        for density in densities:
            for level in levels:
                key = (seed, row_count, density, level)
                items = _stripe_items(_stripe_trace(random_stripe(*key))) & goal
                candidates.append((key, items))
    chosen = []
    while True:
        key, items = max(candidates, key=lambda candidate: len(candidate[1] - covered))
        if not items - covered:
            break
        chosen.append(key)
        covered |= items
    return chosen, covered, goal - covered


# Random stripes (seed, rows, density, levels). The first row of the high-state
# stripe was picked from 80 seeds as the one that gives most byte-out cases.
HIGH_STATE_FIRST_ROW = (35, 1, 0.01, 16)
COVERAGE_STRIPES = ((6, 2, 1.0, 16), (1, 2, 0.6, 4), (1, 2, 1.0, 4), (1, 2, 0.002, 4))


def _high_state_stimulus():
    return high_state_stripe(first_rows=random_stripe(*HIGH_STATE_FIRST_ROW))


def coverage_stimulus():
    # Lane stripes, each coded with keep clear, in any order.
    return [_high_state_stimulus()] + [random_stripe(*key) for key in COVERAGE_STRIPES]


# COMMAND LINE

def _coverage_report(out):
    reachable = reachable_pairs()
    excluded = unreachable_pairs()
    out.write('reachable (state, path) pairs of states 0 to 46: %d of %d\n'
              % (len(reachable), len(QE_TABLE) * len(PATHS)))
    reasons = {}
    for pair, reason in sorted(excluded.items()):
        reasons.setdefault(reason, []).append(pair)
    for reason, pairs in reasons.items():
        states = sorted({state for state, _ in pairs})
        paths = sorted({path for _, path in pairs})
        out.write('  unreachable %s in states %s: %s\n'
                  % ('/'.join(paths), ','.join(map(str, states)), reason))

    decisions = directed_decisions()
    segment, encoder = encode_decisions(decisions)
    covered = state_path_coverage(encoder.trace) & reachable
    out.write('directed decisions: %d decisions, %d segment bytes, %d of %d pairs, %s\n'
              % (len(decisions), len(segment), len(covered), len(reachable),
                 byteout_events(encoder.trace)))

    stripes = coverage_stimulus()
    covered = set()
    events = dict.fromkeys(byteout_events([]), 0)
    for rows in stripes:
        trace = _stripe_trace(rows)
        covered |= state_path_coverage(trace)
        for name, count in byteout_events(trace).items():
            events[name] += count
    out.write('pixel stimulus: %d stripes of %s rows, %d decisions, %d of %d pairs, %s\n'
              % (len(stripes), '+'.join(str(len(rows)) for rows in stripes),
                 sum(len(binarize_stripe(rows)) for rows in stripes),
                 len(covered & reachable), len(reachable), events))
    for pair in sorted(reachable - covered):
        out.write('  not reached by the pixel stimulus: state %d %s\n' % pair)


def main(argv=None):
    parser = argparse.ArgumentParser(prog='python3 -m model.blic_model')
    parser.add_argument('--coverage', action='store_true',
                        help='report state and path coverage of the stimuli')
    parser.add_argument('--directed', metavar='FILE',
                        help='write the directed decisions, one "ctx bit" in hex a line')
    args = parser.parse_args(argv)
    if not (args.coverage or args.directed):
        parser.error('nothing to do')
    if args.directed:
        with open(args.directed, 'w') as out:
            for ctx, bit in directed_decisions():
                out.write('%02x %x\n' % (ctx, bit))
    if args.coverage:
        _coverage_report(sys.stdout)
    return 0


if __name__ == '__main__':
    sys.exit(main())
