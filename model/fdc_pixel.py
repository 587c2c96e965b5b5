PAIRS = 512
COLUMNS = 2 * PAIRS

BF = 0
DF = 1
TR = 2
NONE = 3

GAIN_BASE = 0x000
WEIGHT_BASE = 0x400
THRESHOLD_BASE = 0x408
COMMIT = 0x40C

SCORE_BITS = 19


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def correct(raw, gain):
    return min(255, (raw * gain + 512) >> 10)


def interpolate(old, new, fraction):
    return old + ((fraction * (new - old) + 32) >> 6)


def features(b0, b1, d0, d1, t, fb, fd):
    b = interpolate(b0, b1, fb)
    d = interpolate(d0, d1, fd)
    return [t, b, d, abs(b1 - b0), abs(d1 - d0), abs(b - d)]


def scores(x, weights):
    return [signed(sum(w * f for w, f in zip(row, x)), SCORE_BITS) for row in weights]


def classify(score, thresholds):
    label = 0
    best = None
    for k in range(3):
        if score[k] > thresholds[k] and (best is None or score[k] > best):
            label = k + 1
            best = score[k]
    return label


def label_pixel(b0, b1, d0, d1, t, fb, fd, weights, thresholds):
    x = features(b0, b1, d0, d1, t, fb, fd)
    return classify(scores(x, weights), thresholds)


def label_line(b0, b1, d0, d1, t, fb, fd, weights, thresholds):
    count = len(d1)
    if not all(len(line) == count for line in (b0, b1, d0, t)):
        raise ValueError("bracket lines differ in length")
    return [label_pixel(b0[c], b1[c], d0[c], d1[c], t[c], fb, fd, weights, thresholds)
            for c in range(count)]


def unpack_tag(tag):
    return {
        "illumination": tag & 3,
        "classify": (tag >> 2) & 1,
        "fb": (tag >> 3) & 63,
        "fd": (tag >> 9) & 63,
    }


def make_tag(illumination, classify=0, fb=0, fd=0):
    return (illumination & 3) | ((classify & 1) << 2) | ((fb & 63) << 3) | ((fd & 63) << 9)


class WeightSet:
    def __init__(self):
        self.low = [0, 0, 0]        # WEIGHT_LO, 32 bits
        self.high = [0, 0, 0]       # WEIGHT_HI, 16 bits
        self.threshold = [0, 0, 0]  # 19 bits

    def copy(self):
        other = WeightSet()
        other.low = list(self.low)
        other.high = list(self.high)
        other.threshold = list(self.threshold)
        return other

    def weights(self):
        table = []
        for k in range(3):
            word = self.low[k] | (self.high[k] << 32)
            table.append([signed(word >> (8 * f), 8) for f in range(6)])
        return table

    def thresholds(self):
        return [signed(value, SCORE_BITS) for value in self.threshold]


class SliceModel:
    def __init__(self):
        self.gain = [0] * COLUMNS
        self.reset()

    # RESET
    def reset(self):
        self.shadow = WeightSet()
        self.active = WeightSet()
        self.pending = False
        self.stored = {BF: [], DF: [], TR: []}

    # CONFIGURATION
    def set_gain(self, column, word30):
        self.gain[column] = word30 & 0x3FFFFFFF

    def write_cfg(self, addr, data):
        addr &= 0xFFF
        data &= 0xFFFFFFFF
        if addr < COLUMNS:
            self.set_gain(addr, data)
        elif WEIGHT_BASE <= addr < WEIGHT_BASE + 6:
            k, half = divmod(addr - WEIGHT_BASE, 2)
            if half:
                self.shadow.high[k] = data & 0xFFFF
            else:
                self.shadow.low[k] = data
        elif THRESHOLD_BASE <= addr < THRESHOLD_BASE + 3:
            self.shadow.threshold[addr - THRESHOLD_BASE] = data & ((1 << SCORE_BITS) - 1)
        elif addr == COMMIT:
            self.pending = True

    def read_cfg(self, addr):
        addr &= 0xFFF
        if addr < COLUMNS:
            return self.gain[addr]
        if WEIGHT_BASE <= addr < WEIGHT_BASE + 6:
            k, half = divmod(addr - WEIGHT_BASE, 2)
            return self.shadow.high[k] if half else self.shadow.low[k]
        if THRESHOLD_BASE <= addr < THRESHOLD_BASE + 3:
            return self.shadow.thresholds()[addr - THRESHOLD_BASE] & 0xFFFFFFFF
        if addr == COMMIT:
            return int(self.pending)
        return 0

    # PIXEL STREAM
    def correct_line(self, illumination, raw_pairs, late_gains=None):
        shift = 10 * illumination
        late_gains = late_gains or {}
        pixels = []
        for j, (even, odd) in enumerate(raw_pairs):
            for column, raw in ((2 * j, even), (2 * j + 1, odd)):
                gain = self.gain[column]
                if column in late_gains and j >= late_gains[column][0]:
                    gain = late_gains[column][1]
                pixels.append(correct(raw & 0x3FF, (gain >> shift) & 0x3FF))
        return pixels

    # late_gains maps a column to (first pair, gain word) for a gain write
    # that lands while this line streams
    def line(self, tag, raw_pairs, late_gains=None):
        if len(raw_pairs) != PAIRS:
            raise ValueError("a line holds exactly %d pairs" % PAIRS)
        late_gains = late_gains or {}
        fields = unpack_tag(tag)
        illumination = fields["illumination"]
        if illumination == NONE:
            for column, (_, word) in late_gains.items():
                self.set_gain(column, word)
            return None

        pixels = self.correct_line(illumination, raw_pairs, late_gains)
        for column, (_, word) in late_gains.items():
            self.set_gain(column, word)
        labels = None
        if illumination == DF and fields["classify"]:
            if self.pending:
                self.active = self.shadow.copy()
                self.pending = False
            if len(self.stored[BF]) < 2 or not self.stored[DF] or not self.stored[TR]:
                raise ValueError("label line without a full bracket since reset")
            b0, b1 = self.stored[BF]
            labels = label_line(b0, b1, self.stored[DF][-1], pixels, self.stored[TR][-1],
                                fields["fb"], fields["fd"],
                                self.active.weights(), self.active.thresholds())

        history = self.stored[illumination]
        history.append(pixels)
        del history[:-2]
        return labels


# SELF-TEST
def _check(name, got, expected):
    if got != expected:
        raise AssertionError("%s: expected %r, got %r" % (name, expected, got))
    print("ok   %s" % name)


def _self_test():
    zero = [[0] * 6 for _ in range(3)]

    _check("gain 256 maps 10 bits to 8", [correct(r, 256) for r in (0, 1, 2, 3, 1023)], [0, 0, 1, 1, 255])
    _check("gain 256 rounds half up", correct(514, 256), 129)
    _check("saturation at 255", correct(1023, 1023), 255)
    _check("just below saturation", correct(1020, 256), 255)
    _check("gain 0", correct(1023, 0), 0)

    _check("fraction 0 keeps the old line", interpolate(200, 10, 0), 200)
    _check("fraction 63 rising", interpolate(10, 200, 63), 197)
    _check("fraction 63 falling", interpolate(255, 0, 63), 4)
    _check("shift rounds toward minus infinity", interpolate(100, 99, 33), 99)
    _check("small negative step at fraction 31", interpolate(100, 99, 31), 100)

    # x = T, B, D, |B1-B0|, |D1-D0|, |B-D| = 50, 100, 60, 40, 20, 40
    x = features(80, 120, 50, 70, 50, 32, 32)
    _check("features", x, [50, 100, 60, 40, 20, 40])

    # scores 50, 40 and 50 on the features above
    weights = [[1, 0, 0, 0, 0, 0], [0, 0, 0, 0, 0, 1], [1, 0, 0, 0, 0, 0]]
    _check("tie between classes 1 and 3",
           label_pixel(80, 120, 50, 70, 50, 32, 32, weights, [0, 0, 0]), 1)
    _check("tie between classes 2 and 3",
           label_pixel(80, 120, 50, 70, 50, 32, 32, [[0] * 6, [1, 0, 0, 0, 0, 0], [1, 0, 0, 0, 0, 0]],
                       [0, 49, 49]), 2)
    _check("all scores at their thresholds",
           label_pixel(80, 120, 50, 70, 50, 32, 32, weights, [50, 40, 50]), 0)
    _check("one score above its threshold",
           label_pixel(80, 120, 50, 70, 50, 32, 32, weights, [50, 39, 50]), 2)
    _check("reset weights give background", label_pixel(255, 0, 0, 255, 255, 63, 0, zero, [0, 0, 0]), 0)
    _check("highest score wins",
           label_pixel(80, 120, 50, 70, 50, 32, 32,
                       [[-128, 127, 0, 0, 0, 0], [0, 127, 0, 0, 0, 0], [127, 0, 0, 0, 0, 0]], [-10**5, 0, 0]), 2)
    _check("negative score above a negative threshold",
           label_pixel(80, 120, 50, 70, 50, 32, 32,
                       [[-128, -128, -128, -128, -128, -128], zero[0], zero[0]], [-40000, 0, 0]), 1)

    model = SliceModel()
    for c in range(COLUMNS):
        model.set_gain(c, 256 | (512 << 10) | (1023 << 20))
    model.write_cfg(0x400, 0x00000001)
    model.write_cfg(0x408, (-1) & 0x7FFFF)
    _check("threshold reads sign-extended", model.read_cfg(0x408), 0xFFFFFFFF)
    _check("unmapped register", model.read_cfg(0x406), 0)
    model.write_cfg(0x40C, 0)
    _check("pending after commit", model.read_cfg(0x40C), 1)
    flat = [(400, 400)] * PAIRS
    for illumination in (BF, DF, TR, BF):
        _check("no labels on line %d" % illumination, model.line(make_tag(illumination), flat), None)
    _check("pending until a label line", model.read_cfg(0x40C), 1)
    labels = model.line(make_tag(DF, 1, 0, 63), flat)
    _check("commit applied at the label line", labels, [1] * COLUMNS)
    _check("pending cleared", model.read_cfg(0x40C), 0)

    late = SliceModel()
    for c in range(COLUMNS):
        late.set_gain(c, 256)
    pixels = late.correct_line(BF, [(400, 400)] * PAIRS, {10: (5, 512), 11: (6, 512)})
    _check("late gain write from its first pair on", pixels[10:12], [200, 100])
    late.line(make_tag(BF), [(400, 400)] * PAIRS, {11: (6, 512)})
    _check("late gain write kept for the next line", late.gain[11], 512)


def _self_test_fails_on_wrong_value():
    try:
        _check("deliberately wrong expectation", correct(1023, 256), 254)
    except AssertionError as error:
        print("ok   a wrong expected value is caught (%s)" % error)
        return
    raise SystemExit("self-test accepted a wrong expected value")


if __name__ == "__main__":
    _self_test()
    _self_test_fails_on_wrong_value()
    print("model self-test passed")
