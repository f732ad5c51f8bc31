import itertools
import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import make_cases
import mlse_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
PEAK_TAPS = (384, 128, -64)


def random_stream(blocks, channel, snr_db, seed):
    length = model.PAYLOAD * (blocks - 1) + model.BLOCK_SYMBOLS
    return make_cases.transmit([(length, channel, snr_db)], random.Random(seed))


def circular_spread(values):
    points = sorted(v % model.METRIC_MODULUS for v in values)
    gaps = [b - a for a, b in zip(points, points[1:])]
    gaps.append(points[0] + model.METRIC_MODULUS - points[-1])
    return model.METRIC_MODULUS - max(gaps)


# levels and metrics

def test_expected_levels_round_half_up():
    rng = random.Random(1)
    tap_sets = [(0, 0, 0), (8, 0, 0), (-8, 0, 0), (24, -8, 8), (2047, 2047, 2047), (-2048, -2048, -2048)]
    tap_sets += [tuple(rng.randint(-2048, 2047) for _ in range(3)) for _ in range(200)]
    for taps in tap_sets:
        levels = model.expected_levels(taps)
        for a, a1, a2 in itertools.product(range(4), repeat=3):
            exact = (taps[0] * model.LEVEL[a] + taps[1] * model.LEVEL[a1] + taps[2] * model.LEVEL[a2]) / 16
            level = levels[model.branch_index(a, a1, a2)]
            assert level == math.floor(exact + 0.5)
            assert -2048 <= level <= 2047


def test_expected_levels_halves():
    assert model.expected_levels((8, 0, 0))[model.branch_index(2, 0, 0)] == 1
    assert model.expected_levels((8, 0, 0))[model.branch_index(1, 0, 0)] == 0
    assert model.expected_levels((8, 0, 0))[model.branch_index(0, 0, 0)] == -1


def test_branch_metric_saturation():
    assert model.branch_metric(0, 0) == 0
    assert model.branch_metric(3, 0) == 2
    assert model.branch_metric(63, 0) == 992
    assert model.branch_metric(-63, 0) == 992
    assert model.branch_metric(64, 0) == 1023
    assert model.branch_metric(-128, 1152) == 1023
    for d in range(-63, 64):
        assert model.branch_metric(d, 0) == math.floor(d * d / 4)


# add-compare-select

def test_modulo_compare():
    assert model.no_worse(5, 5)
    assert model.no_worse(8190, 5)
    assert not model.no_worse(5, 8190)
    assert model.no_worse(100, 4196)
    assert not model.no_worse(100, 4197)


def test_select_matches_exact_minimum():
    rng = random.Random(2)
    for _ in range(20000):
        base = rng.randrange(model.METRIC_MODULUS)
        offsets = [rng.choice([0, 1, rng.randrange(3070)]) for _ in range(4)]
        values = [(base + x) % model.METRIC_MODULUS for x in offsets]
        assert model.select(values) == offsets.index(min(offsets))


def test_all_zero_block_takes_choice_zero():
    for states in (16, 8):
        result = model.detect_block([0] * 256, (0, 0, 0), states)
        assert result.rows == [0] * 256
        assert result.best_state == 0
        assert result.decisions == [0] * 240


@pytest.mark.parametrize("seed", range(6))
def test_full_state_equals_brute_force(seed):
    rng = random.Random(10 + seed)
    length = 6
    taps = rng.choice([PEAK_TAPS, (352, 160, -32), tuple(rng.randint(-600, 600) for _ in range(3))])
    symbols, samples = make_cases.transmit([(length, (24, 8, -4), 6)], rng)
    levels = model.expected_levels(taps)

    def metric(sequence):
        return sum(
            model.branch_metric(y, levels[model.branch_index(sequence[k + 2], sequence[k + 1], sequence[k])])
            for k, y in enumerate(samples)
        )

    best_metric = min(metric(sequence) for sequence in itertools.product(range(4), repeat=length + 2))

    rows, trace = model.trellis(samples, taps, 16)
    end_state = model.select(trace[-1])
    decisions, start_state = model.traceback(rows, end_state, 16, first=0)
    traced = [start_state & 3, start_state >> 2] + decisions
    assert trace[-1][end_state] == best_metric
    assert metric(traced) == best_metric


@pytest.mark.parametrize("seed", range(4))
def test_reduced_state_traceback_follows_its_metric(seed):
    rng = random.Random(20 + seed)
    length = 6
    symbols, samples = make_cases.transmit([(length, (24, 8, -4), 8)], rng)
    levels = model.expected_levels(PEAK_TAPS)

    def metric(sequence):
        return sum(
            model.branch_metric(y, levels[model.branch_index(sequence[k + 2], sequence[k + 1], sequence[k])])
            for k, y in enumerate(samples)
        )

    best_metric = min(metric(sequence) for sequence in itertools.product(range(4), repeat=length + 2))

    rows, trace = model.trellis(samples, PEAK_TAPS, 8)
    end_state = model.select(trace[-1])
    decisions, start_state = model.traceback(rows, end_state, 8, first=0)
    # the l bits start at zero, so the symbol before the start state has a zero lower bit
    traced = [2 * (start_state & 1), start_state >> 1] + decisions
    assert metric(traced) == trace[-1][end_state]
    assert trace[-1][end_state] >= best_metric


def unbounded_trellis(samples, taps, states):
    """Plain integer metrics and an exact minimum, lowest choice on a tie"""
    table = model.predecessor_table(states)
    levels = model.expected_levels(taps)
    metrics = [0] * states
    low_bits = [0] * states
    rows = []
    trace = []
    for y in samples:
        bm = model.branch_metrics(y, levels)
        new_metrics = []
        new_low_bits = []
        row = 0
        for state, entries in enumerate(table):
            candidates = [metrics[p] + bm[base + low_bits[p]] for p, base in entries]
            assert max(candidates) - min(candidates) <= 3069
            c = candidates.index(min(candidates))
            new_metrics.append(candidates[c])
            new_low_bits.append(c >> 1 if states == 8 else 0)
            row |= c << (2 * state)
        metrics = new_metrics
        low_bits = new_low_bits
        rows.append(row)
        trace.append(metrics)
    return rows, trace


@pytest.mark.parametrize("states", [16, 8])
@pytest.mark.parametrize("taps, snr_db, wraps", [
    (PEAK_TAPS, 16, False),
    (PEAK_TAPS, 4, True),
    ((2047, -2048, 1200), 16, True),
    ((-2048, -2048, -2048), 8, True),
])
def test_modulo_metrics_match_unbounded(states, taps, snr_db, wraps):
    _, samples = random_stream(1, (24, 8, -4), snr_db, seed=30)
    result = model.detect_block(samples, taps, states)
    rows, trace = unbounded_trellis(samples, taps, states)

    assert result.rows == rows
    wrapped = False
    for modulo, exact in zip(result.metrics, trace):
        assert max(exact) - min(exact) <= 2046
        assert circular_spread(modulo) <= 2046
        assert list(modulo) == [m % model.METRIC_MODULUS for m in exact]
        wrapped |= max(exact) >= model.METRIC_MODULUS
    assert wrapped == wraps
    assert result.best_state == trace[-1].index(min(trace[-1]))


def test_reduced_state_rows_leave_upper_half_zero():
    _, samples = random_stream(1, (24, 8, -4), 8, seed=31)
    result = model.detect_block(samples, PEAK_TAPS, 8)
    assert all(row >> 16 == 0 for row in result.rows)
    assert any(row for row in result.rows)


# whole block

@pytest.mark.parametrize("states", [16, 8])
def test_noiseless_stream(states):
    blocks = 6
    symbols, samples = random_stream(blocks, (24, 8, -4), None, seed=40)
    result = model.run_stream(model.samples_to_beats(samples), PEAK_TAPS, 8, False, states)
    sent = symbols[16:16 + model.PAYLOAD * blocks]
    assert result.decisions == sent
    assert result.overlap_errors == 0
    assert result.blocks == blocks
    assert result.final_taps == PEAK_TAPS

    expected = []
    for n in range(len(sent) // 16):
        expected.append(sum(a << (2 * j) for j, a in enumerate(sent[16 * n:16 * n + 16])))
    assert result.beats == expected


@pytest.mark.parametrize("states", [16, 8])
def test_splice_and_overlap_count(states):
    blocks = 5
    _, samples = random_stream(blocks, (24, 8, -4), 8, seed=41)
    result = model.run_stream(model.samples_to_beats(samples), PEAK_TAPS, 8, True, states)

    per_block = [model.detect_block(samples[224 * b:224 * b + 256], PEAK_TAPS, states).decisions for b in range(blocks)]
    count = sum(a != b for n in range(blocks - 1) for a, b in zip(per_block[n][224:], per_block[n + 1][:16]))
    assert count > 0
    assert result.overlap_errors == count
    assert result.decisions == [a for decisions in per_block for a in decisions[:224]]


def test_sample_lanes_and_blocking():
    samples = list(range(-128, 128))
    beats = model.samples_to_beats(samples)
    assert beats[0] & 0xFF == 0x80
    assert beats[0] >> 56 == 0x87
    assert model.beats_to_samples(beats) == samples
    assert [model.block_count(rows) for rows in (0, 31, 32, 59, 60, 88)] == [0, 0, 1, 1, 2, 3]


# lms

def plain_shift_update(taps, samples, decisions, mu):
    h = list(taps)
    for k in range(24, 32):
        levels = [model.LEVEL[decisions[k - i - 16]] for i in range(3)]
        error = 16 * samples[k] - sum(h[i] * levels[i] for i in range(3))
        h = [model.sat12(h[i] + ((error * levels[i]) >> mu)) for i in range(3)]
    return tuple(h)


def settled_taps(update, mu, channel, snr_db, seed):
    """Mean taps over the second half of 1500 updates with correct decisions"""
    rng = random.Random(seed)
    sigma = make_cases.noise_sigma(channel, snr_db)
    taps = model.RESET_TAPS
    total = [0, 0, 0]
    rounds = 1500
    for n in range(rounds):
        symbols = [rng.randrange(4) for _ in range(32)]
        samples = [0] * 256
        for k in range(24, 32):
            value = sum(h * model.LEVEL[symbols[k - i]] for i, h in enumerate(channel)) + rng.gauss(0, sigma)
            samples[k] = max(-128, min(127, math.floor(value + 0.5)))
        decisions = [0] * 240
        decisions[22 - 16:32 - 16] = symbols[22:32]
        taps = update(taps, samples, decisions, mu)
        if n >= rounds // 2:
            total = [t + h for t, h in zip(total, taps)]
    return [t / (rounds - rounds // 2) for t in total]


@pytest.mark.parametrize("mu", [6, 8])
def test_lms_rounding_settles_on_channel(mu):
    channel = (24, 8, -4)
    mean = settled_taps(model.lms_update, mu, channel, 26, seed=50)
    assert all(abs(m - 16 * h) <= 1 for m, h in zip(mean, channel))


@pytest.mark.parametrize("mu", [6, 8])
def test_lms_plain_shift_settles_low(mu):
    channel = (24, 8, -4)
    mean = settled_taps(plain_shift_update, mu, channel, 26, seed=50)
    bias = (2 ** mu - 1) / 10
    assert all(m - 16 * h < -0.75 * bias for m, h in zip(mean, channel))


def test_lms_update_saturates():
    decisions = [3] * 240
    samples = [0] * 256
    samples[31] = 127
    assert model.lms_update((0, 0, 0), samples, decisions, 0) == (2047, 2047, 2047)
    assert model.lms_update((0, 0, 0), samples, decisions, 2) == (1524, 1524, 1524)
    samples[31] = -128
    assert model.lms_update((0, 0, 0), samples, decisions, 0) == (-2048, -2048, -2048)
    assert model.lms_update((0, 0, 0), samples, decisions, 2) == (-1536, -1536, -1536)


def test_lms_hand_worked_updates():
    samples = [0] * 256
    samples[24] = 1
    decisions = [2] * 240
    assert model.lms_update((0, 0, 0), samples, decisions, 4) == (1, 1, 1)
    assert plain_shift_update((0, 0, 0), samples, decisions, 4) == (0, 0, 0)

    # mu 0 adds no rounding term, so the taps run 16, -32, 64 up to -2048 without clamping
    assert model.lms_update((0, 0, 0), samples, decisions, 0) == (-2048, -2048, -2048)
    assert model.lms_update((0, 0, 0), samples, decisions, 1) == (0, 0, 0)


def test_tap_history_rule():
    blocks = 14
    _, samples = random_stream(blocks, (22, 10, -2), 26, seed=60)
    beats = model.samples_to_beats(samples)
    result = model.run_stream(beats, model.RESET_TAPS, 4, False, 16)

    assert len(result.history) == blocks + 1
    assert result.history[1] != result.history[0]
    assert result.history[2] != result.history[1]
    for b in range(12):
        assert result.block_taps[b] == result.history[0]
    assert result.block_taps[12] == result.history[1]
    assert result.block_taps[13] == result.history[2]
    assert result.final_taps == result.history[-1]

    window = samples[224 * 12:224 * 12 + 256]
    assert result.decisions[224 * 12:224 * 13] == model.detect_block(window, result.history[1], 16).decisions[:224]


def test_freeze_keeps_taps():
    _, samples = random_stream(4, (24, 8, -4), 16, seed=61)
    result = model.run_stream(model.samples_to_beats(samples), (376, 120, -60), 8, True, 16)
    assert result.history == [(376, 120, -60)] * 5


# committed cases

def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


@pytest.mark.parametrize("states", [16, 8])
def test_committed_short_case_matches_model(states):
    beats = read_hex(CASES / f"short_s{states}.in.hex")
    expected = read_hex(CASES / f"short_s{states}.out.hex")
    meta = read_hex(CASES / f"short_s{states}.meta.hex")
    taps = tuple(model.to_signed(x, 32) for x in meta[3:6])
    result = model.run_stream(beats, taps, (meta[6] >> 8) & 0xF, bool(meta[6] & 1), meta[2])
    assert meta[0] == len(beats)
    assert meta[1] == len(expected)
    assert meta[2] == states
    assert result.beats == expected
    assert meta[7] == result.overlap_errors
    assert meta[8] == result.blocks == meta[12]
    assert tuple(model.to_signed(x, 32) for x in meta[9:12]) == result.final_taps
    assert meta[13] == 56


@pytest.mark.parametrize("states", [16, 8])
def test_committed_slice_vectors_match_model(states):
    lines = read_hex(CASES / f"slice_s{states}.in.hex")
    expected = read_hex(CASES / f"slice_s{states}.out.hex")
    blocks = read_hex(CASES / f"slice_s{states}.meta.hex")[0]
    assert len(lines) == 257 * blocks
    assert len(expected) == 240 * blocks
    for b in range(blocks):
        packed = lines[257 * b]
        taps = tuple(model.to_signed(packed >> (12 * i), 12) for i in range(3))
        samples = [model.to_signed(y, 8) for y in lines[257 * b + 1:257 * b + 257]]
        result = model.detect_block(samples, taps, states)
        assert result.decisions == expected[240 * b:240 * b + 240]


@pytest.mark.parametrize("states", [16, 8])
def test_committed_stress_case_matches_model(states):
    beats = read_hex(CASES / f"stress_s{states}.in.hex")
    expected = read_hex(CASES / f"stress_s{states}.out.hex")
    meta = read_hex(CASES / f"stress_s{states}.meta.hex")
    taps = tuple(model.to_signed(x, 32) for x in meta[3:6])
    mu = (meta[6] >> 8) & 0xF
    result = model.run_stream(beats, taps, mu, bool(meta[6] & 1), states)
    assert taps == tuple(16 * h for h in make_cases.STRESS_CHANNEL)
    assert meta[6] == 0xC00
    assert result.beats == expected
    assert meta[7] == result.overlap_errors > 0
    assert meta[8] == result.blocks == meta[12] == 48
    assert tuple(model.to_signed(x, 32) for x in meta[9:12]) == result.final_taps != taps

    samples = model.beats_to_samples(beats)
    for b, used in enumerate(result.block_taps):
        spread = make_cases.metric_spread(model.block_samples(samples, b), used)
        assert spread["far"] == 0
        assert min(spread["below"], spread["above"]) >= 32
        assert spread["beyond"] > 0
        assert spread["large"] >= 8


def test_metric_spread_counts_levels():
    spread = make_cases.metric_spread([127, -128] + [0] * 254, (16, 0, 0))
    assert spread == dict(far=0, below=64, above=64, beyond=0, large=0)
    spread = make_cases.metric_spread([127] * 256, (704, -128, -256))
    assert spread["beyond"] == sum(127 - e >= 256 for e in model.expected_levels((704, -128, -256)))
    assert spread["beyond"] > 0
    assert make_cases.metric_spread([0] * 256, (2047, 2047, 2047))["far"] > 0
