#!/usr/bin/env python3
# ============================================================================
# generate_cases.py    testbench cases from the reference model
# ============================================================================

import argparse
import filecmp
import math
import os
import sys
import tempfile

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import pansharp_model as model

WIDTH = model.WIDTH
BANDS = model.BANDS
SEED = 20260

# The content is built with integer arithmetic only, so that the files come
# out the same on every platform and numpy version with the same generator.

# ============================================================================
# Content primitives
# ============================================================================


def box(data, radius, axis):
    """Mirrored running mean of width 2 radius + 1 along one axis."""
    pad = [(0, 0)] * data.ndim
    pad[axis] = (radius + 1, radius)
    padded = np.pad(data, pad, mode="reflect")
    total = np.cumsum(padded, axis=axis)
    upper = np.take(total, np.arange(2 * radius + 1, total.shape[axis]), axis=axis)
    lower = np.take(total, np.arange(0, total.shape[axis] - 2 * radius - 1), axis=axis)
    return (upper - lower) // (2 * radius + 1)


def blur(data, radii):
    for radius in radii:
        data = box(box(data, radius, 0), radius, 1)
    return data


def normalize(field, scale=1024):
    """Zero mean and an RMS of scale, in integers."""
    field = field - field.sum() // field.size
    rms = math.isqrt(int((field * field).sum()) // field.size)
    return field * scale // max(rms, 1)


def smooth(generator, shape, radius):
    noise = generator.integers(-4096, 4097, shape)
    return normalize(blur(noise, (radius, radius, radius)))


def fractal(generator, shape):
    """Sum of smooth fields at three scales, RMS 1024."""
    total = (4 * smooth(generator, shape, 20)
             + 2 * smooth(generator, shape, 7)
             + smooth(generator, shape, 2))
    return normalize(total)


def triangle(phase, period):
    """Triangle wave from -period/2 to period/2 over integer phase."""
    position = phase % period
    return np.abs(2 * position - period) - period // 2


def line_mask(shape, row, column, rise, run, half_width):
    """Pixels within half_width of the line through (row, column) along (rise, run)."""
    rows, columns = np.indices(shape)
    distance = np.abs((rows - row) * run - (columns - column) * rise)
    return distance <= half_width * math.isqrt(rise * rise + run * run)


def clip(data):
    return np.clip(data, 0, model.PIXEL_MAX).astype(np.int64)


def sense(generator, bands, pan_weights=(2, 3, 3, 2), pan_noise=6, ms_noise=3):
    """Pan and MS images of a scene given at pan resolution, bands last."""
    weights = np.array(pan_weights, dtype=np.int64)
    pan = (bands * weights).sum(axis=-1) // weights.sum()
    pan = clip(pan + generator.integers(-pan_noise, pan_noise + 1, pan.shape))

    # MS optics about 1.8 pan pixels wide, sampled on pan pixel (4m, 4n)
    low = np.stack([blur(bands[..., band], (1, 2, 1)) for band in range(BANDS)], axis=-1)
    ms = low[::4, ::4]
    ms = clip(ms + generator.integers(-ms_noise, ms_noise + 1, ms.shape))
    return pan, ms

# ============================================================================
# Scenes
# ============================================================================

# blue, green, red and near infrared
WATER      = (620, 540, 380, 220)
VEGETATION = (420, 760, 420, 2700)
SOIL       = (1100, 1380, 1700, 2100)
URBAN      = (1450, 1550, 1620, 1680)
ROAD       = (1850, 1900, 1950, 1980)
ROOF       = (2900, 3000, 3100, 3050)


def natural_scene(generator, height):
    shape = (height, WIDTH)
    terrain = fractal(generator, shape)
    moisture = fractal(generator, shape)
    rows, columns = np.indices(shape)

    # land cover
    cover = np.select([terrain < -1100, moisture > 250, moisture > -500],
                      [0, 1, 2], default=3)
    signatures = np.array([WATER, VEGETATION, SOIL, URBAN], dtype=np.int64)
    bands = signatures[cover]

    # relief shading and field rows
    bands = bands * (8192 + terrain[..., None]) // 8192
    rows_phase = 3 * rows + columns
    crop = (cover == 1) & (terrain > 0)
    bands[crop] += (30 * triangle(rows_phase, 10))[crop][:, None] * np.array([1, 2, 1, 6])

    # roads
    for _ in range(2):
        rise, run = generator.integers(-4, 5), generator.integers(1, 5)
        mask = line_mask(shape, generator.integers(0, height), generator.integers(0, WIDTH),
                         rise, run, 1)
        bands[mask] = ROAD

    # buildings with shadows to the south east
    for _ in range(14):
        top = generator.integers(-4, height)
        left = generator.integers(0, WIDTH - 4)
        size_rows, size_columns = generator.integers(3, 10, 2)
        if cover[np.clip(top, 0, height - 1), left] != 3:
            continue
        shadow = (rows >= top) & (rows < top + size_rows + 2) \
            & (columns >= left) & (columns < left + size_columns + 2)
        bands[shadow] = bands[shadow] * 2 // 5
        roof = (rows >= top) & (rows < top + size_rows) \
            & (columns >= left) & (columns < left + size_columns)
        bands[roof] = ROOF

    return bands + generator.integers(-10, 11, bands.shape)


def edge_scene(generator, height):
    shape = (height, WIDTH)
    rows, columns = np.indices(shape)
    level = 1200 + fractal(generator, shape) // 8

    # thin lines at the left edge
    level[:, 1] = 3600
    level[:, 4:6] = 300

    # horizontal bars and single lines in the top 24 lines
    bars = (rows < 24) & (columns >= 8) & (columns < 96)
    bar_level = np.where((rows // 3) % 2 == 0, 3400, 500)
    bar_level = np.where(rows == 1, 4000, bar_level)
    bar_level = np.where(rows % 7 == 5, 100, bar_level)
    level = np.where(bars, bar_level, level)
    per_line = generator.integers(200, 3900, height)
    level = np.where((rows < 24) & (columns >= 96) & (columns < 120), per_line[:, None], level)

    # checkerboards of 1 and 4 pixels below the bars
    fine = (rows >= 24) & (columns >= 8) & (columns < 48)
    level = np.where(fine, np.where((rows + columns) % 2, 3800, 300), level)
    coarse = (rows >= 24) & (columns >= 48) & (columns < 96)
    level = np.where(coarse, np.where((rows // 4 + columns // 4) % 2, 3500, 600), level)

    # vertical, horizontal and diagonal edges
    level = np.where((columns >= 120) & (columns < 180),
                     np.where(columns >= 150, 3300, 700), level)
    level = np.where((columns >= 180) & (columns < 216),
                     np.where(rows >= 13, 2900, 900), level)
    level = np.where(columns >= 216, np.where(2 * rows > columns - 216 + 10, 3700, 400), level)

    contrast = np.array([5, 7, 9, -8])
    offset = np.array([900, 700, 300, 3900])
    bands = offset + level[..., None] * contrast // 10
    return bands + generator.integers(-6, 7, bands.shape)

# ============================================================================
# Cases
# ============================================================================

DEFAULTS = (model.DEFAULT_GAIN_LIMIT, model.DEFAULT_VAR_FLOOR, model.DEFAULT_DEFAULT_GAIN)


def case_workload(generator):
    bands = natural_scene(generator, 128)
    pan, ms = sense(generator, bands)
    return [(pan[:64], ms[:16]) + DEFAULTS, (pan[64:], ms[16:]) + DEFAULTS]


def case_edges(generator):
    pan, ms = sense(generator, edge_scene(generator, 32))
    return [(pan, ms) + DEFAULTS]


def case_saturation(generator):
    shape = (16, WIDTH)
    rows, columns = np.indices(shape)
    checker = np.where((rows + columns) % 2, 4095, 0)
    blocks = generator.integers(0, 2, (2, 8)) * 4095
    blocks = np.repeat(np.repeat(blocks, 8, axis=0), 8, axis=1)

    pan = np.zeros(shape, dtype=np.int64)
    bands = np.zeros(shape + (BANDS,), dtype=np.int64)

    # checkerboard over bright and over dark MS
    pan[:, :64] = checker[:, :64]
    bands[:, :64] = (4000, 3950, 4095, 3900)
    pan[:, 64:128] = checker[:, 64:128]
    bands[:, 64:128] = (60, 0, 120, 30)

    # high-contrast blocks with MS contrast up to twice the pan contrast
    pan[:, 128:192] = blocks
    bands[:, 128:192] = np.clip(blocks[..., None] * np.array([1, 2, 2, 1])
                                - np.array([0, 2048, 2048, 0]), 0, 4095)
    bands[:, 128:192, 3] = 4095 - bands[:, 128:192, 3]

    # extremes with no detail
    pan[:8, 192:] = 4095
    bands[:8, 192:] = 4095

    low = np.stack([blur(bands[..., band], (1, 2, 1)) for band in range(BANDS)], axis=-1)
    ms = clip(low[::4, ::4])
    return [(clip(pan), ms) + DEFAULTS]


def case_flat_floor(generator):
    shape = (16, WIDTH)
    columns = np.indices(shape)[1]
    bands = np.zeros(shape + (BANDS,), dtype=np.int64)

    # exactly flat, then one-count noise, then a ramp that crosses the floor
    bands[:, :64] = (1500, 1600, 1400, 2200)
    bands[:, 64:128] = (2000, 1900, 2100, 1800)
    ramp = (columns - 128) * (columns - 128) // 48
    bands[:, 128:192] = (np.array([800, 900, 1000, 1100]) + ramp[..., None])[:, 128:192]
    bands[:, 192:] = natural_scene(generator, 16)[:, 192:]

    pan, ms = sense(generator, bands, pan_noise=0, ms_noise=0)
    pan[:, 64:128] += generator.integers(-1, 2, (16, 64))
    ms[:, 16:32] += generator.integers(-1, 2, (4, 16, BANDS))
    pan[:, :64] = 1500
    ms[:, :16] = (1500, 1600, 1400, 2200)
    return [(clip(pan), clip(ms), 0x4000, 0x1000, 0x0800)]


def case_negative_cov(generator):
    shape = (16, WIDTH)
    columns = np.indices(shape)[1]
    structure = fractal(generator, shape) + np.where(columns % 64 >= 32, 900, -900)
    bands = np.stack([1300 + structure * 6 // 10,
                      1500 + structure * 8 // 10,
                      2600 - structure * 9 // 10,
                      2000 + np.where(columns < 128, 1, -1) * structure * 7 // 10], axis=-1)
    pan, ms = sense(generator, bands, pan_weights=(3, 3, 0, 0))
    return [(pan, ms) + DEFAULTS]


def case_gain_limit(generator):
    shape = (16, WIDTH)
    columns = np.indices(shape)[1]
    structure = fractal(generator, shape) // 3
    bands = np.stack([1000 + structure * 8 // 10,
                      2000 + structure * 3,
                      1500 + structure * 2,
                      1900 + structure * 4 // 10], axis=-1)
    pan = 2000 + structure

    # nearly flat pan under a strongly varying band, so the gain saturates
    quiet = columns >= 192
    pan = np.where(quiet, 2000 + structure // 64, pan)
    bands[..., 3] = np.where(quiet, 2000 + structure, bands[..., 3])

    low = np.stack([blur(bands[..., band], (1, 2, 1)) for band in range(BANDS)], axis=-1)
    ms = clip(low[::4, ::4] + generator.integers(-2, 3, (4, 64, BANDS)))
    return [(clip(pan + generator.integers(-1, 2, shape)), ms, 0x1800, 0x40, 0x1000)]


def case_short_stripe(generator):
    pan, ms = sense(generator, natural_scene(generator, 12))
    return [(pan, ms) + DEFAULTS]


def case_mixed_heights(generator):
    # zero floor over an exactly flat area, so vare = 0 takes the default gain of 0
    pan, ms = sense(generator, natural_scene(generator, 12))
    pan[:, :64] = 900
    ms[:, :16] = (700, 800, 900, 1000)
    first = (pan, ms, 0x2000, 0x0000_0000, 0x0000)

    # 16 VAR_FLOOR needs 33 bits, and blocks push vare past it
    bands = natural_scene(generator, 20)
    blocks = generator.integers(0, 2, (2, 8)) * 3800 + 100
    blocks = np.repeat(np.repeat(blocks, 16, axis=0), 16, axis=1)[:20]
    bands[:, 128:] = blocks[..., None] * np.array([4, 5, 6, 3]) // 6
    pan, ms = sense(generator, bands)
    second = (pan, ms, 0xFFFF, 0x1000_0001, 0x1800)

    pan, ms = sense(generator, natural_scene(generator, 16))
    third = (pan, ms, 0x3000, 0x0000_0400, 0x0C00)
    return [first, second, third]


def case_line_limit(generator):
    # every line equal, so that the output of any height repeats the output
    # line of this 12-line stripe, which the testbench offers at 65,532 lines
    bands = natural_scene(generator, 12)
    pan, ms = sense(generator, bands)
    pan = np.repeat(pan[5:6], 12, axis=0)
    ms = np.repeat(ms[1:2], 3, axis=0)
    for height in (12, 64):
        out = model.sharpen(np.repeat(pan[:1], height, axis=0), np.repeat(ms[:1], height // 4, axis=0))
        if not (out == out[:1]).all() or not (out[0] == model.sharpen(pan, ms)[0]).all():
            raise RuntimeError(f"line limit case: output lines differ at height {height}")

    second = sense(generator, natural_scene(generator, 12))
    return [(pan, ms) + DEFAULTS, second + DEFAULTS]


# name: (builder, least count of each statistic)
CASES = {
    "workload":      (case_workload,      {"active": 1, "zero": 1}),
    "edges":         (case_edges,         {"active": 1}),
    "saturation":    (case_saturation,    {"low": 100, "high": 100, "floor": 100}),
    "flat_floor":    (case_flat_floor,    {"floor": 500, "vare0": 100, "active": 500}),
    "negative_cov":  (case_negative_cov,  {"zero": 4096}),
    "gain_limit":    (case_gain_limit,    {"limit": 1000, "clamp": 100}),
    "short_stripe":  (case_short_stripe,  {"active": 1}),
    "mixed_heights": (case_mixed_heights, {"vare0": 1, "floor": 1, "limit": 1, "active": 1}),
    "line_limit":    (case_line_limit,    {"active": 1}),
}

# ============================================================================
# Statistics
# ============================================================================

STATISTICS = ["pixels", "gain_min", "gain_max", "active", "floor", "vare0",
              "zero", "limit", "clamp", "s_neg", "s4_neg", "low", "high"]


def statistics(stripes):
    totals = dict.fromkeys(STATISTICS, 0)
    totals["gain_min"] = 1 << 16
    for pan, ms, gain_limit, var_floor, default_gain in stripes:
        values = model.intermediates(pan, ms, gain_limit, var_floor, default_gain)
        floor = values["floor"] == 1
        active = ~floor[..., None]
        positive = values["cove"] > 0
        totals["pixels"] += pan.size
        totals["gain_min"] = min(totals["gain_min"], int(values["gain"].min()))
        totals["gain_max"] = max(totals["gain_max"], int(values["gain"].max()))
        totals["active"] += int((~floor).sum())
        totals["floor"] += int(floor.sum())
        totals["vare0"] += int((values["vare"] == 0).sum())
        totals["zero"] += int((active & ~positive).sum())
        totals["limit"] += int((active & positive & (values["product"] >= gain_limit)).sum())
        totals["clamp"] += int((active & positive & (values["q"] > 65535)).sum())
        totals["s_neg"] += int((~floor & (values["s"] < 0)).sum())
        totals["s4_neg"] += int((~floor & (values["s"] + 4 < 0)).sum())
        totals["low"] += int((values["rounded"] < 0).sum())
        totals["high"] += int((values["rounded"] > model.PIXEL_MAX).sum())
    return totals


def print_statistics(table):
    print("Pixel counts: pixels, active (gain computed), floor, vare0.")
    print("Band-pixel counts: zero (cov <= 0), limit, clamp (c_b at 65535), low, high "
          "(output saturated).")
    print("s_neg, s4_neg: active pixels with s < 0 and with s + 4 < 0.")
    header = f"{'case':<14}" + "".join(f"{name:>10}" for name in STATISTICS)
    print(header)
    for name, totals in table.items():
        row = f"{name:<14}"
        for key in STATISTICS:
            value = totals[key]
            row += f"{value:>#10x}" if key.startswith("gain") else f"{value:>10}"
        print(row)

# ============================================================================
# Main
# ============================================================================


def generate(out_dir):
    table = {}
    generator = np.random.default_rng(SEED)
    for name, (builder, required) in CASES.items():
        stripes = builder(generator)
        model.write_case(os.path.join(out_dir, name), stripes)
        totals = statistics(stripes)
        missing = [f"{key} {totals[key]} < {least}"
                   for key, least in required.items() if totals[key] < least]
        if missing:
            raise RuntimeError(f"case {name} falls short: {', '.join(missing)}")
        table[name] = totals
    return table


def compare(reference_dir, out_dir):
    differences = []
    for name in CASES:
        for file_name in ("stripes.hex", "pan.hex", "ms.hex", "out.hex", "count.hex"):
            committed = os.path.join(out_dir, name, file_name)
            fresh = os.path.join(reference_dir, name, file_name)
            if not os.path.exists(committed) or not filecmp.cmp(committed, fresh, shallow=False):
                differences.append(os.path.join(name, file_name))
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the pansharp testbench cases.")
    parser.add_argument("--out", default=HERE, help="case folder (default: this folder)")
    parser.add_argument("--check", action="store_true",
                        help="regenerate in a temporary folder and compare with --out")
    arguments = parser.parse_args()

    if arguments.check:
        with tempfile.TemporaryDirectory() as scratch:
            table = generate(scratch)
            differences = compare(scratch, arguments.out)
        print_statistics(table)
        for path in differences:
            print(f"differs from the generator: {path}")
        return 1 if differences else 0

    print_statistics(generate(arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
