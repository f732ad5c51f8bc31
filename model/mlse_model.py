from dataclasses import dataclass

LEVEL = (-3, -1, 1, 3)

BLOCK_SYMBOLS = 256
OVERLAP = 16
PAYLOAD = 224
LANES = 8
BLOCK_ROWS = 32
BLOCK_STRIDE_ROWS = 28
BEAT_SYMBOLS = 16
BEATS_PER_BLOCK = PAYLOAD // BEAT_SYMBOLS

BM_SATURATED = 1023
BM_LIMIT = 64
METRIC_MODULUS = 8192
TAP_MIN = -2048
TAP_MAX = 2047
RESET_TAPS = (384, 0, 0)
RESET_CONTROL = 0x800
HISTORY_DEPTH = 12
LMS_FIRST = 24
LMS_LAST = 31
COUNTER_MASK = 0xFFFFFFFF


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def sat12(value):
    return max(TAP_MIN, min(TAP_MAX, value))


def check_states(states):
    if states not in (8, 16):
        raise ValueError(f"STATES must be 8 or 16, not {states}")


def branch_index(a, a1, a2):
    return 16 * a + 4 * a1 + a2


# levels and metrics

def expected_levels(taps):
    h0, h1, h2 = taps
    levels = [0] * 64
    for a in range(4):
        for a1 in range(4):
            for a2 in range(4):
                total = h0 * LEVEL[a] + h1 * LEVEL[a1] + h2 * LEVEL[a2]
                levels[branch_index(a, a1, a2)] = (total + 8) >> 4
    return levels


def branch_metric(y, level):
    d = y - level
    if abs(d) >= BM_LIMIT:
        return BM_SATURATED
    return (d * d) >> 2


def branch_metrics(y, levels):
    return [branch_metric(y, level) for level in levels]


# modulo compare

def no_worse(ci, cj):
    difference = (ci - cj) % METRIC_MODULUS
    return difference == 0 or difference >= METRIC_MODULUS // 2


def select(values):
    for index, value in enumerate(values):
        if all(no_worse(value, other) for other in values):
            return index
    raise ValueError(f"no value is no worse than all others: {values}")


# trellis

def predecessor_table(states):
    """(predecessor, branch index less the predecessor's l bit) per state and choice"""
    check_states(states)
    table = []
    for state in range(states):
        entries = []
        for c in range(4):
            if states == 16:
                a, a1 = state >> 2, state & 3
                entries.append((4 * a1 + c, branch_index(a, a1, c)))
            else:
                a, m = state >> 1, state & 1
                previous = 2 * (2 * m + (c >> 1)) + (c & 1)
                a1, m2 = previous >> 1, previous & 1
                entries.append((previous, branch_index(a, a1, 2 * m2)))
        table.append(entries)
    return table


def trellis(samples, taps, states):
    """Survivor rows and the path metrics after every step, starting from all-zero metrics"""
    table = predecessor_table(states)
    reduced = states == 8
    levels = expected_levels(taps)
    metric_cache = {}

    metrics = [0] * states
    low_bits = [0] * states
    rows = []
    trace = []
    for y in samples:
        bm = metric_cache.get(y)
        if bm is None:
            bm = metric_cache[y] = branch_metrics(y, levels)

        new_metrics = [0] * states
        new_low_bits = [0] * states
        row = 0
        for state, entries in enumerate(table):
            candidates = [(metrics[p] + bm[base + low_bits[p]]) % METRIC_MODULUS for p, base in entries]
            c = select(candidates)
            new_metrics[state] = candidates[c]
            if reduced:
                new_low_bits[state] = c >> 1
            row |= c << (2 * state)

        metrics = new_metrics
        low_bits = new_low_bits
        rows.append(row)
        trace.append(tuple(metrics))
    return rows, trace


def traceback(rows, end_state, states, first=OVERLAP):
    """Decisions for steps first to len(rows)-1 in stream order, and the state before step first."""
    check_states(states)
    decisions = []
    state = end_state
    for k in range(len(rows) - 1, first - 1, -1):
        c = (rows[k] >> (2 * state)) & 3
        if states == 16:
            decisions.append(state >> 2)
            state = 4 * (state & 3) + c
        else:
            decisions.append(state >> 1)
            state = 2 * (2 * (state & 1) + (c >> 1)) + (c & 1)
    decisions.reverse()
    return decisions, state


@dataclass
class BlockResult:
    decisions: list
    rows: list
    best_state: int
    metrics: list


def detect_block(samples, taps, states):
    if len(samples) != BLOCK_SYMBOLS:
        raise ValueError(f"a block has {BLOCK_SYMBOLS} samples, not {len(samples)}")
    rows, trace = trellis(samples, taps, states)
    best = select(trace[-1])
    decisions, _ = traceback(rows, best, states)
    return BlockResult(decisions, rows, best, trace)


# stream format

def beats_to_samples(beats):
    samples = []
    for beat in beats:
        for lane in range(LANES):
            samples.append(to_signed(beat >> (8 * lane), 8))
    return samples


def samples_to_beats(samples):
    if len(samples) % LANES:
        raise ValueError("the sample count must be a multiple of 8")
    beats = []
    for start in range(0, len(samples), LANES):
        beat = 0
        for lane in range(LANES):
            beat |= (samples[start + lane] & 0xFF) << (8 * lane)
        beats.append(beat)
    return beats


def pack_beats(symbols):
    if len(symbols) % BEAT_SYMBOLS:
        raise ValueError("the symbol count must be a multiple of 16")
    beats = []
    for start in range(0, len(symbols), BEAT_SYMBOLS):
        beat = 0
        for j in range(BEAT_SYMBOLS):
            beat |= symbols[start + j] << (2 * j)
        beats.append(beat)
    return beats


def block_count(rows):
    if rows < BLOCK_ROWS:
        return 0
    return (rows - BLOCK_ROWS) // BLOCK_STRIDE_ROWS + 1


def block_samples(samples, b):
    start = PAYLOAD * b
    return samples[start:start + BLOCK_SYMBOLS]


def block_taps_index(b):
    return max(0, b - (HISTORY_DEPTH - 1))


# lms

def lms_update(taps, samples, decisions, mu):
    """Update the taps from one block's symbols 24 to 31.

    samples holds the block's 256 samples, decisions its 240 decisions for
    block symbols 16 to 255.
    """
    h = list(taps)
    rounding = 1 << (mu - 1) if mu else 0
    for k in range(LMS_FIRST, LMS_LAST + 1):
        levels = [LEVEL[decisions[k - i - OVERLAP]] for i in range(3)]
        estimate = sum(h[i] * levels[i] for i in range(3))
        error = 16 * samples[k] - estimate
        h = [sat12(h[i] + ((error * levels[i] + rounding) >> mu)) for i in range(3)]
    return tuple(h)


# whole block

@dataclass
class StreamResult:
    beats: list
    overlap_errors: int
    blocks: int
    history: list
    block_taps: list
    final_taps: tuple
    decisions: list


def run_stream(beats, taps=RESET_TAPS, mu=8, freeze=False, states=16):
    """Model the block from a restart over the input beats.

    history[j] is W_j, the working taps after j block updates, and
    block_taps[b] the taps that block b was detected with.
    """
    check_states(states)
    samples = beats_to_samples(beats)
    blocks = block_count(len(beats))

    working = tuple(taps)
    history = [working]
    block_taps = []
    decisions = []
    overlap_errors = 0
    previous_tail = None
    for b in range(blocks):
        used = history[block_taps_index(b)]
        block_taps.append(used)
        window = block_samples(samples, b)
        result = detect_block(window, used, states)

        payload = result.decisions[:PAYLOAD]
        head = payload[:OVERLAP]
        tail = result.decisions[PAYLOAD:]
        if previous_tail is not None:
            differences = sum(x != y for x, y in zip(previous_tail, head))
            overlap_errors = min(overlap_errors + differences, COUNTER_MASK)
        previous_tail = tail
        decisions.extend(payload)

        if not freeze:
            working = lms_update(working, window, result.decisions, mu)
        history.append(working)

    return StreamResult(
        beats=pack_beats(decisions),
        overlap_errors=overlap_errors,
        blocks=blocks & COUNTER_MASK,
        history=history,
        block_taps=block_taps,
        final_taps=working,
        decisions=decisions,
    )
