from collections import Counter
from dataclasses import dataclass, field

ROWS = 32
COLUMNS = 16
PIXELS = ROWS * COLUMNS
CHORDS = 64
PARTITIONS = 4
PIXELS_PER_PARTITION = PIXELS // PARTITIONS


# NUMBER FORMATS

# Counts of clamped results by quantity, for checking what a case exercises.
saturations = Counter()


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def check_width(value, bits, what):
    if not fits(value, bits):
        raise OverflowError(f"{what} = {value} does not fit {bits} bits")
    return value


def sat(value, bits, what=None):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if what is not None and not low <= value <= high:
        saturations[what] += 1
    return max(low, min(high, value))


def sat_16(value, what=None):
    return sat(value, 16, what)


def sat_32(value, what=None):
    return sat(value, 32, what)


def asr(value, amount):
    return value >> amount


def s16(word):
    return word >> 16


def signed(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def lzc42(value):
    assert 0 < value < (1 << 42)
    return 42 - value.bit_length()


# STEP SIZE

def step(numerator, denominator):
    if numerator == 0 or denominator <= 0:
        return (0, 0)
    check_width(numerator, 42, "step numerator")
    check_width(denominator, 42, "step denominator")
    ln = lzc42(numerator)
    ld = lzc42(denominator)
    nn = numerator << ln
    dn = denominator << ld
    qt = (nn << 25) // dn
    assert (1 << 24) <= qt < (1 << 26)
    k = qt >> 25
    guarded = (qt >> 1) if k else (qt & ((1 << 25) - 1))
    mantissa = (guarded + 1) >> 1
    carry = 0
    if mantissa == 1 << 24:
        mantissa = 1 << 23
        carry = 1
    exponent = ld - ln + k + carry - 24
    return (mantissa, exponent)


def scale(step_size, word):
    mantissa, exponent = step_size
    product = mantissa * word
    if exponent >= 0:
        return sat_32(product << exponent, "scale")
    return sat_32(product >> -exponent, "scale")


# PROJECTIONS

def partition_slice(k):
    return range(k * PIXELS_PER_PARTITION, (k + 1) * PIXELS_PER_PARTITION)


class Geometry:
    def __init__(self, coefficients):
        assert len(coefficients) == CHORDS
        for row in coefficients:
            assert len(row) == PIXELS
            assert all(0 <= t <= 0xFFFF for t in row)
        self.t = [list(row) for row in coefficients]
        self.by_chord = []
        for row in self.t:
            self.by_chord.append([[(p, row[p]) for p in partition_slice(k) if row[p]]
                                  for k in range(PARTITIONS)])
        self.by_pixel = [[(c, self.t[c][p]) for c in range(CHORDS) if self.t[c][p]]
                         for p in range(PIXELS)]

    @classmethod
    def uniform(cls, value=0xFFFF):
        return cls([[value] * PIXELS for _ in range(CHORDS)])

    def window_words(self):
        words = []
        for p in range(PIXELS):
            for c in range(0, CHORDS, 2):
                words.append(self.t[c][p] | (self.t[c + 1][p] << 16))
        return words


def forward(geometry, v):
    operand = [s16(word) for word in v]
    q = []
    for c in range(CHORDS):
        total = 0
        for terms in geometry.by_chord[c]:
            partial = sum(t * operand[p] for p, t in terms)
            total += check_width(partial, 40, "projection partial")
        q.append(check_width(total, 42, "Q"))
    return q


def chord_values_restart(b, q, proj_shift):
    differences = [check_width(b[c] - q[c], 43, "b - Q") for c in range(CHORDS)]
    return [sat_16(asr(value, proj_shift), "c16 restart") for value in differences]


def chord_values_iteration(q, proj_shift):
    return [sat_16(asr(q[c], proj_shift), "c16 iteration") for c in range(CHORDS)]


def back(geometry, c16):
    return [check_width(sum(t * c16[c] for c, t in terms), 40, "B")
            for terms in geometry.by_pixel]


# SMOOTHING STENCIL

def stencil(v, w, stencil_shift):
    s = [s16(word) for word in v]
    hs = []
    for p in range(PIXELS):
        row, col = divmod(p, COLUMNS)
        h = 0
        if col < COLUMNS - 1:
            h += w[p] * (s[p] - s[p + 1])
        if col > 0:
            h += w[p - 1] * (s[p] - s[p - 1])
        if row < ROWS - 1:
            h += w[p] * (s[p] - s[p + COLUMNS])
        if row > 0:
            h += w[p - COLUMNS] * (s[p] - s[p - COLUMNS])
        check_width(h, 35, "H")
        hs.append(sat_32(asr(h, stencil_shift), "hs"))
    return hs


def weights(x, w_num, x_min):
    w = [w_num // max(s16(word), x_min) for word in x]
    saturations["w"] += sum(1 for value in w if value > 65535)
    return [min(65535, value) for value in w]


# DOT PRODUCTS

def dot(u, v):
    total = 0
    for k in range(PARTITIONS):
        partial = sum(s16(u[p]) * s16(v[p]) for p in partition_slice(k))
        total += check_width(partial, 40, "dot product partial")
    return check_width(total, 42, "dot product")


# CONFIGURATION

def clamp_shift(value):
    return min(value, 42)


@dataclass
class Config:
    iter_cfg: int = 0x36
    rr_thresh: int = 0
    shifts: int = 0x00100C10
    x_min: int = 1
    w_num: int = 0x00010000
    x_init: int = 0x00010000

    @property
    def iterations(self):
        return self.iter_cfg & 0xF

    @property
    def restarts(self):
        return max(1, (self.iter_cfg >> 4) & 0xF)

    @property
    def proj_shift(self):
        return clamp_shift(self.shifts & 0x3F)

    @property
    def back_shift(self):
        return clamp_shift((self.shifts >> 8) & 0x3F)

    @property
    def stencil_shift(self):
        return clamp_shift((self.shifts >> 16) & 0x3F)

    @property
    def x_min_value(self):
        return max(1, self.x_min & 0x7FFF)

    @property
    def x_init_value(self):
        return signed(self.x_init, 32)

    @staticmethod
    def make_iter_cfg(iterations, restarts):
        return (iterations & 0xF) | ((restarts & 0xF) << 4)

    @staticmethod
    def make_shifts(proj_shift, back_shift, stencil_shift):
        return proj_shift | (back_shift << 8) | (stencil_shift << 16)


# FRAME SEQUENCE

@dataclass
class Frame:
    x: list
    iter_count: int
    rr: int
    converged: bool
    projection: list
    rr_trace: list = field(default_factory=list)

    @property
    def rr_last(self):
        return min(self.rr, 0xFFFFFFFF)

    def beats(self):
        return output_beats(self.x)

    def status(self):
        return [self.iter_count, self.rr_last, int(self.converged)]


def restart_residual(geometry, b, x, w, config):
    q = forward(geometry, x)
    c16 = chord_values_restart(b, q, config.proj_shift)
    hs = stencil(x, w, config.stencil_shift)
    projected = back(geometry, c16)
    r = [sat_32(check_width(asr(projected[p], config.back_shift) - hs[p], 41, "r sum"), "r")
         for p in range(PIXELS)]
    return q, r


def direction_product(geometry, d, w, config):
    q = forward(geometry, d)
    c16 = chord_values_iteration(q, config.proj_shift)
    hs = stencil(d, w, config.stencil_shift)
    projected = back(geometry, c16)
    return [sat_32(check_width(asr(projected[p], config.back_shift) + hs[p], 41, "q sum"), "q")
            for p in range(PIXELS)]


def run_frame(geometry, b, x, config):
    assert len(b) == CHORDS
    b = [signed(word, 32) for word in b]
    x = list(x)
    iter_count = 0
    trace = []
    projection = None
    rr = None

    for _ in range(config.restarts):
        w = weights(x, config.w_num, config.x_min_value)
        projection, r = restart_residual(geometry, b, x, w, config)
        d = list(r)
        rr = dot(r, r)
        trace.append(("restart", rr))
        if rr <= config.rr_thresh:
            return Frame(x, iter_count, rr, True, projection, trace)

        beta = (0, 0)
        for _ in range(config.iterations):
            d = [sat_32(r[p] + scale(beta, d[p]), "d") for p in range(PIXELS)]
            q = direction_product(geometry, d, w, config)
            dq = dot(d, q)
            alpha = step(rr, dq)
            x = [sat_32(x[p] + scale(alpha, d[p]), "x") for p in range(PIXELS)]
            r = [sat_32(r[p] - scale(alpha, q[p]), "r update") for p in range(PIXELS)]
            iter_count += 1
            rr_new = dot(r, r)
            trace.append(("update", rr_new))
            if rr_new <= config.rr_thresh:
                return Frame(x, iter_count, rr_new, True, projection, trace)
            beta = step(rr_new, rr)
            rr = rr_new

    return Frame(x, iter_count, rr, False, projection, trace)


def run_frames(geometry, chord_frames, config, x=None):
    if x is None:
        x = [config.x_init_value] * PIXELS
    frames = []
    for b in chord_frames:
        frame = run_frame(geometry, b, x, config)
        frames.append(frame)
        x = frame.x
    return frames


# EMISSIVITY OUTPUT

def output_beats(x):
    beats = [unsigned(x[2 * i], 32) | (unsigned(x[2 * i + 1], 32) << 32)
             for i in range(PIXELS // 2)]
    beats.append(unsigned(sum(x), 64))
    return beats


# MEMORY BIST

MARCH_C_MINUS = [
    ("up", [("w", 0)]),
    ("up", [("r", 0), ("w", 1)]),
    ("up", [("r", 1), ("w", 0)]),
    ("down", [("r", 0), ("w", 1)]),
    ("down", [("r", 1), ("w", 0)]),
    ("up", [("r", 0)]),
]

SIGNATURE_POLY = {64: 0x1B, 32: 0x00400007}

MACROS = {"512x64": (512, 64), "256x32": (256, 32), "64x64": (64, 64)}


def signature_next(signature, data, width):
    top = signature >> (width - 1)
    shifted = (signature << 1) & ((1 << width) - 1)
    return shifted ^ (SIGNATURE_POLY[width] if top else 0) ^ data


def march_reads(words, width):
    ones = (1 << width) - 1
    memory = [None] * words
    reads = []
    for direction, operations in MARCH_C_MINUS:
        addresses = range(words) if direction == "up" else range(words - 1, -1, -1)
        for address in addresses:
            for operation, background in operations:
                value = ones if background else 0
                if operation == "w":
                    memory[address] = value
                else:
                    assert memory[address] == value
                    reads.append(memory[address])
    return reads


def march_signature(words, width, reads=None):
    if reads is None:
        reads = march_reads(words, width)
    signature = 0
    for data in reads:
        signature = signature_next(signature, data, width)
    return signature


def expected_signatures():
    return {name: march_signature(words, width) for name, (words, width) in MACROS.items()}
