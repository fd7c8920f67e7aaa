import argparse
from fractions import Fraction
from math import isqrt
from pathlib import Path

import bti_model as bm

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Length 1 maps to 46340, so the longest path (a pixel diagonal) stays below 65536.
UNIT_LENGTH = 46340


# GEOMETRY

def clip_interval(origin, direction, low, high, interval):
    start, end = interval
    if direction == 0:
        return interval if low <= origin <= high else None
    t_low = (low - origin) / direction
    t_high = (high - origin) / direction
    if t_low > t_high:
        t_low, t_high = t_high, t_low
    start = max(start, t_low)
    end = min(end, t_high)
    return (start, end) if start < end else None


def path_length(pinhole, target, col, row):
    dx = target[0] - pinhole[0]
    dy = target[1] - pinhole[1]
    interval = (Fraction(-10**6), Fraction(10**6))
    interval = clip_interval(pinhole[0], dx, col, col + 1, interval)
    if interval is None:
        return 0
    interval = clip_interval(pinhole[1], dy, row, row + 1, interval)
    if interval is None:
        return 0
    span = interval[1] - interval[0]
    squared = span * span * (dx * dx + dy * dy) * UNIT_LENGTH * UNIT_LENGTH
    return isqrt(squared.numerator * squared.denominator) // squared.denominator


def perimeter_point(corners, distance):
    for start, end in zip(corners, corners[1:]):
        length = abs(end[0] - start[0]) + abs(end[1] - start[1])
        if distance <= length:
            fraction = distance / length
            return (start[0] + (end[0] - start[0]) * fraction,
                    start[1] + (end[1] - start[1]) * fraction)
        distance -= length
    raise ValueError("distance beyond the walls")


def fan(pinhole, corners, count):
    walls = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(corners, corners[1:]))
    return [(pinhole, perimeter_point(corners, walls * Fraction(2 * j + 1, 2 * count)))
            for j in range(count)]


def camera_chords():
    width = Fraction(bm.COLUMNS)
    height = Fraction(bm.ROWS)
    side = fan((width + Fraction(3, 2), height / 2),
               [(width, 0), (0, 0), (0, height), (width, height)], 32)
    top = fan((width / 2, Fraction(-2)),
              [(0, 0), (0, height), (width, height), (width, 0)], 32)
    return side + top


def fan_geometry():
    rows = []
    for pinhole, target in camera_chords():
        rows.append([path_length(pinhole, target, p % bm.COLUMNS, p // bm.COLUMNS)
                     for p in range(bm.PIXELS)])
    return bm.Geometry(rows)


# PHANTOMS

def pixel_centre(p):
    return 2 * (p % bm.COLUMNS) + 1, 2 * (p // bm.COLUMNS) + 1


def ring_phantom(amplitude):
    x = []
    for p in range(bm.PIXELS):
        u, v = pixel_centre(p)
        radius = (u - 16) ** 2 * 16 + (v - 32) ** 2 * 4
        inside = 12 ** 2 * 16 <= radius <= 15 ** 2 * 16
        x.append(amplitude if inside else 0)
    return x


def blob_phantom(amplitude, centre=(16, 32), size=12):
    x = []
    for p in range(bm.PIXELS):
        u, v = pixel_centre(p)
        distance = (u - centre[0]) ** 2 + (v - centre[1]) ** 2 // 4
        x.append(amplitude * max(0, size * size - distance) // (size * size))
    return x


def words_from_levels(levels):
    return [level << 16 for level in levels]


def chords_of(geometry, levels):
    q = bm.forward(geometry, words_from_levels(levels))
    return [bm.check_width(value, 32, "chord") for value in q]


# CASES

WORKLOAD = bm.Config(
    iter_cfg=bm.Config.make_iter_cfg(6, 3),
    rr_thresh=0,
    shifts=bm.Config.make_shifts(16, 4, 0),
    x_min=20,
    w_num=0x00040000,
    x_init=0x00010000,
)

# Chosen so that the cold frame converges at its fourth update pass and the
# two warm frames of the moving blob at their second.
PARTIAL_THRESHOLD = 350000

FULL_SCALE_STALL = 70000


def config_with(**changes):
    fields = dict(WORKLOAD.__dict__)
    fields.update(changes)
    return bm.Config(**fields)


def full_scale_chords():
    return [0x7FFFFFFF if c % 2 else 0x80000000 for c in range(bm.CHORDS)]


def define_cases(geometry):
    ring = chords_of(geometry, ring_phantom(1000))
    blob = chords_of(geometry, blob_phantom(1000))
    drift = [chords_of(geometry, blob_phantom(1000, (16 + 2 * k, 32 + 2 * k))) for k in range(3)]
    small = chords_of(geometry, blob_phantom(100))
    partial = config_with(rr_thresh=PARTIAL_THRESHOLD)
    full_scale = bm.Config(
        iter_cfg=bm.Config.make_iter_cfg(6, 3),
        rr_thresh=0,
        shifts=bm.Config.make_shifts(0, 0, 0),
        x_min=1,
        w_num=0xFFFFFFFF,
        x_init=0x7FFFFFFF,
    )
    return {
        "workload": (WORKLOAD, 0, 0, [ring, ring]),
        "partial": (partial, 0, 0, drift),
        "stall": (WORKLOAD, 0, FULL_SCALE_STALL, [ring, blob]),
        "zero": (config_with(x_init=0), 0, 0, [[0] * bm.CHORDS] * 2),
        "fullscale": (full_scale, 1, 0, [full_scale_chords()]),
        "idle": (partial, 0, 0, [blob]),
        "reset": (config_with(iter_cfg=bm.Config.make_iter_cfg(4, 1)), 0, 0, [small, small]),
    }


# FILES

def hex_lines(values, digits):
    mask = (1 << (4 * digits)) - 1
    return "".join(f"{value & mask:0{digits}x}\n" for value in values)


def config_words(config, frames, geometry_select, stall):
    return [config.iter_cfg, config.rr_thresh, config.shifts, config.x_min, config.w_num,
            config.x_init, frames, geometry_select, stall, 0]


def case_files(name, config, geometry_select, stall, chord_frames, geometries):
    frames = bm.run_frames(geometries[geometry_select], chord_frames, config)
    beats = [beat for frame in frames for beat in frame.beats()]
    status = [word for frame in frames for word in frame.status()]
    files = {
        f"{name}/config.hex": hex_lines(
            config_words(config, len(chord_frames), geometry_select, stall), 8),
        f"{name}/chords.hex": hex_lines([word for b in chord_frames for word in b], 8),
        f"{name}/expected.hex": hex_lines(beats, 16),
        f"{name}/status.hex": hex_lines(status, 8),
    }
    return files, frames


def generate():
    geometry = fan_geometry()
    geometries = {0: geometry, 1: bm.Geometry.uniform()}
    files = {"geometry.hex": hex_lines(geometry.window_words(), 8)}
    signatures = bm.expected_signatures()
    files["mbist_signatures.hex"] = hex_lines(
        [signatures["512x64"], signatures["256x32"], signatures["64x64"]], 16)
    results = {}
    for name, (config, geometry_select, stall, chord_frames) in define_cases(geometry).items():
        case, frames = case_files(name, config, geometry_select, stall, chord_frames, geometries)
        files.update(case)
        results[name] = frames
    return files, results


def stale_files(files, directory):
    stale = []
    for relative, text in sorted(files.items()):
        path = directory / relative
        if not path.exists() or path.read_text() != text:
            stale.append(relative)
    return stale


def main():
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases.")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files instead of writing")
    args = parser.parse_args()

    files, results = generate()
    if args.check:
        stale = stale_files(files, args.out)
        for relative in stale:
            print(f"stale: {relative}")
        raise SystemExit(1 if stale else 0)

    for relative, text in files.items():
        path = args.out / relative
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)

    for name, frames in results.items():
        for index, frame in enumerate(frames):
            trace = " ".join(str(rr) for _, rr in frame.rr_trace)
            print(f"{name} frame {index}: passes {frame.iter_count} rr_last {frame.rr_last} "
                  f"converged {int(frame.converged)} rr {trace}")


if __name__ == "__main__":
    main()
