# elara-EOM histogram reference model

import re
from dataclasses import dataclass, field
from pathlib import Path

MASK32 = 0xFFFFFFFF
TAG_MASK = 0xFFFF
SALTS = (0x00000000, 0x68E31DA4, 0xB5297A4D, 0x1B56C4E9, 0x3C6EF372)
LEVELS = (-96, -32, 32, 96)
ISI_STEP = 3
NOISE_SHIFT = 4
PATTERNS = 16
BINS_PER_ROW = 4
COUNT_MASK = 0xFFFFFFFF

PROFILE_EYE = 0
PROFILE_COLLIDE = 1
PROFILE_TABLE = 2

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "eom_pkg.sv"


def package_bins(path=PACKAGE):
    text = Path(path).read_text()
    found = re.search(r"localparam\s+int\s+N_BINS\s*=\s*(\d+)\s*;", text)
    if not found:
        raise ValueError(f"no N_BINS in {path}")
    return int(found.group(1))


def mix32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def byte(value, k):
    return (value >> (8 * k)) & 0xFF


@dataclass(frozen=True)
class Word:
    valid: int
    sample: int
    decision: int
    prior: int

    def hex(self):
        return (self.valid << 42) | (self.prior << 40) | (self.decision << 32) | self.sample


@dataclass
class Stimulus:
    """Monitor words as a pure function of (lane, slot number)."""

    seed: int
    profile: int = PROFILE_EYE
    gap: int = 0
    table: list = field(default_factory=list)
    table_base: dict = field(default_factory=dict)

    def lane_keys(self, lane):
        return [mix32(((self.seed << 3) | lane) ^ salt) for salt in SALTS]

    def word(self, lane, slot):
        if self.profile == PROFILE_TABLE:
            offset = slot - self.table_base.get(lane, 0)
            entry = table_lookup(self.table, offset)
            if entry is not None:
                return entry
        keys = self.lane_keys(lane)
        hashes = [mix32(key ^ (slot & MASK32)) for key in keys]
        valid = 1 if byte(hashes[0], 3) >= self.gap else 0
        if self.profile == PROFILE_COLLIDE:
            level = hashes[0] & 3
            value = LEVELS[level] + (byte(hashes[1], 0) >> 4) - 8
            sample = 0
            for k in range(4):
                sample |= (value & 0xFF) << (8 * k)
            decision = level * 0x55
            return Word(valid, sample, decision, level)
        prior = hashes[0] & 3
        decisions = [(hashes[0] >> (2 + 2 * k)) & 3 for k in range(4)]
        sample = 0
        previous = prior
        for k in range(4):
            noise = sum(byte(hashes[j], k) for j in range(1, 5)) - 510
            noise >>= NOISE_SHIFT
            value = LEVELS[decisions[k]] + ISI_STEP * (previous - decisions[k]) + noise
            value = max(-128, min(127, value))
            sample |= (value & 0xFF) << (8 * k)
            previous = decisions[k]
        decision = sum(d << (2 * k) for k, d in enumerate(decisions))
        return Word(valid, sample, decision, prior)


def table_lookup(table, offset):
    if offset < 0:
        return None
    for count, word in table:
        if offset < count:
            return word
        offset -= count
    return None


def table_length(table):
    return sum(count for count, _ in table)


def hits(word, n_bins):
    """Pattern and bin of each symbol of a valid word."""
    if not word.valid:
        return []
    result = []
    previous = word.prior
    for k in range(4):
        decision = (word.decision >> (2 * k)) & 3
        sample = (word.sample >> (8 * k)) & 0xFF
        result.append((4 * previous + decision, ((sample ^ 0x80) * n_bins) >> 8))
        previous = decision
    return result


def row_of(pattern, bin_index, n_bins):
    return pattern * n_bins // BINS_PER_ROW + bin_index // BINS_PER_ROW


def empty_rows(n_bins):
    return [[0] * BINS_PER_ROW for _ in range(PATTERNS * n_bins // BINS_PER_ROW)]


def add_word(rows, word, n_bins):
    for pattern, bin_index in hits(word, n_bins):
        row = rows[row_of(pattern, bin_index, n_bins)]
        row[bin_index % BINS_PER_ROW] = (row[bin_index % BINS_PER_ROW] + 1) & COUNT_MASK


def window_rows(stimulus, lane, first_slot, dwell, n_bins):
    """Histogram rows of one lane's window of dwell slots from first_slot."""
    rows = empty_rows(n_bins)
    for slot in range(first_slot, first_slot + dwell):
        add_word(rows, stimulus.word(lane, slot), n_bins)
    return rows


def valid_words(stimulus, lane, first_slot, dwell):
    return sum(stimulus.word(lane, slot).valid for slot in range(first_slot, first_slot + dwell))


# Deskew

def tag_ahead(a, b):
    """True when tag a is beyond tag b in modulo-2^16 order."""
    difference = (a - b) & TAG_MASK
    return difference != 0 and difference < 0x8000


def start_tag(applied_tags, settle_words):
    latest = applied_tags[0]
    for tag in applied_tags[1:]:
        if tag_ahead(tag, latest):
            latest = tag
    return (latest + settle_words) & TAG_MASK


def first_slot(applied_slot, applied_tag, start):
    """Slot number at which a lane meets the start tag."""
    return applied_slot + ((start - applied_tag) & TAG_MASK)


# Lane streams with skew and ppm

@dataclass
class LaneClock:
    period_ns: float
    first_edge_ns: float
    first_tag: int

    def slot_at(self, time_ns):
        """Slot captured on the last rx_clk edge at or before time_ns (-1 before the first)."""
        if time_ns < self.first_edge_ns:
            return -1
        return int((time_ns - self.first_edge_ns) // self.period_ns)

    def tag(self, slot):
        return (self.first_tag + slot) & TAG_MASK

    def edge_ns(self, slot):
        return self.first_edge_ns + slot * self.period_ns


def period_for_ppm(ppm, nominal_mhz=830.08):
    return 1000.0 / (nominal_mhz * (1.0 + ppm * 1e-6))


def phase_windows(clocks, command_ns, latency_ns, settle_words, dwell):
    """First slot of each lane's window for one phase command.

    Each lane applies the phase on its first rx_clk edge after
    command_ns + latency_ns[lane]. The window is then given in slot numbers of
    each lane, which is all that the histogram depends on.
    """
    applied = []
    for lane, clock in enumerate(clocks):
        slot = clock.slot_at(command_ns + latency_ns[lane]) + 1
        applied.append((slot, clock.tag(slot)))
    start = start_tag([tag for _, tag in applied], settle_words)
    return start, [first_slot(slot, tag, start) for slot, tag in applied]


# Stress table

def bin_sample(bin_index, n_bins):
    """Smallest offset-binary code in a bin, as a two's-complement byte."""
    code = -(-bin_index * 256 // n_bins)
    return code ^ 0x80


def pack_group(low, high, queues, n_bins):
    """Words that drain the hit queues of patterns 4*low+high and 4*high+low.

    A word with prior low and decisions (high, low, high, low) gives two hits
    of each pattern, or four of one pattern when low equals high. A slot
    without a queued hit takes the pattern's top bin.
    """
    forward = 4 * low + high
    backward = 4 * high + low
    order = [forward, backward, forward, backward]
    decision = high | (low << 2) | (high << 4) | (low << 6)
    words = []
    while any(queues[p] for p in set(order)):
        sample = 0
        for k, pattern in enumerate(order):
            bin_index = queues[pattern].pop(0) if queues[pattern] else n_bins - 1
            sample |= bin_sample(bin_index, n_bins) << (8 * k)
        words.append(Word(1, sample, decision, low))
    return words


GROUP_ORDER = [(a, b) for a in range(4) for b in range(a, 4)]


def pack(queues, n_bins):
    words = []
    for low, high in GROUP_ORDER:
        words += pack_group(low, high, queues, n_bins)
    return words


def pack_ascending(rows, n_bins):
    """Words that give one hit to field 0 of each row, in row order.

    Rows of a pattern that repeats a decision take four a word. For any other
    pattern 4*a+b, the word with prior a and decisions (b, a, b, a) takes two,
    and its other two hits go to the top bin of pattern 4*b+a, which stays far
    below its flag.
    """
    rows_per_pattern = n_bins // BINS_PER_ROW
    words = []
    by_pattern = {}
    for row in rows:
        by_pattern.setdefault(row // rows_per_pattern, []).append(row)
    for pattern in sorted(by_pattern):
        low, high = divmod(pattern, 4)
        per_word = 4 if low == high else 2
        decision = high | (low << 2) | (high << 4) | (low << 6)
        pending = [(row % rows_per_pattern) * BINS_PER_ROW for row in by_pattern[pattern]]
        while pending:
            taken, pending = pending[:per_word], pending[per_word:]
            sample = 0
            for k in range(4):
                if per_word == 4 or k % 2 == 0:
                    bin_index = taken.pop(0) if taken else n_bins - 1
                else:
                    bin_index = n_bins - 1
                sample |= bin_sample(bin_index, n_bins) << (8 * k)
            words.append(Word(1, sample, decision, low))
    return words


def shuffled(items, seed):
    """A copy of items in an order that depends only on seed."""
    order = list(items)
    state = seed & MASK32
    for i in range(len(order) - 1, 0, -1):
        state = mix32(state + i)
        j = state % (i + 1)
        order[i], order[j] = order[j], order[i]
    return order


def pack_scrambled(rows, n_bins, seed):
    """Words that give one hit to field 0 of each row, in a shuffled order.

    A row of pattern 4*a+b takes its hit from a symbol with decision b after
    one with decision a, so rows that follow each other in the order share a
    word where the decisions allow, and flag on the same edge. Where the
    previous decision is not a, a symbol with decision a goes first, into the
    top bin of its pattern, which stays far below its flag.
    """
    rows_per_pattern = n_bins // BINS_PER_ROW
    order = shuffled(rows, seed)
    words = []
    position = 0
    while position < len(order):
        previous = order[position] // rows_per_pattern // 4
        prior = previous
        decision = 0
        sample = 0
        for k in range(4):
            level = previous
            bin_index = n_bins - 1
            if position < len(order):
                pattern = order[position] // rows_per_pattern
                if pattern // 4 == previous:
                    level = pattern % 4
                    bin_index = (order[position] % rows_per_pattern) * BINS_PER_ROW
                    position += 1
                else:
                    level = pattern // 4
            decision |= level << (2 * k)
            sample |= bin_sample(bin_index, n_bins) << (8 * k)
            previous = level
        words.append(Word(1, sample, decision, prior))
    return words


def bin_table(n_bins):
    """Words that hit every bin of every pattern at every symbol position.

    Word w takes its prior and decisions from c = w mod 256, so that each
    symbol's pattern is four bits of c. The symbol's bin is formed from the
    other four bits of c and from w // 256, and the sample varies within the
    bin from word to word.
    """
    words = []
    for w in range(256 * -(-n_bins // 16)):
        c = w & 0xFF
        group = w >> 8
        decisions = [(c >> 2) & 3, (c >> 4) & 3, (c >> 6) & 3, c & 3]
        rest = [c >> 4, ((c >> 6) << 2) | (c & 3), c & 0xF, (c >> 2) & 0xF]
        sample = 0
        for k in range(4):
            bin_index = (rest[k] + 16 * group) % n_bins
            low = -(-bin_index * 256 // n_bins)
            high = -(-(bin_index + 1) * 256 // n_bins)
            code = low + (group * 5 + k + w) % (high - low)
            sample |= (code ^ 0x80) << (8 * k)
        decision = sum(d << (2 * k) for k, d in enumerate(decisions))
        words.append(Word(1, sample, decision, c & 3))
    return run_length(words)


def run_length(words):
    table = []
    for word in words:
        if table and table[-1][1] == word and table[-1][0] < 0xFFFF:
            table[-1][0] += 1
        else:
            table.append([1, word])
    return [(count, word) for count, word in table]


def stress_table(n_bins, rows=None, fill=2047, double_rows=(), hot_row=None, hammer_words=1024, scramble=None):
    """Counter stress: fill every row to one below its flag, flag them all, then
    hammer one row.

    Field 0 of each row in rows (every row when None) is filled to fill hits,
    and every field of each row in
    double_rows. Those rows are then flagged field by field on successive
    words, so that one row spills back to back. Every other row then gets one
    hit in field 0, in row order, which the scanner follows upwards, so that
    the last row is served last. With a scramble seed the other rows but the
    hot row are flagged in a shuffled order instead, several on one edge, and
    the hot row last. The hammer then sends four hits a word to field 0 of
    hot_row.
    """
    rows_per_pattern = n_bins // BINS_PER_ROW
    if rows is None:
        rows = range(PATTERNS * rows_per_pattern)
    if hot_row is None:
        hot_row = max(rows)
    hot_pattern = hot_row // rows_per_pattern
    if hot_pattern % 5 != 0:
        raise ValueError("the hot row must lie in a pattern that repeats a decision")

    words = []
    queues = {p: [] for p in range(PATTERNS)}
    for row in rows:
        pattern, first_bin = divmod(row, rows_per_pattern)
        first_bin *= BINS_PER_ROW
        fields = range(BINS_PER_ROW) if row in double_rows else range(1)
        for field_index in fields:
            queues[pattern] += [first_bin + field_index] * fill
    words += pack(queues, n_bins)

    for row in double_rows:
        pattern, first_bin = divmod(row, rows_per_pattern)
        if pattern % 5 != 0:
            raise ValueError("a double row must lie in a pattern that repeats a decision")
        for field_index in range(BINS_PER_ROW):
            queues[pattern] = [first_bin * BINS_PER_ROW + field_index]
            words += pack_group(pattern // 4, pattern % 4, queues, n_bins)

    others = [row for row in rows if row not in double_rows]
    if scramble is None:
        words += pack_ascending(others, n_bins)
    else:
        words += pack_scrambled([row for row in others if row != hot_row], n_bins, scramble)
        words += pack_ascending([hot_row], n_bins)

    pattern, first_bin = divmod(hot_row, rows_per_pattern)
    queues[pattern] = [first_bin * BINS_PER_ROW] * (4 * hammer_words)
    words += pack_group(pattern // 4, pattern % 4, queues, n_bins)
    return run_length(words)


def carry_bins(n_bins):
    """Pattern and bin of the two hot bins of the carry table."""
    return (3, n_bins // 2), (12, n_bins - 3)


def carry_table(n_bins, repeats=4, lead_words=4, above=4104):
    """Counter carries in one window.

    The bin table, repeated, takes every counter through several carries of
    its low three bits. Words with prior 0 and decisions (3, 0, 3, 0) then
    give two hits a word to one bin of pattern 3 and two to one bin of pattern
    12, since neither pattern can follow itself. For lead_words words the
    pattern-3 hits go to bin 0 instead, so that the pattern-12 bin flags first
    and is served, and the pattern-3 row then flags below the last grant,
    where the arbiter has to wrap. Both hot bins end with at least above hits,
    so that each is spilled twice within the window.
    """
    (low_pattern, low_bin), (high_pattern, high_bin) = carry_bins(n_bins)
    prior = low_pattern // 4
    decision = (low_pattern % 4) | (prior << 2) | ((low_pattern % 4) << 4) | (prior << 6)
    if 4 * (low_pattern % 4) + prior != high_pattern:
        raise ValueError("the hot patterns must mirror each other")

    def hot_word(first_bin):
        sample = 0
        for k, bin_index in enumerate((first_bin, high_bin, first_bin, high_bin)):
            sample |= bin_sample(bin_index, n_bins) << (8 * k)
        return Word(1, sample, decision, prior)

    words = [word for count, word in bin_table(n_bins) for _ in range(count)] * repeats
    rows = empty_rows(n_bins)
    for word in words:
        add_word(rows, word, n_bins)
    low_count = rows[row_of(low_pattern, low_bin, n_bins)][low_bin % BINS_PER_ROW]
    high_count = rows[row_of(high_pattern, high_bin, n_bins)][high_bin % BINS_PER_ROW]
    if low_count != high_count:
        raise ValueError("the bin table must fill both hot bins alike")

    # fill both to just below the flag, lead with the pattern-12 bin, then go on
    # with both past 4,096
    fill = (2044 - low_count) // 2
    after = -(-(above - low_count - 2 * fill) // 2)
    words += [hot_word(low_bin)] * fill + [hot_word(0)] * lead_words + [hot_word(low_bin)] * after
    return run_length(words)


# Self-check

def selftest(n_bins=None, seed=1):
    """Deskew eight lanes at +-100 ppm and 8 words of skew, and check that
    every lane's window covers the same tags and counts four hits a valid word."""
    n_bins = n_bins or package_bins()
    clocks = [LaneClock(period_for_ppm(-100 + 200 * lane / 7), 0.05 + 0.137 * lane, (0xFFF0 + lane) & TAG_MASK)
              for lane in range(8)]
    latency = [10.0 + (1.4 if lane >= 5 else 0.0) for lane in range(8)]
    stimulus = Stimulus(seed)
    failures = 0
    for command_ns in (100.0, 5000.0, 77777.7):
        start, firsts = phase_windows(clocks, command_ns, latency, 64, 1024)
        for lane, (clock, first) in enumerate(zip(clocks, firsts)):
            rows = window_rows(stimulus, lane, first, 1024, n_bins)
            hits = sum(map(sum, rows))
            valid = valid_words(stimulus, lane, first, 1024)
            if clock.tag(first) != start or hits != 4 * valid:
                failures += 1
        print(f"command at {command_ns} ns: start tag 0x{start:04x}, first slots {firsts}")
    print(f"{3 * 8 - failures} passed, {failures} failed")
    return failures == 0


if __name__ == "__main__":
    import sys
    sys.exit(0 if selftest() else 1)
