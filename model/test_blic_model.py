import random
import zlib

import pytest

from model.blic_model import (
    PATHS, QE_TABLE, STRIPE_WIDTH, ROW_WORDS, BlicModel, LaneModel, LinkError, MQEncoder,
    StripeConfig, beats_to_rows, binarize_stripe, build_frame, build_segment_frames,
    byteout_events, cleared_states, coverage_stimulus, crc32_bytes, crc32_words,
    decode_segment, decompress_stripe, directed_decisions, encode_decisions, main,
    pack_code_words, pack_context_words, parse_link, predict, reachable_pairs,
    rows_to_beats, row_to_words, state_path_coverage, unpack_context_words,
    unreachable_pairs, words_to_row)


def random_rows(seed, count, density=1.0, levels=16):
    rng = random.Random(seed)
    return [[rng.randrange(levels) if rng.random() < density else 0
             for _ in range(STRIPE_WIDTH)] for _ in range(count)]


def edge_rows(count):
    # diagonal mask edges at full and mid gray
    rows = []
    for y in range(count):
        row = [0] * STRIPE_WIDTH
        for x in range(STRIPE_WIDTH):
            if (x + 3 * y) % 97 < 40:
                row[x] = 15
            elif (x + 3 * y) % 97 < 44:
                row[x] = 7
        rows.append(row)
    return rows


def round_trip(rows, contexts=256, states=None, revision='base'):
    decisions = binarize_stripe(rows, contexts, revision)
    segment, encoder = encode_decisions(decisions, states)
    decoded, final_states = decompress_stripe(segment, len(rows), contexts, states, revision)
    assert decoded == rows
    assert final_states == encoder.get_states()
    return segment, decisions, encoder


# CRC

def test_crc_check_value():
    assert crc32_bytes(b'123456789') == 0xCBF43926


def test_crc_words_agree_with_zlib():
    rng = random.Random(7)
    for count in (1, 2, 9, 34):
        words = [rng.getrandbits(64) for _ in range(count)]
        data = b''.join(word.to_bytes(8, 'little') for word in words)
        assert crc32_words(words) == zlib.crc32(data)


# MQ CODER

def test_qe_table_shape():
    assert len(QE_TABLE) == 47
    for qe, nmps, nlps, switch in QE_TABLE:
        assert 0 < qe < 0x8000
        assert 0 <= nmps <= 46 and 0 <= nlps <= 46 and switch in (0, 1)
    assert [index for index, entry in enumerate(QE_TABLE) if entry[3]] == [0, 6, 14]


def test_t88_arithmetic_coder_test_sequence():
    # ITU-T T.88 (JBIG2), Annex H.2: one context, 256 bits. The standard's
    # output ends with the 0xFF 0xAC marker, which a segment leaves out.
    data = bytes.fromhex('00020051000000C00352872AAAAAAAAA82C02000FCD79EF6BF7FED904F46A3BF')
    expected = bytes.fromhex('84C73BFCE1A1430402200000410DBB86F4317FFF88FF37471ADB6ADF')
    bits = [(byte >> (7 - i)) & 1 for byte in data for i in range(8)]
    segment, _ = encode_decisions([(0, bit) for bit in bits])
    assert segment == expected
    assert decode_segment(segment, [0] * len(bits)) == bits


@pytest.mark.parametrize('seed', range(12))
def test_mq_round_trip_random_decisions(seed):
    rng = random.Random(seed)
    count = rng.randint(1, 4000)
    skew = rng.choice((0.02, 0.2, 0.5, 0.9, 0.995))
    context_count = rng.choice((1, 3, 256))
    contexts = [rng.randrange(context_count) for _ in range(count)]
    bits = [int(rng.random() < skew) for _ in range(count)]
    segment, encoder = encode_decisions(list(zip(contexts, bits)))
    assert len(segment) >= 1
    assert decode_segment(segment, contexts) == bits
    assert len(encoder.trace) == count


def test_mq_round_trip_from_given_states():
    rng = random.Random(3)
    states = [(rng.randrange(46), rng.randrange(2)) for _ in range(256)]
    contexts = [rng.randrange(256) for _ in range(3000)]
    bits = [rng.randrange(2) for _ in contexts]
    segment, encoder = encode_decisions(list(zip(contexts, bits)), states)
    assert decode_segment(segment, contexts, states) == bits
    assert MQEncoder(states).get_states() == states


def test_lps_exchange_from_cleared_context():
    # A = 0x8000, LPS in state 0: A - Qe = 0x29FF < Qe, exchange keeps it and
    # the renormalization shifts twice.
    encoder = MQEncoder()
    encoder.encode(0, 1)
    entry = encoder.trace[0]
    assert (entry.index, entry.mps, entry.path, entry.shift) == (0, 0, 'lps_exchange', 2)
    assert encoder.a == 0xA7FC
    assert encoder.get_states()[0] == (1, 1)


def test_trace_counts_emitted_bytes():
    rng = random.Random(11)
    decisions = [(rng.randrange(8), int(rng.random() < 0.7)) for _ in range(5000)]
    encoder = MQEncoder()
    for ctx, bit in decisions:
        encoder.encode(ctx, bit)
    trace = encoder.trace
    segment = encoder.flush()
    emitted = b''.join(bytes(entry.emitted) for entry in trace)
    assert segment.startswith(emitted)
    assert sum(entry.byteouts for entry in trace) == len(emitted) + 1


# BINARIZATION

def test_predictor():
    assert predict(3, 9, 12) == 3
    assert predict(3, 9, 1) == 9
    assert predict(3, 9, 5) == 7
    for a in range(16):
        for b in range(16):
            for c in range(16):
                assert 0 <= predict(a, b, c) <= 15


def test_blank_stripe_costs_one_decision_a_word():
    rows = [[0] * STRIPE_WIDTH for _ in range(3)]
    segment, decisions, _ = round_trip(rows)
    assert len(decisions) == 3 * ROW_WORDS
    assert {(d.ctx, d.bit, d.kind) for d in decisions} == {(0, 1, 0)}


def test_decision_counts_of_a_busy_word():
    row = [0] * STRIPE_WIDTH
    row[0:8] = [15, 1, 14, 2, 13, 3, 12, 0]
    decisions = binarize_stripe([row])
    first_word = [d for d in decisions if d.x < 8]
    assert first_word[0].kind == 0 and first_word[0].bit == 0
    assert 9 <= len(first_word) <= 41
    assert len(decisions) == len(first_word) + ROW_WORDS - 1


@pytest.mark.parametrize('name, rows', [
    ('random', random_rows(1, 2)),
    ('sparse', random_rows(2, 3, density=0.01)),
    ('dense_gray', random_rows(3, 2, levels=4)),
    ('full', [[15] * STRIPE_WIDTH for _ in range(2)]),
    ('edges', edge_rows(4)),
])
def test_stripe_round_trip(name, rows):
    for revision in ('base', 'eco'):
        round_trip(rows, revision=revision)
        round_trip(rows, contexts=128, revision=revision)


def test_worst_row_decision_count():
    # Every pixel misses with b0 coded: 41 decisions a word.
    row = [(15 if (x // 2) % 2 else 0) ^ (x % 2) for x in range(STRIPE_WIDTH)]
    rows = [row, [value ^ 0xA for value in row]]
    _, decisions, _ = round_trip(rows)
    assert len(decisions) <= 2 * ROW_WORDS * 41


@pytest.mark.parametrize('revision, last_run_ctx, last_ctx', [
    ('base', 0b110000, 0b111100),
    ('eco', 0b100000, 0b101100),
])
def test_template_reads_zero_outside_the_stripe(revision, last_run_ctx, last_ctx):
    # In the ECO revision t4 of the first row and of the last two pixels of a
    # row lies outside the stripe.
    rows = [[15] * STRIPE_WIDTH, [15] * (STRIPE_WIDTH - 1) + [0]]
    decisions = binarize_stripe(rows, revision=revision)
    assert decisions[0].ctx == 0
    last_run = [d for d in decisions if d.y == 0 and d.x == STRIPE_WIDTH - 8][0]
    assert last_run.ctx == last_run_ctx
    last = [d for d in decisions if d.y == 1 and d.x == STRIPE_WIDTH - 1 and d.kind == 1][0]
    assert last.ctx == (1 << 6) | last_ctx


TEMPLATE_PIXELS = {
    'base': ((-1, 0), (-2, 0), (-1, -1), (0, -1), (1, -1), (0, -2)),
    'eco': ((-1, 0), (2, -1), (-1, -1), (0, -1), (1, -1), (0, -2)),
}


@pytest.mark.parametrize('revision', ['base', 'eco'])
def test_template_bits_follow_the_pixel_table(revision):
    rows = random_rows(8, 3, density=0.05)

    def msb(x, y):
        inside = 0 <= x < STRIPE_WIDTH and y >= 0
        return rows[y][x] >> 3 if inside else 0

    for decision in binarize_stripe(rows, revision=revision):
        template = 0
        for dx, dy in TEMPLATE_PIXELS[revision]:
            template = (template << 1) | msb(decision.x + dx, decision.y + dy)
        assert decision.ctx == (decision.kind << 6) | template, decision


def test_revisions_differ_only_in_t4():
    rows = edge_rows(4)
    base = binarize_stripe(rows)
    eco = binarize_stripe(rows, revision='eco')
    assert [(d.bit, d.kind, d.x, d.y) for d in base] == [(d.bit, d.kind, d.x, d.y) for d in eco]
    assert {(b.ctx ^ e.ctx) for b, e in zip(base, eco)} == {0, 0b10000}


def test_unknown_revision_is_refused():
    with pytest.raises(ValueError):
        binarize_stripe([[0] * STRIPE_WIDTH], revision='t4')
    with pytest.raises(ValueError):
        LaneModel(revision='t4')


def test_context_128_drops_t0():
    rows = random_rows(5, 3)
    assert all(d.ctx & 1 == 0 for d in binarize_stripe(rows, 128))
    assert any(d.ctx & 1 for d in binarize_stripe(rows, 256))


# CONTEXT STATES PER STRIPE

def fresh_segment(rows, states=None, revision='base'):
    return encode_decisions(binarize_stripe(rows, revision=revision), states, trace=False)


def test_keep_clear_starts_cleared_and_stores_nothing():
    lane = LaneModel()
    first = random_rows(10, 1)
    second = random_rows(11, 1)
    segment, count = lane.code_stripe(first, keep=True)
    stored = list(lane.stored)
    assert segment == fresh_segment(first)[0]
    segment, count = lane.code_stripe(second, keep=False)
    assert segment == fresh_segment(second)[0]
    assert lane.stored == stored and lane.stored_valid


def test_keep_after_reset_starts_cleared():
    lane = LaneModel()
    lane.code_stripe(random_rows(12, 1), keep=True)
    lane.core_reset()
    rows = random_rows(13, 1)
    segment, _ = lane.code_stripe(rows, keep=True)
    assert not lane.last_load
    assert segment == fresh_segment(rows)[0]
    assert lane.stripe_number == 1


def test_keep_sequence_restores_stored_states():
    lane = LaneModel()
    rows = [random_rows(20 + n, 1, density=0.3) for n in range(4)]

    segment0, _ = lane.code_stripe(rows[0], keep=True)
    expected0, encoder0 = fresh_segment(rows[0])
    assert segment0 == expected0
    states0 = encoder0.get_states()

    segment1, _ = lane.code_stripe(rows[1], keep=True)
    assert not lane.last_load
    expected1, encoder1 = fresh_segment(rows[1], states0)
    assert segment1 == expected1
    states1 = encoder1.get_states()

    segment2, _ = lane.code_stripe(rows[2], keep=False)
    assert segment2 == fresh_segment(rows[2])[0]

    segment3, _ = lane.code_stripe(rows[3], keep=True)
    assert lane.last_load
    assert segment3 == fresh_segment(rows[3], states1)[0]
    decoded, _ = decompress_stripe(segment3, 1, states=states1)
    assert decoded == rows[3]


def test_disabled_stripe_changes_nothing():
    lane = LaneModel()
    lane.code_stripe(random_rows(30, 1), keep=True)
    table = list(lane.table)
    assert lane.code_stripe(random_rows(31, 1), keep=False, enable=False) == (None, 0)
    assert lane.table == table and lane.stripe_number == 1


def test_context_words_round_trip():
    rng = random.Random(4)
    states = [(rng.randrange(47), rng.randrange(2)) for _ in range(256)]
    words = pack_context_words(states)
    assert len(words) == 64 and all(word < 2**28 for word in words)
    assert unpack_context_words(words) == states
    assert pack_context_words(cleared_states()) == [0] * 64
    assert (words[0] >> 6) & 1 == states[0][1]


# TOP

def test_beats_round_trip():
    lane_rows = [random_rows(40 + k, 2) for k in range(4)]
    beats = rows_to_beats(lane_rows)
    assert len(beats) == 2 * ROW_WORDS
    assert beats[0] & 0xF == lane_rows[0][0][0]
    assert (beats[1] >> 36) & 0xF == lane_rows[1][0][9]
    assert beats_to_rows(beats) == lane_rows
    assert words_to_row(row_to_words(lane_rows[2][1])) == lane_rows[2][1]


def test_blic_model_passes_the_revision_to_its_lanes():
    lane_rows = [edge_rows(2) for _ in range(4)]
    results = BlicModel(revision='eco').code_stripe(lane_rows, StripeConfig(2, False))
    expected = fresh_segment(lane_rows[0], revision='eco')[0]
    assert expected != fresh_segment(lane_rows[0])[0]
    assert [result.segment for result in results] == [expected] * 4


def test_blic_run_with_lane_enable_and_keep():
    lane_rows = [[random_rows(50 + k + 4 * s, 1, density=0.1)[0] for s in range(3)]
                 for k in range(4)]
    beats = rows_to_beats(lane_rows)
    configs = [StripeConfig(1, True, 0xF), StripeConfig(1, False, 0b0101),
               StripeConfig(1, True, 0xF)]
    per_lane = BlicModel().run(beats, configs)
    assert [len(items) for items in per_lane] == [3, 2, 3, 2]
    assert [item.stripe_number for item in per_lane[1]] == [0, 1]
    for k in range(4):
        lane = LaneModel()
        expected = [lane.code_stripe([lane_rows[k][s]], configs[s].ctx_keep,
                                     bool(configs[s].lane_enable >> k & 1))[0]
                    for s in range(3)]
        assert [item.segment for item in per_lane[k]] == [e for e in expected if e is not None]
    assert per_lane[0][2].load and not per_lane[1][1].load


def test_run_rejects_a_partial_stripe():
    beats = rows_to_beats([random_rows(60, 1)] * 4)
    with pytest.raises(ValueError):
        BlicModel().run(beats[:-1], [StripeConfig(1)])


# FRAMES

def test_code_words():
    words = pack_code_words(bytes(range(1, 17)))
    assert [(count, end) for _, count, end in words] == [(8, False), (8, True)]
    assert words[0][0] == 0x0807060504030201
    assert pack_code_words(b'\xAA')[-1] == (0xAA, 1, True)


def link_stream(frames):
    words = []
    flags = []
    for frame in frames:
        words += frame
        flags += [False] * (len(frame) - 1) + [True]
    return words, flags


def test_frame_round_trip():
    rng = random.Random(9)
    segments = [bytes(rng.getrandbits(8) for _ in range(length)) for length in (1, 8, 300, 513)]
    frames = []
    for number, segment in enumerate(segments):
        frames += build_segment_frames(number % 4, number // 4, segment, 1 + number * 7)
    header = frames[0][0]
    assert header & 0xFFFF == 0 and (header >> 18) & 3 == 3 and (header >> 24) == 1
    words, flags = link_stream(frames)
    parsed = parse_link(words, flags)
    assert [[data for _, data in parsed[k]] for k in range(4)] == [[s] for s in segments]


def test_interleaved_frames_of_two_lanes():
    segment_a = bytes(range(256)) + bytes(range(100))
    segment_b = bytes(range(40))
    frames_a = build_segment_frames(2, 5, segment_a)
    frames_b = build_segment_frames(3, 0, segment_b)
    words, flags = link_stream([frames_a[0], frames_b[0], frames_a[1]])
    parsed = parse_link(words, flags, first_numbers=(0, 0, 5, 0))
    assert parsed[2] == [(5, segment_a)] and parsed[3] == [(0, segment_b)]


@pytest.mark.parametrize('fault', ['crc', 'payload', 'reserved', 'count', 'flag', 'number',
                                   'first', 'padding'])
def test_parse_rejects_faults(fault):
    frame = build_frame(1, 0, True, True, bytes(range(1, 13)))
    flags = [False] * (len(frame) - 1) + [True]
    if fault == 'crc':
        frame[-1] ^= 1 << 7
    elif fault == 'payload':
        frame[1] ^= 1 << 40
    elif fault == 'reserved':
        frame[0] |= 1 << 40
    elif fault == 'count':
        frame[0] += 8 << 24
    elif fault == 'flag':
        flags[1] = True
    elif fault == 'number':
        frame = build_frame(1, 1, True, True, bytes(range(1, 13)))
    elif fault == 'first':
        frame = build_frame(1, 0, False, True, bytes(range(1, 13)))
    elif fault == 'padding':
        frame = build_frame(1, 0, True, True, bytes(range(1, 13)))
        frame[2] |= 0xFF << 56
        frame[-1] = crc32_words(frame[:-1])
    with pytest.raises(LinkError):
        parse_link(frame, flags)


def test_parse_rejects_an_open_segment():
    frames = build_segment_frames(0, 0, bytes(300))
    words, flags = link_stream(frames[:1])
    with pytest.raises(LinkError):
        parse_link(words, flags)
    assert parse_link(words, flags, allow_open=True) == [[], [], [], []]


# STATE AND PATH COVERAGE

def test_unreachable_pairs():
    reachable = reachable_pairs()
    assert len(reachable) == 154
    excluded = unreachable_pairs()
    assert len(excluded) + len(reachable) == len(QE_TABLE) * len(PATHS)
    exchange_states = {state for state, path in reachable if path == 'lps_exchange'}
    assert exchange_states == {0, 6, 7, 8, 14, 15, 16, 17}
    assert (9, 'mps_exchange') in excluded and (46, 'mps') in excluded


def test_directed_decisions_cover_every_pair_and_byteout_case():
    decisions = directed_decisions()
    segment, encoder = encode_decisions(decisions)
    assert state_path_coverage(encoder.trace) >= reachable_pairs()
    events = byteout_events(encoder.trace)
    assert all(events.values()), events
    contexts = [ctx for ctx, _ in decisions]
    assert decode_segment(segment, contexts) == [bit for _, bit in decisions]


def test_byteout_events_on_a_short_trace():
    encoder = MQEncoder()
    for _ in range(40):
        encoder.encode(0, 0)
    assert not any(byteout_events(encoder.trace).values())


def test_pixel_stimulus_covers_every_pair():
    covered = set()
    events = dict.fromkeys(byteout_events([]), 0)
    for rows in coverage_stimulus():
        _, _, encoder = round_trip(rows)
        covered |= state_path_coverage(encoder.trace)
        for name, count in byteout_events(encoder.trace).items():
            events[name] += count
    assert covered >= reachable_pairs()
    assert events['two_byteouts'] and events['two_byteouts_stuffed']
    assert events['stuff_then_byteout']


def test_command_line_writes_directed_decisions(tmp_path):
    path = tmp_path / 'directed.txt'
    assert main(['--directed', str(path)]) == 0
    lines = path.read_text().split('\n')
    assert lines[0] and len(lines) == len(directed_decisions()) + 1
