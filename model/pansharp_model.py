#!/usr/bin/env python3
# ============================================================================
# pansharp_model.py    bit-exact reference model of pansharp
# ============================================================================
"""Bit-exact reference model of the pansharp engine.

The model follows section 2 of the pansharp engine specification with
integer arithmetic only (numpy int64). Every stated bit width is checked, and
a value outside it raises ArithmeticError.

Usage::

    python3 model/pansharp_model.py dump CASE_DIR OUT_DIR
    python3 model/pansharp_model.py seed [FILE]

``dump`` reads the stripes of a case folder (stripes.hex, pan.hex, ms.hex)
and writes the intermediates of stripe N into OUT_DIR/stripeN. ``seed``
prints the reciprocal seed table and writes it to FILE when given.

Each dump file holds one value per line in hex, zero-padded to the digits
given below, in raster order (row by row, columns left to right). Signed
values are written in two's complement at their width, so $readmemh into a
signed vector of that width returns the value. A name ending in _b stands
for four files, one per band b (0 to 3).

The table lists the dump files.

==========  ================  =====  ======  ==================================
File        Shape             Bits   Digits  Content
==========  ================  =====  ======  ==================================
V1          H/2 x 256         22 u   6       level-1 vertical sums
L1          H/2 x 128         12 u   3       level-1 samples
V2          M x 128           22 u   6       level-2 vertical sums
L2          M x 64            12 u   3       level-2 samples
Sp          M x 64            17 u   5       window sum of L2
Spp         M x 64            29 u   8       window sum of L2 * L2
Sm_b        M x 64            17 u   5       window sum of MS band b
Smp_b       M x 64            29 u   8       window sum of MS band b * L2
var         M x 64            32 u   8       25 Spp - Sp^2
cov_b       M x 64            33 s   9       25 Smp_b - Sm_b Sp
MSe_b       H x 256           16 u   4       expanded MS band b
L2e         H x 256           16 u   4       expanded level-2 pan
vare        H x 256           36 u   9       expanded var
cove_b      H x 256           37 s   10      expanded cov_b
floor       H x 256           1 u    1       1 where DEFAULT_GAIN is taken
p           H x 256           6 u    2       most significant one of vare
s           H x 256           6 s    2       normalization shift
v           H x 256           16 u   4       normalized vare
y0          H x 256           16 u   4       seed
x           H x 256           32 u   8       v * y0
d           H x 256           17 s   5       (2^31 - x) >>> 8
recip       H x 256           16 u   4       reciprocal of v
c_b         H x 256           16 u   4       shifted and clamped cove_b
gain_b      H x 256           16 u   4       band gain
detail      H x 256           17 s   5       16 P - L2e
sum_b       H x 256           34 s   9       MSe_b * 4096 + gain_b * detail
out_b       H x 256           12 u   3       output band b
==========  ================  =====  ======  ==================================

Where vare is 0, the fields p to recip and c_b are written as 0. Where
cove_b <= 0, c_b is written as 0. These values take no part in the output,
and neither do p to c_b where floor is 1.
"""

import os
import sys

import numpy as np

# ============================================================================
# Constants
# ============================================================================

WIDTH                = 256
MS_WIDTH             = 64
BANDS                = 4
MIN_HEIGHT           = 12
MAX_HEIGHT           = 65532
PIXEL_MAX            = 4095

FILTER_TAPS          = (7, 65, 247, 386, 247, 65, 7)
FILTER_ROUND         = 1 << 19
FILTER_SHIFT         = 20

WINDOW               = 25

DEFAULT_GAIN_LIMIT   = 0x4000
DEFAULT_VAR_FLOOR    = 0x0000_0040
DEFAULT_DEFAULT_GAIN = 0x1000


def seed_table():
    """SEED(a) = floor(2^31 / (32768 + 256 a + 128) + 1/2) for a in 0 to 127."""
    table = []
    for index in range(128):
        divisor = 32768 + 256 * index + 128
        table.append(((1 << 32) + divisor) // (2 * divisor))
    return table


SEED = np.array(seed_table(), dtype=np.int64)

# ============================================================================
# Helpers
# ============================================================================


def _check_width(name, values, bits, signed=False):
    values = np.asarray(values, dtype=np.int64)
    if values.size == 0:
        return
    low = -(1 << (bits - 1)) if signed else 0
    high = (1 << (bits - 1)) - 1 if signed else (1 << bits) - 1
    if values.min() < low or values.max() > high:
        kind = "signed" if signed else "unsigned"
        raise ArithmeticError(
            f"{name} leaves {bits} bits {kind}: "
            f"{int(values.min())} to {int(values.max())}")


def _shift(values, amount):
    """values >> amount where amount >= 0, values << -amount otherwise."""
    amount = np.asarray(amount, dtype=np.int64)
    right = np.maximum(amount, 0)
    left = np.maximum(-amount, 0)
    return (values >> right) << left


def mirror(index, count):
    index = np.asarray(index, dtype=np.int64)
    result = np.where(index < 0, -index,
                      np.where(index > count - 1, 2 * (count - 1) - index, index))
    if result.min() < 0 or result.max() > count - 1:
        raise IndexError(f"index reaches more than {count - 1} beyond an edge")
    return result


def check_stripe(pan, ms):
    pan = np.asarray(pan, dtype=np.int64)
    ms = np.asarray(ms, dtype=np.int64)
    height = pan.shape[0]
    if pan.ndim != 2 or pan.shape[1] != WIDTH:
        raise ValueError(f"pan must be H x {WIDTH}, got {pan.shape}")
    if height % 4 or not MIN_HEIGHT <= height <= MAX_HEIGHT:
        raise ValueError(f"stripe height {height} is not a multiple of 4 "
                         f"from {MIN_HEIGHT} to {MAX_HEIGHT}")
    if ms.shape != (height // 4, MS_WIDTH, BANDS):
        raise ValueError(f"ms must be {height // 4} x {MS_WIDTH} x {BANDS}, "
                         f"got {ms.shape}")
    _check_width("pan", pan, 12)
    _check_width("ms", ms, 12)
    return pan, ms

# ============================================================================
# Pyramid
# ============================================================================


def _filter_rows(data, count):
    """sum_t h(t) * data(mirror(2i + t)) along axis 0, i = 0 to count - 1."""
    rows = data.shape[0]
    centre = 2 * np.arange(count, dtype=np.int64)
    total = np.zeros((count,) + data.shape[1:], dtype=np.int64)
    for tap, weight in zip(range(-3, 4), FILTER_TAPS):
        total += weight * data[mirror(centre + tap, rows)]
    return total


def _filter_columns(data, count):
    columns = data.shape[1]
    centre = 2 * np.arange(count, dtype=np.int64)
    total = np.zeros((data.shape[0], count), dtype=np.int64)
    for tap, weight in zip(range(-3, 4), FILTER_TAPS):
        total += weight * data[:, mirror(centre + tap, columns)]
    return total


def pyramid(pan):
    pan = np.asarray(pan, dtype=np.int64)
    height = pan.shape[0]

    v1 = _filter_rows(pan, height // 2)
    _check_width("V1", v1, 22)
    l1 = (_filter_columns(v1, WIDTH // 2) + FILTER_ROUND) >> FILTER_SHIFT
    _check_width("L1", l1, 12)

    v2 = _filter_rows(l1, height // 4)
    _check_width("V2", v2, 22)
    l2 = (_filter_columns(v2, MS_WIDTH) + FILTER_ROUND) >> FILTER_SHIFT
    _check_width("L2", l2, 12)

    return {"V1": v1, "L1": l1, "V2": v2, "L2": l2}

# ============================================================================
# Regression
# ============================================================================


def regression(l2, ms):
    l2 = np.asarray(l2, dtype=np.int64)
    ms = np.asarray(ms, dtype=np.int64)
    rows = l2.shape[0]
    sp = np.zeros(l2.shape, dtype=np.int64)
    spp = np.zeros(l2.shape, dtype=np.int64)
    sm = np.zeros(ms.shape, dtype=np.int64)
    smp = np.zeros(ms.shape, dtype=np.int64)

    # window of 25, mirrored pixels counted as often as they appear
    for row_offset in range(-2, 3):
        row_index = mirror(np.arange(rows) + row_offset, rows)
        for column_offset in range(-2, 3):
            column_index = mirror(np.arange(MS_WIDTH) + column_offset, MS_WIDTH)
            pan_window = l2[np.ix_(row_index, column_index)]
            ms_window = ms[np.ix_(row_index, column_index)]
            sp += pan_window
            spp += pan_window * pan_window
            sm += ms_window
            smp += ms_window * pan_window[:, :, None]

    _check_width("Sp", sp, 17)
    _check_width("Spp", spp, 29)
    _check_width("Sm", sm, 17)
    _check_width("Smp", smp, 29)

    var = WINDOW * spp - sp * sp
    cov = WINDOW * smp - sm * sp[:, :, None]
    _check_width("var", var, 32)
    _check_width("cov", cov, 33, signed=True)

    return {"Sp": sp, "Spp": spp, "Sm": sm, "Smp": smp, "var": var, "cov": cov}

# ============================================================================
# Expansion
# ============================================================================


def expand(values, height):
    """Bilinear 4x expansion of an M x 64 (x bands) array, at 16 times scale."""
    values = np.asarray(values, dtype=np.int64)
    rows = values.shape[0]
    extra = (1,) * (values.ndim - 2)

    line = np.arange(height, dtype=np.int64)
    row_index = line >> 2
    next_row = mirror(row_index + 1, rows)
    row_weight = (line & 3).reshape((height, 1) + extra)
    vertical = (4 - row_weight) * values[row_index] + row_weight * values[next_row]

    column = np.arange(WIDTH, dtype=np.int64)
    column_index = column >> 2
    next_column = mirror(column_index + 1, MS_WIDTH)
    column_weight = (column & 3).reshape((1, WIDTH) + extra)
    return ((4 - column_weight) * vertical[:, column_index]
            + column_weight * vertical[:, next_column])


def expansion(ms, l2, var, cov):
    height = 4 * np.asarray(l2).shape[0]
    mse = expand(ms, height)
    l2e = expand(l2, height)
    vare = expand(var, height)
    cove = expand(cov, height)
    _check_width("MSe", mse, 16)
    _check_width("L2e", l2e, 16)
    _check_width("vare", vare, 36)
    _check_width("cove", cove, 37, signed=True)
    return {"MSe": mse, "L2e": l2e, "vare": vare, "cove": cove}

# ============================================================================
# Reciprocal and gain
# ============================================================================


def reciprocal(v):
    """recip for normalized v, 2^15 <= v < 2^16."""
    v = np.asarray(v, dtype=np.int64)
    if v.size and (v.min() < 1 << 15 or v.max() >= 1 << 16):
        raise ValueError("v must be normalized to 2^15 <= v < 2^16")
    y0 = SEED[(v >> 8) & 127]
    x = v * y0
    _check_width("x", x, 32)
    d = ((1 << 31) - x) >> 8
    _check_width("d", d, 17, signed=True)
    y1 = y0 + ((y0 * d) >> 23)
    recip = np.clip(y1, 0, 65535)
    return {"y0": y0, "x": x, "d": d, "y1": y1, "recip": recip}


def normalize(vare):
    """p, s and v of every vare; vare = 0 gives p = 0, s = -15 and v = 0."""
    vare = np.asarray(vare, dtype=np.int64)
    p = np.zeros(vare.shape, dtype=np.int64)
    for bit in range(1, 36):
        p += (vare >> bit) > 0
    s = p - 15
    v = _shift(vare, s)
    return p, s, v


def gains(vare, cove, gain_limit, var_floor, default_gain):
    vare = np.asarray(vare, dtype=np.int64)
    cove = np.asarray(cove, dtype=np.int64)
    _check_width("GAIN_LIMIT", gain_limit, 16)
    _check_width("VAR_FLOOR", var_floor, 32)
    _check_width("DEFAULT_GAIN", default_gain, 16)

    floor = (vare == 0) | (vare < 16 * int(var_floor))

    p, s, v = normalize(vare)
    nonzero = vare > 0
    stage = reciprocal(np.where(nonzero, v, 1 << 15))
    y0 = np.where(nonzero, stage["y0"], 0)
    x = np.where(nonzero, stage["x"], 0)
    d = np.where(nonzero, stage["d"], 0)
    recip = np.where(nonzero, stage["recip"], 0)
    s = np.where(nonzero, s, 0)

    # per band, with the band axis last
    positive = (cove > 0) & nonzero[..., None]
    q = _shift(np.where(positive, cove, 0), (s + 4)[..., None])
    c = np.minimum(q, 65535)
    product = (c * recip[..., None]) >> 15
    gain = np.minimum(product, int(gain_limit))
    gain = np.where(positive, gain, 0)
    gain = np.where(floor[..., None], int(default_gain), gain)
    _check_width("gain", gain, 16)

    return {"floor": floor.astype(np.int64), "p": p, "s": s, "v": v,
            "y0": y0, "x": x, "d": d, "recip": recip,
            "q": q, "c": c, "product": product, "gain": gain}

# ============================================================================
# Injection
# ============================================================================


def injection(pan, mse, l2e, gain):
    pan = np.asarray(pan, dtype=np.int64)
    detail = 16 * pan - l2e
    _check_width("detail", detail, 17, signed=True)
    total = mse * 4096 + gain * detail[..., None]
    _check_width("sum", total, 34, signed=True)
    rounded = (total + 32768) >> 16
    out = np.clip(rounded, 0, PIXEL_MAX)
    return {"detail": detail, "sum": total, "rounded": rounded, "out": out}

# ============================================================================
# Whole stripe
# ============================================================================


def intermediates(pan, ms, gain_limit=DEFAULT_GAIN_LIMIT,
                  var_floor=DEFAULT_VAR_FLOOR, default_gain=DEFAULT_DEFAULT_GAIN):
    """Every intermediate of one stripe, by the names of the dump table."""
    pan, ms = check_stripe(pan, ms)
    result = {}
    result.update(pyramid(pan))
    result.update(regression(result["L2"], ms))
    result.update(expansion(ms, result["L2"], result["var"], result["cov"]))
    result.update(gains(result["vare"], result["cove"],
                        gain_limit, var_floor, default_gain))
    result.update(injection(pan, result["MSe"], result["L2e"], result["gain"]))
    return result


def sharpen(pan, ms, gain_limit=DEFAULT_GAIN_LIMIT,
            var_floor=DEFAULT_VAR_FLOOR, default_gain=DEFAULT_DEFAULT_GAIN):
    """H x 256 x 4 output of one stripe."""
    return intermediates(pan, ms, gain_limit, var_floor, default_gain)["out"]

# ============================================================================
# Case files
# ============================================================================


def _read_hex(path, digits):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits:
                raise ValueError(f"{path}:{number}: expected {digits} hex digits")
            words.append(int(text, 16))
    return words


def read_case(case_dir):
    """List of (pan, ms, gain_limit, var_floor, default_gain), one per stripe."""
    stripe_words = _read_hex(os.path.join(case_dir, "stripes.hex"), 20)
    pan_words = _read_hex(os.path.join(case_dir, "pan.hex"), 4)
    ms_words = _read_hex(os.path.join(case_dir, "ms.hex"), 12)
    counts = _read_hex(os.path.join(case_dir, "count.hex"), 8)
    if counts != [len(stripe_words), len(pan_words), len(ms_words)]:
        raise ValueError(f"{case_dir}: count.hex does not match the files")

    stripes = []
    pan_start = 0
    ms_start = 0
    for word in stripe_words:
        height = word >> 64
        gain_limit = (word >> 48) & 0xFFFF
        var_floor = (word >> 16) & 0xFFFF_FFFF
        default_gain = word & 0xFFFF

        pixels = np.array(pan_words[pan_start:pan_start + height * WIDTH], dtype=np.int64)
        if pixels.size != height * WIDTH:
            raise ValueError(f"{case_dir}: pan.hex ends inside a stripe")
        eol = np.zeros(pixels.size, dtype=np.int64)
        eol[WIDTH - 1::WIDTH] = 1
        eos = np.zeros(pixels.size, dtype=np.int64)
        eos[-1] = 1
        if np.any(pixels >> 14) or np.any((pixels >> 13) & 1 != eos) \
                or np.any((pixels >> 12) & 1 != eol):
            raise ValueError(f"{case_dir}: wrong markers in pan.hex")
        pan = (pixels & 0xFFF).reshape(height, WIDTH)
        pan_start += height * WIDTH

        count = height // 4 * MS_WIDTH
        words = np.array(ms_words[ms_start:ms_start + count], dtype=np.int64)
        if words.size != count:
            raise ValueError(f"{case_dir}: ms.hex ends inside a stripe")
        ms = np.stack([(words >> (12 * band)) & 0xFFF for band in range(BANDS)], axis=-1)
        ms = ms.reshape(height // 4, MS_WIDTH, BANDS)
        ms_start += count

        stripes.append((pan, ms, gain_limit, var_floor, default_gain))

    if pan_start != len(pan_words) or ms_start != len(ms_words):
        raise ValueError(f"{case_dir}: pixels left after the last stripe")
    return stripes


def _write_lines(path, words, digits):
    with open(path, "w") as handle:
        handle.writelines(f"{int(word):0{digits}x}\n" for word in words)


def write_case(case_dir, stripes):
    """Write the testbench files of a case from (pan, ms, registers) stripes."""
    os.makedirs(case_dir, exist_ok=True)
    stripe_words = []
    pan_words = []
    ms_words = []
    out_words = []
    for pan, ms, gain_limit, var_floor, default_gain in stripes:
        height = pan.shape[0]
        stripe_words.append((height << 64) | (gain_limit << 48)
                            | (var_floor << 16) | default_gain)

        eol = np.zeros((height, WIDTH), dtype=np.int64)
        eol[:, WIDTH - 1] = 1
        eos = np.zeros((height, WIDTH), dtype=np.int64)
        eos[-1, -1] = 1
        markers = (eos << 13) | (eol << 12)
        pan_words.extend((markers | pan).ravel().tolist())

        packed = np.zeros(ms.shape[:2], dtype=np.int64)
        for band in range(BANDS):
            packed |= ms[:, :, band] << (12 * band)
        ms_words.extend(packed.ravel().tolist())

        out = sharpen(pan, ms, gain_limit, var_floor, default_gain)
        packed = (eos << 49) | (eol << 48)
        for band in range(BANDS):
            packed |= out[:, :, band] << (12 * band)
        out_words.extend(packed.ravel().tolist())

    _write_lines(os.path.join(case_dir, "stripes.hex"), stripe_words, 20)
    _write_lines(os.path.join(case_dir, "pan.hex"), pan_words, 4)
    _write_lines(os.path.join(case_dir, "ms.hex"), ms_words, 12)
    _write_lines(os.path.join(case_dir, "out.hex"), out_words, 13)
    _write_lines(os.path.join(case_dir, "count.hex"),
                 [len(stripe_words), len(pan_words), len(ms_words)], 8)

# ============================================================================
# Dump
# ============================================================================

# name: (bits, signed, per band)
DUMP_FIELDS = {
    "V1":     (22, False, False),
    "L1":     (12, False, False),
    "V2":     (22, False, False),
    "L2":     (12, False, False),
    "Sp":     (17, False, False),
    "Spp":    (29, False, False),
    "Sm":     (17, False, True),
    "Smp":    (29, False, True),
    "var":    (32, False, False),
    "cov":    (33, True,  True),
    "MSe":    (16, False, True),
    "L2e":    (16, False, False),
    "vare":   (36, False, False),
    "cove":   (37, True,  True),
    "floor":  (1,  False, False),
    "p":      (6,  False, False),
    "s":      (6,  True,  False),
    "v":      (16, False, False),
    "y0":     (16, False, False),
    "x":      (32, False, False),
    "d":      (17, True,  False),
    "recip":  (16, False, False),
    "c":      (16, False, True),
    "gain":   (16, False, True),
    "detail": (17, True,  False),
    "sum":    (34, True,  True),
    "out":    (12, False, True),
}


def dump(values, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    for name, (bits, signed, per_band) in DUMP_FIELDS.items():
        data = np.asarray(values[name], dtype=np.int64)
        if name == "c":
            data = np.where(values["cove"] > 0, data, 0)
            data = np.where(values["vare"][..., None] > 0, data, 0)
        _check_width(name, data, bits, signed)
        digits = (bits + 3) // 4
        mask = (1 << bits) - 1
        planes = [(f"{name}_{band}", data[..., band]) for band in range(BANDS)] \
            if per_band else [(name, data)]
        for file_name, plane in planes:
            _write_lines(os.path.join(out_dir, file_name + ".hex"),
                         (plane.ravel() & mask).tolist(), digits)


def format_seed_table():
    lines = ["   a  SEED(a)   hex"]
    for index, value in enumerate(seed_table()):
        lines.append(f"{index:4d}  {value:7d}  {value:04x}")
    return "\n".join(lines) + "\n"


def main(arguments):
    if len(arguments) == 3 and arguments[0] == "dump":
        case_dir, out_dir = arguments[1:]
        for number, stripe in enumerate(read_case(case_dir)):
            dump(intermediates(*stripe), os.path.join(out_dir, f"stripe{number}"))
        return 0
    if 1 <= len(arguments) <= 2 and arguments[0] == "seed":
        text = format_seed_table()
        sys.stdout.write(text)
        if len(arguments) == 2:
            os.makedirs(os.path.dirname(os.path.abspath(arguments[1])), exist_ok=True)
            with open(arguments[1], "w") as handle:
                handle.write(text)
        return 0
    sys.stderr.write("usage: pansharp_model.py dump CASE_DIR OUT_DIR\n"
                     "       pansharp_model.py seed [FILE]\n")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
