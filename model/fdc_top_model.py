import sys

from fdc_pixel import correct, label_line

COLUMNS = 4096
SLICES = 4
SLICE_COLUMNS = 1024
PAIRS = 512

BF = 0
DF = 1
TR = 2

RUN_TYPE = 0b01
LINE_TYPE = 0b10

MIN_RUN_LIMIT = (1 << 13) - 1
COUNT_LIMIT = 0xFFFF_FFFF


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# POSITIONS

class Encoder:
    """Step counter and timestamps as the sequencer sees them."""

    def __init__(self):
        self.count = 0
        self.steps = 0
        self.last_up = True
        self.t1 = 0
        self.t0 = 0

    def step(self, time, up):
        self.count = wrap(self.count + (1 if up else -1), 24)
        self.last_up = up
        self.t0 = self.t1
        self.t1 = time
        self.steps += 1

    def position(self, time):
        fraction = 0
        if self.steps >= 2:
            fraction = min(255, (256 * (time - self.t1)) // (self.t1 - self.t0))
        sign = 1 if self.last_up else -1
        return wrap(256 * self.count + sign * fraction, 32)


def fraction(p_old, p_new, p_mid):
    num = wrap(p_mid - p_old, 32)
    den = wrap(p_new - p_old, 32)
    if den == 0 or num == 0 or (num < 0) != (den < 0):
        return 0
    return min(63, (128 * abs(num) + abs(den)) // (2 * abs(den)))


def group_fractions(positions, n):
    """(fB, fD) for the tag of DF(n+1), from trigger positions of one acquisition."""
    bf0, df0, tr0, bf1, df1 = (positions[3 * n + i] for i in range(5))
    return fraction(bf0, bf1, tr0), fraction(df0, df1, tr0)


# CLASSIFY RULE

def label_lines(lines):
    """Label lines of one acquisition.

    lines[k] describes trigger k as 'full', 'short' or 'none' (no burst).
    Returns (trigger index of DF(n+1), n, invalid) in order. n is also the
    line number, so a failed bracket leaves a gap.
    """
    result = []
    n = 0
    while 3 * n + 4 < len(lines):
        bracket = lines[3 * n:3 * n + 4]
        live = lines[3 * n + 4]
        if all(state == "full" for state in bracket) and live in ("full", "short"):
            result.append((3 * n + 4, n, live == "short"))
        n += 1
    return result


# LABELS AND RUNS

def corrected_line(raw, gains, illumination):
    shift = 10 * illumination
    return [correct(raw[c], (gains[c] >> shift) & 0x3FF) for c in range(COLUMNS)]


def labels_for(b0, b1, d0, t, d1, fb, fd, weights, thresholds):
    """Labels of a full 4,096-column line, from corrected pixels."""
    return label_line(b0, b1, d0, d1, t, fb, fd, weights, thresholds)


def runs_of(labels):
    runs = []
    start = 0
    for c in range(1, len(labels) + 1):
        if c == len(labels) or labels[c] != labels[start]:
            if labels[start]:
                runs.append((labels[start], start, c - start))
            start = c
    return runs


def slice_runs(labels):
    """Runs found slice by slice and joined at the edges, as the merger does."""
    pieces = []
    for s in range(SLICES):
        for cls, start, length in runs_of(labels[s * SLICE_COLUMNS:(s + 1) * SLICE_COLUMNS]):
            pieces.append((cls, s * SLICE_COLUMNS + start, length))
    merged = []
    for piece in pieces:
        if merged and merged[-1][0] == piece[0] and merged[-1][1] + merged[-1][2] == piece[1]:
            merged[-1] = (piece[0], merged[-1][1], merged[-1][2] + piece[2])
        else:
            merged.append(piece)
    return merged


# MINIMUM RUN LENGTH

def filter_runs(runs, min_run):
    """Runs that MIN_RUN keeps, and the number it removes.

    Each run is judged by its merged length, as its RUN record would carry it.
    """
    if not 0 <= min_run <= MIN_RUN_LIMIT:
        raise ValueError("MIN_RUN %d does not fit its 13 bits" % min_run)
    kept = [run for run in runs if run[2] >= min_run]
    return kept, len(runs) - len(kept)


def add_filtered(count, removed):
    """FILTER_COUNT after removed more runs, saturating."""
    return min(COUNT_LIMIT, count + removed)


# RECORDS

def run_record(cls, start, length, line):
    return (RUN_TYPE << 62) | (cls << 56) | (start << 44) | ((length & 0x1FFF) << 28) | (line & 0xFFFF)


def line_record(line, invalid=False, dropped=0, missed=0):
    return ((LINE_TYPE << 62) | (int(invalid) << 50) | (min(dropped, 0xFFFF) << 32)
            | (min(missed, 0xFF) << 24) | (line & 0xFFFF))


class RecordCounts:
    """Fields of the next LINE record and the acquisition's counters.

    Refusals and missed line ends wait for the next LINE record that is
    written, whatever starts come between. A start clears LINE_COUNT,
    DROP_COUNT and FILTER_COUNT alone.
    """

    def __init__(self):
        self.dropped = 0
        self.missed = 0
        self.line_count = 0
        self.drop_count = 0
        self.filter_count = 0

    def start(self):
        self.line_count = 0
        self.drop_count = 0
        self.filter_count = 0

    def refuse(self, runs=1):
        self.dropped += runs
        self.drop_count = min(COUNT_LIMIT, self.drop_count + runs)

    def remove(self, runs=1):
        self.filter_count = add_filtered(self.filter_count, runs)

    def line_end(self, line, invalid=False, fifo_full=False):
        """The LINE record of a label line end, or None where the record FIFO is full."""
        self.line_count = (self.line_count + 1) & 0xFFFF
        if fifo_full:
            self.missed += 1
            return None
        record = line_record(line, invalid, self.dropped, self.missed)
        self.dropped = 0
        self.missed = 0
        return record


def unpack_record(word):
    kind = word >> 62
    if kind == RUN_TYPE:
        return {"type": "run", "class": (word >> 56) & 3, "start": (word >> 44) & 0xFFF,
                "length": (word >> 28) & 0x1FFF, "line": word & 0xFFFF}
    return {"type": "line", "invalid": (word >> 50) & 1, "dropped": (word >> 32) & 0xFFFF,
            "missed": (word >> 24) & 0xFF, "line": word & 0xFFFF}


def check_group(received, dropped, expected):
    """Checks the runs of one or more label lines closed by one LINE record.

    received and expected map a line number to a list of RUN records. Every
    received list must be a sub-multiset of its expected list, and received
    plus dropped must equal the expected count.
    """
    total = 0
    for line, runs in expected.items():
        pool = list(runs)
        for record in received.get(line, []):
            if record not in pool:
                return "line %d: unexpected run %016x" % (line, record)
            pool.remove(record)
        total += len(runs)
    got = sum(len(received.get(line, [])) for line in expected)
    if got + dropped != total:
        return "runs %d + dropped %d != model %d" % (got, dropped, total)
    return None


# SELF-TEST

def _check(name, got, expected, failures):
    failures.append(None if got == expected else "%s: got %r, expected %r" % (name, got, expected))


def self_test():
    failures = []

    # run across all four slices
    labels = [0] * COLUMNS
    for c in range(1000, 3100):
        labels[c] = 2
    _check("four slices", slice_runs(labels), [(2, 1000, 2100)], failures)

    # runs ending at slice edges
    labels = [0] * COLUMNS
    labels[1020:1024] = [1] * 4
    labels[1024:1030] = [3] * 6
    labels[2047] = 1
    labels[4095] = 2
    _check("slice edges", slice_runs(labels),
           [(1, 1020, 4), (3, 1024, 6), (1, 2047, 1), (2, 4095, 1)], failures)

    # whole line and alternating labels
    _check("whole line", slice_runs([3] * COLUMNS), [(3, 0, 4096)], failures)
    alternating = [1 + (c & 1) for c in range(COLUMNS)]
    _check("alternating", len(slice_runs(alternating)), 4096, failures)
    _check("slice and line runs", slice_runs(alternating), runs_of(alternating), failures)

    # run record fields
    _check("run record", run_record(3, 4095, 4096, 0x1234), 0x43FF_F100_0000_1234, failures)
    _check("line record", line_record(7, True, 70000, 300), 0x8004_FFFF_FF00_0007, failures)

    # fractions: 64/64 saturates to 63, zero span, zero numerator, opposite signs
    _check("64/64", fraction(0, 512, 512), 63, failures)
    _check("63.5/64", fraction(0, 128, 127), 63, failures)
    _check("half up", fraction(0, 128, 1), 1, failures)
    _check("below half", fraction(0, 384, 2), 0, failures)
    _check("zero span", fraction(300, 300, 400), 0, failures)
    _check("zero numerator", fraction(300, 700, 300), 0, failures)
    _check("opposite signs", fraction(1000, 900, 1100), 0, failures)
    _check("reversed web", fraction(3000, 0, 1000), 43, failures)
    _check("wrap", fraction(0x7FFF_FF00, -0x7FFF_FF00, 0x7FFF_FF00 + 0x80), 16, failures)

    # positions: two steps 64 apart, then a trigger 32 later and one long after
    encoder = Encoder()
    _check("no steps", encoder.position(100), 0, failures)
    encoder.step(10, True)
    _check("one step", encoder.position(50), 256, failures)
    encoder.step(74, True)
    _check("half step", encoder.position(106), 512 + 128, failures)
    _check("stopped", encoder.position(100000), 512 + 255, failures)
    encoder.step(138, False)
    _check("reversed", encoder.position(170), 256 - 128, failures)

    # bracket rule: short B1 removes two label lines, short live DF marks one invalid
    states = ["full"] * 13
    _check("all full", label_lines(states), [(4, 0, False), (7, 1, False), (10, 2, False)],
           failures)
    states[3] = "short"
    states[10] = "short"
    _check("short lines", label_lines(states), [(10, 2, True)], failures)

    # minimum run length: 0 and 1 keep every run, merged length decides
    labels = [0] * COLUMNS
    labels[100:107] = [3] * 7
    labels[200:208] = [3] * 8
    labels[1020:1028] = [2] * 8
    labels[2045:2052] = [1] * 7
    runs = slice_runs(labels)
    _check("min 0", filter_runs(runs, 0), (runs, 0), failures)
    _check("min 1", filter_runs(runs, 1), (runs, 0), failures)
    _check("min 8", filter_runs(runs, 8), ([(3, 200, 8), (2, 1020, 8)], 2), failures)
    _check("min 9", filter_runs(runs, 9), ([], 4), failures)
    _check("whole line kept", filter_runs([(3, 0, 4096)], 4096), ([(3, 0, 4096)], 0), failures)
    _check("whole line removed", filter_runs([(3, 0, 4096)], 4097), ([], 1), failures)
    _check("largest value", filter_runs(slice_runs([1] * COLUMNS), MIN_RUN_LIMIT), ([], 1), failures)
    _check("count", add_filtered(0xFFFF_FF00, 9), 0xFFFF_FF09, failures)
    _check("count reaches the top", add_filtered(0xFFFF_FFF7, 8), 0xFFFF_FFFF, failures)
    _check("count saturates", add_filtered(0xFFFF_FFF7, 9), 0xFFFF_FFFF, failures)

    # a start in a label line: refusals on both sides reach its LINE record
    counts = RecordCounts()
    counts.refuse(244)
    counts.start()
    counts.refuse(30)
    _check("restart in a line", unpack_record(counts.line_end(0))["dropped"], 274, failures)
    _check("restart in a line, counters", (counts.line_count, counts.drop_count), (1, 30), failures)

    # line ends missed before a start are reported by the first LINE record after it
    counts = RecordCounts()
    for line in range(6):
        counts.refuse(100)
        counts.line_end(line, fifo_full=line >= 2)
    counts.remove(5)
    counts.start()
    _check("start clears counters", (counts.line_count, counts.drop_count, counts.filter_count),
           (0, 0, 0), failures)
    counts.refuse(7)
    record = unpack_record(counts.line_end(0))
    _check("missed across a start", (record["missed"], record["dropped"]), (4, 407), failures)
    _check("missed across a start, counters", (counts.line_count, counts.drop_count), (1, 7),
           failures)
    _check("fields cleared by the record", (counts.dropped, counts.missed), (0, 0), failures)

    # checker: sub-multiset and count
    expected = {0: [run_record(1, 0, 2, 0), run_record(2, 5, 1, 0), run_record(2, 5, 1, 0)]}
    _check("check exact", check_group({0: expected[0][::-1]}, 0, expected), None, failures)
    _check("check dropped", check_group({0: expected[0][1:]}, 1, expected), None, failures)
    _check("check count", check_group({0: expected[0][1:]}, 0, expected) is None, False, failures)
    _check("check extra", check_group({0: expected[0][:1] * 2}, 1, expected) is None, False,
           failures)

    failed = [failure for failure in failures if failure]
    for failure in failed:
        print("FAIL", failure)
    print("%d passed, %d failed" % (len(failures) - len(failed), len(failed)))
    return not failed


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
