import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import bti_model as bm  # noqa: E402
import gen_cases  # noqa: E402

CASES = ROOT / "tests" / "cases"


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


# STEP SIZE

def radix4_quotient(nn, dn):
    divisor = 2 * dn
    remainder = nn
    quotient = 0
    for _ in range(13):
        remainder <<= 2
        digit = 0
        while remainder >= divisor:
            remainder -= divisor
            digit += 1
        assert digit <= 3
        quotient = (quotient << 2) | digit
    return quotient


def random_positive(rnd, limit_bits):
    bits = rnd.randint(1, limit_bits)
    return rnd.randint(1 << (bits - 1), (1 << bits) - 1)


def test_step_against_exact_division():
    rnd = random.Random(1)
    for _ in range(20000):
        n = random_positive(rnd, 41)
        d = random_positive(rnd, 41)
        mantissa, exponent = bm.step(n, d)
        assert (1 << 23) <= mantissa < (1 << 24)
        assert -65 <= exponent <= 18
        ulp = Fraction(2) ** exponent
        error = mantissa * ulp - Fraction(n, d)
        assert abs(error) < ulp
        assert -ulp / 2 < error <= ulp / 2


def test_step_quotient_matches_radix4_division():
    rnd = random.Random(2)
    for _ in range(2000):
        n = random_positive(rnd, 41)
        d = random_positive(rnd, 41)
        nn = n << bm.lzc42(n)
        dn = d << bm.lzc42(d)
        assert radix4_quotient(nn, dn) == (nn << 25) // dn


@pytest.mark.parametrize("value", [1, 2, 3, 1000, (1 << 23) + 1, (1 << 39), (1 << 41) - 1])
def test_step_equal_operands_is_one(value):
    assert bm.step(value, value) == (1 << 23, -23)


@pytest.mark.parametrize("n, d", [(0, 5), (0, 0), (0, -3), (7, 0), (7, -1),
                                  ((1 << 41) - 1, -(1 << 41))])
def test_step_zero_cases(n, d):
    assert bm.step(n, d) == (0, 0)


def test_step_rounding_carry():
    mantissa, exponent = bm.step((1 << 41) - 1, 1 << 40)
    assert (mantissa, exponent) == (1 << 23, -22)


def test_step_exponent_extremes():
    assert bm.step((1 << 41) - 1, 1) == (1 << 23, 18)
    assert bm.step(1, (1 << 41) - 1) == (1 << 23, -64)


# NUMBER FORMATS

def test_saturation_limits():
    assert bm.sat_32(1 << 31) == (1 << 31) - 1
    assert bm.sat_32(-(1 << 31) - 1) == -(1 << 31)
    assert bm.sat_32((1 << 31) - 1) == (1 << 31) - 1
    assert bm.sat_32(-(1 << 31)) == -(1 << 31)
    assert bm.sat_16(40000) == 32767
    assert bm.sat_16(-40000) == -32768
    assert bm.sat_16(-32768) == -32768


def test_shift_is_floor():
    assert bm.asr(-1, 5) == -1
    assert bm.asr(-(1 << 42), 42) == -1
    assert bm.asr(-5, 1) == -3
    assert bm.asr(5, 1) == 2
    assert bm.asr((1 << 41) - 1, 42) == 0
    assert bm.s16(-1) == -1
    assert bm.s16(0xFFFF) == 0
    assert bm.s16(-65536) == -1
    assert bm.s16(-65537) == -2
    assert bm.s16(-(1 << 31)) == -32768
    assert bm.s16((1 << 31) - 1) == 32767


def test_scale_shifts_and_saturates():
    assert bm.scale((0, 0), (1 << 31) - 1) == 0
    assert bm.scale((1 << 23, -23), -(1 << 31)) == -(1 << 31)
    assert bm.scale((1 << 23, -24), -1) == -1
    assert bm.scale((1 << 23, -24), 1) == 0
    assert bm.scale((1 << 23, -24), -3) == -2
    assert bm.scale((1 << 23, 0), 256) == (1 << 31) - 1
    assert bm.scale((1 << 23, 0), -256) == -(1 << 31)
    assert bm.scale(((1 << 24) - 1, 18), (1 << 31) - 1) == (1 << 31) - 1
    assert bm.scale(((1 << 24) - 1, -65), -(1 << 31)) == -1


def test_register_decoding():
    config = bm.Config(iter_cfg=0x05, shifts=0x003F2B2A, x_min=0x8000, x_init=0xFFFFFFFF)
    assert config.iterations == 5
    assert config.restarts == 1
    assert (config.proj_shift, config.back_shift, config.stencil_shift) == (42, 42, 42)
    assert config.x_min_value == 1
    assert config.x_init_value == -1
    default = bm.Config()
    assert (default.iterations, default.restarts) == (6, 3)
    assert (default.proj_shift, default.back_shift, default.stencil_shift) == (16, 12, 16)


# GRADIENT WEIGHTS

@pytest.mark.parametrize("word, w_num, x_min, expected", [
    (7 << 16, 100, 1, 14),
    ((7 << 16) + 0xFFFF, 100, 1, 14),
    (-1, 100, 3, 33),
    (-(1 << 31), 100, 3, 33),
    (0, 100, 1, 100),
    (2 << 16, 100, 5, 20),
    (6 << 16, 100, 5, 16),
    (1 << 16, 0xFFFFFFFF, 1, 65535),
    (32767 << 16, 0xFFFFFFFF, 1, 65535),
    (32767 << 16, 65535 * 32767, 1, 65535),
    (32767 << 16, 65536 * 32767, 1, 65535),
    (32767 << 16, 65536 * 32767 - 1, 1, 65535),
    (32767 << 16, 65535 * 32767 - 1, 1, 65534),
    (1 << 16, 0, 1, 0),
])
def test_weights(word, w_num, x_min, expected):
    assert bm.weights([word], w_num, x_min) == [expected]


# SMOOTHING STENCIL

def quadratic(u, hv):
    return sum(bm.s16(a) * b for a, b in zip(u, hv))


def test_stencil_symmetric_and_semidefinite():
    rnd = random.Random(3)
    for _ in range(20):
        w = [rnd.randrange(65536) for _ in range(bm.PIXELS)]
        x = [rnd.randrange(-2000, 2000) << 16 | rnd.randrange(65536) for _ in range(bm.PIXELS)]
        y = [rnd.randrange(-2000, 2000) << 16 for _ in range(bm.PIXELS)]
        hx = bm.stencil(x, w, 0)
        hy = bm.stencil(y, w, 0)
        assert all(abs(value) < (1 << 31) - 1 for value in hx + hy)
        assert quadratic(x, hy) == quadratic(y, hx)
        assert quadratic(x, hx) >= 0


def test_stencil_of_flat_vector_is_zero():
    w = [65535] * bm.PIXELS
    assert bm.stencil([-(1 << 31)] * bm.PIXELS, w, 0) == [0] * bm.PIXELS


def edges_of(p):
    row, col = divmod(p, bm.COLUMNS)
    edges = []
    if col < bm.COLUMNS - 1:
        edges.append((p + 1, p))
    if col > 0:
        edges.append((p - 1, p - 1))
    if row < bm.ROWS - 1:
        edges.append((p + bm.COLUMNS, p))
    if row > 0:
        edges.append((p - bm.COLUMNS, p - bm.COLUMNS))
    return edges


@pytest.mark.parametrize("p", [0, 15, 16 * 31, 511, 16 * 7 + 3, 16 * 8 + 3, 16 * 23 + 15,
                               16 * 24, 200])
def test_stencil_impulse_at_corners_and_partition_edges(p):
    rnd = random.Random(p)
    w = [rnd.randrange(1, 1000) for _ in range(bm.PIXELS)]
    v = [0] * bm.PIXELS
    v[p] = 1 << 16
    hs = bm.stencil(v, w, 0)
    expected = [0] * bm.PIXELS
    for neighbor, owner in edges_of(p):
        expected[p] += w[owner]
        expected[neighbor] -= w[owner]
    assert hs == expected


def test_stencil_shift_and_saturation():
    w = [65535] * bm.PIXELS
    v = [(32767 << 16) if (p // 16 + p % 16) % 2 else -(1 << 31) for p in range(bm.PIXELS)]
    hs = bm.stencil(v, w, 0)
    assert max(hs) == (1 << 31) - 1
    assert min(hs) == -(1 << 31)
    assert bm.stencil(v, w, 4)[200] == (-4 * 65535 * 65535) >> 4
    assert bm.stencil(v, w, 42)[201] == 0
    assert bm.stencil(v, w, 42)[200] == -1


# PROJECTIONS AND OUTPUT

def test_sparse_projection_matches_dense_sums():
    rnd = random.Random(4)
    rows = [[rnd.choice([0, 0, 0, rnd.randrange(65536)]) for _ in range(bm.PIXELS)]
            for _ in range(bm.CHORDS)]
    geometry = bm.Geometry(rows)
    v = [rnd.randrange(-(1 << 31), 1 << 31) for _ in range(bm.PIXELS)]
    q = bm.forward(geometry, v)
    assert q == [sum(rows[c][p] * bm.s16(v[p]) for p in range(bm.PIXELS)) for c in range(bm.CHORDS)]
    c16 = [rnd.randrange(-32768, 32768) for _ in range(bm.CHORDS)]
    assert bm.back(geometry, c16) == [sum(rows[c][p] * c16[c] for c in range(bm.CHORDS))
                                      for p in range(bm.PIXELS)]


def test_geometry_window_packing():
    rows = [[(c << 9 | p) & 0xFFFF for p in range(bm.PIXELS)] for c in range(bm.CHORDS)]
    words = bm.Geometry(rows).window_words()
    assert len(words) == 16384
    for p, c in [(0, 0), (5, 62), (511, 32), (130, 17)]:
        word = words[32 * p + c // 2]
        assert (word >> (16 * (c % 2))) & 0xFFFF == rows[c][p]


def test_output_beats():
    x = [p - 256 for p in range(bm.PIXELS)]
    x[0] = -(1 << 31)
    x[1] = (1 << 31) - 1
    beats = bm.output_beats(x)
    assert len(beats) == 257
    assert beats[0] == 0x7FFFFFFF_80000000
    assert beats[1] == ((3 - 256) & 0xFFFFFFFF) << 32 | ((2 - 256) & 0xFFFFFFFF)
    assert beats[256] == sum(x) & 0xFFFFFFFFFFFFFFFF
    assert bm.output_beats([-1] * bm.PIXELS)[256] == (-512) & 0xFFFFFFFFFFFFFFFF


# MEMORY BIST

TAPS = {64: [4, 3, 1, 0], 32: [22, 2, 1, 0]}


def signature_bitwise(signature, data, width):
    top = (signature >> (width - 1)) & 1
    result = 0
    for bit in range(width):
        previous = (signature >> (bit - 1)) & 1 if bit else 0
        feedback = top if bit in TAPS[width] else 0
        result |= (previous ^ feedback ^ ((data >> bit) & 1)) << bit
    return result


@pytest.mark.parametrize("width", [64, 32])
def test_signature_rule_against_bitwise_reference(width):
    assert bm.SIGNATURE_POLY[width] == sum(1 << tap for tap in TAPS[width])
    rnd = random.Random(width)
    signature = reference = 0
    for _ in range(3000):
        data = rnd.choice([0, (1 << width) - 1, rnd.getrandbits(width)])
        signature = bm.signature_next(signature, data, width)
        reference = signature_bitwise(reference, data, width)
        assert signature == reference


def test_march_read_order():
    reads = bm.march_reads(8, 32)
    ones = 0xFFFFFFFF
    assert reads == [0] * 8 + [ones] * 8 + [0] * 8 + [ones] * 8 + [0] * 8


def test_expected_signatures_file():
    expected = []
    for name in ["512x64", "256x32", "64x64"]:
        words, width = bm.MACROS[name]
        signature = 0
        for data in bm.march_reads(words, width):
            signature = signature_bitwise(signature, data, width)
        expected.append(signature)
    assert read_hex(CASES / "mbist_signatures.hex") == expected
    assert expected[1] < (1 << 32)


def test_signature_catches_a_single_bit_error():
    reads = bm.march_reads(256, 32)
    good = bm.march_signature(256, 32, reads)
    for index in [0, 300, len(reads) - 1]:
        bad = list(reads)
        bad[index] ^= 1 << 17
        assert bm.march_signature(256, 32, bad) != good


# FRAMES

def load_case(name):
    config_words = read_hex(CASES / name / "config.hex")
    config = bm.Config(*config_words[:6])
    frame_count = config_words[6]
    chords = read_hex(CASES / name / "chords.hex")
    frames = [chords[64 * k:64 * (k + 1)] for k in range(frame_count)]
    if config_words[7]:
        geometry = bm.Geometry.uniform()
    else:
        words = read_hex(CASES / "geometry.hex")
        rows = [[(words[32 * p + c // 2] >> (16 * (c % 2))) & 0xFFFF for p in range(bm.PIXELS)]
                for c in range(bm.CHORDS)]
        geometry = bm.Geometry(rows)
    return config, geometry, frames, config_words


@pytest.fixture(scope="module")
def workload():
    config, geometry, frames, _ = load_case("workload")
    return bm.run_frames(geometry, frames, config)


def test_workload_reduces_rr(workload):
    cold = workload[0]
    assert cold.iter_count == 18
    restarts = [index for index, (kind, _) in enumerate(cold.rr_trace) if kind == "restart"]
    assert len(restarts) == 3
    for start, end in zip(restarts, restarts[1:] + [len(cold.rr_trace)]):
        assert cold.rr_trace[end - 1][1] < cold.rr_trace[start][1] / 10
    assert cold.rr_trace[-1][1] < cold.rr_trace[0][1] / 10000
    warm = workload[1]
    assert warm.rr_trace[0][1] < cold.rr_trace[0][1] / 100


def test_workload_resembles_phantom(workload):
    phantom = gen_cases.ring_phantom(1000)
    image = [bm.s16(word) for word in workload[1].x]
    inside = [image[p] for p in range(bm.PIXELS) if phantom[p]]
    outside = [image[p] for p in range(bm.PIXELS) if not phantom[p]]
    assert sum(inside) / len(inside) > 2 * sum(outside) / len(outside)


@pytest.mark.parametrize("name", ["workload", "partial", "stall", "zero", "fullscale", "idle",
                                  "reset"])
def test_case_files_match_model(name):
    config, geometry, frames, config_words = load_case(name)
    assert len(config_words) == 10
    results = bm.run_frames(geometry, frames, config)
    beats = [beat for frame in results for beat in frame.beats()]
    status = [word for frame in results for word in frame.status()]
    assert read_hex(CASES / name / "expected.hex") == beats
    assert read_hex(CASES / name / "status.hex") == status


def test_partial_frames_converge_in_a_quarter_of_the_budget():
    status = read_hex(CASES / "partial" / "status.hex")
    passes = status[0::3]
    assert all(1 <= count <= 4 for count in passes)
    assert status[2::3] == [1, 1, 1]


def test_full_scale_reaches_widest_values():
    config, geometry, frames, _ = load_case("fullscale")
    bm.saturations.clear()
    frame = bm.run_frames(geometry, frames, config)[0]
    assert max(abs(value) for value in frame.projection).bit_length() == 40
    assert frame.rr_trace[0][1] == 1 << 39
    for kind in ["c16 restart", "c16 iteration", "r", "q", "w"]:
        assert bm.saturations[kind] > 0


def test_generated_files_are_current():
    files, _ = gen_cases.generate()
    assert gen_cases.stale_files(files, CASES) == []
