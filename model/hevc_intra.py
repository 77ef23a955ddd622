# ==============================================================================
# hevc_intra.py : HEVC intra prediction, transforms, quantization and cost
# ==============================================================================

import numpy as np

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

SIZES = (4, 8, 16)
LOG2 = {4: 2, 8: 3, 16: 4}

PLANAR = 0
DC = 1

INTRA_PRED_ANGLE = {
    2: 32, 3: 26, 4: 21, 5: 17, 6: 13, 7: 9, 8: 5, 9: 2, 10: 0,
    11: -2, 12: -5, 13: -9, 14: -13, 15: -17, 16: -21, 17: -26, 18: -32,
    19: -26, 20: -21, 21: -17, 22: -13, 23: -9, 24: -5, 25: -2, 26: 0,
    27: 2, 28: 5, 29: 9, 30: 13, 31: 17, 32: 21, 33: 26, 34: 32,
}

INV_ANGLE = {
    11: -4096, 12: -1638, 13: -910, 14: -630, 15: -482, 16: -390, 17: -315,
    18: -256, 19: -315, 20: -390, 21: -482, 22: -630, 23: -910, 24: -1638,
    25: -4096,
}

QUANT_SCALE = (26214, 23302, 20560, 18396, 16384, 14564)
DEQUANT_SCALE = (40, 45, 51, 57, 64, 72)

# 32-point DCT magnitudes, index j is the angle j * pi / 64
DCT_COS = (
    64, 90, 90, 90, 89, 88, 87, 85, 83, 82, 80, 78, 75, 73, 70, 67,
    64, 61, 57, 54, 50, 46, 43, 38, 36, 31, 25, 22, 18, 13, 9, 4, 0,
)

DST4 = np.array([
    [29, 55, 74, 84],
    [74, 74, 0, -74],
    [84, -29, -74, 55],
    [55, -84, 74, -29],
], dtype=np.int64)


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def clip_pixel(value):
    return clip3(0, 255, value)


# ------------------------------------------------------------------------------
# Transform matrices
# ------------------------------------------------------------------------------

def _dct32_entry(u, x):
    if u == 0:
        return 64
    angle = ((2 * x + 1) * u) % 128
    if angle > 64:
        angle = 128 - angle
    if angle <= 32:
        return DCT_COS[angle]
    return -DCT_COS[64 - angle]


def _dct_matrix(size):
    step = 32 // size
    return np.array([[_dct32_entry(u * step, x) for x in range(size)]
                     for u in range(size)], dtype=np.int64)


DCT = {size: _dct_matrix(size) for size in (4, 8, 16, 32)}


def matrix(size):
    """Matrix of a luma intra TU: DST for 4x4, DCT otherwise."""
    return DST4 if size == 4 else DCT[size]


# ------------------------------------------------------------------------------
# Z-scan
# ------------------------------------------------------------------------------

def zscan4(bx, by):
    """Z-scan index of 4x4 block (bx, by) inside a 16x16 CU."""
    return (bx & 1) | ((by & 1) << 1) | ((bx & 2) << 1) | ((by & 2) << 2)


def zscan4_inverse(index):
    bx = (index & 1) | ((index >> 1) & 2)
    by = ((index >> 1) & 1) | ((index >> 2) & 2)
    return bx, by


def cu_zorder(cx, cy):
    """Z-order index of 16x16 CU (cx, cy) inside a 64x64 CTU."""
    return zscan4(cx, cy)


def cu_position(zindex):
    return (zindex & 1) | ((zindex >> 1) & 2), ((zindex >> 1) & 1) | ((zindex >> 2) & 2)


# ------------------------------------------------------------------------------
# Reference samples
# ------------------------------------------------------------------------------
# A reference set holds corner p[-1][-1], top p[x][-1] and left p[-1][y]
# for x, y = 0 .. 2N - 1. The linear order of substitution runs from
# p[-1][2N-1] up the left column, through the corner, along the top row.

def _to_linear(corner, top, left):
    return list(reversed(left)) + [corner] + list(top)


def _from_linear(size, line):
    count = 2 * size
    left = list(reversed(line[:count]))
    return line[count], line[count + 1:], left


def substitute(size, corner, top, left, corner_ok, top_ok, left_ok):
    """Reference sample substitution, H.265 8.4.4.2.2."""
    values = _to_linear(corner, top, left)
    valid = _to_linear(corner_ok, top_ok, left_ok)
    if not any(valid):
        return 128, [128] * (2 * size), [128] * (2 * size)
    if not valid[0]:
        values[0] = values[valid.index(True)]
    for i in range(1, len(values)):
        if not valid[i]:
            values[i] = values[i - 1]
    return _from_linear(size, values)


def filter_flag(mode, size):
    """Whether the [1 2 1] filter applies, H.265 8.4.4.2.3."""
    if mode == DC or size == 4:
        return False
    distance = min(abs(mode - 26), abs(mode - 10))
    threshold = {8: 7, 16: 1, 32: 0}[size]
    return distance > threshold


def smooth(size, corner, top, left):
    """[1 2 1] filter of the reference samples, H.265 8.4.4.2.3."""
    line = _to_linear(corner, top, left)
    out = list(line)
    for i in range(1, len(line) - 1):
        out[i] = (line[i - 1] + 2 * line[i] + line[i + 1] + 2) >> 2
    return _from_linear(size, out)


def build_references(mode, size, corner, top, left, corner_ok, top_ok, left_ok):
    """Substituted and, where the mode asks, filtered references."""
    corner, top, left = substitute(size, corner, top, left, corner_ok, top_ok, left_ok)
    if filter_flag(mode, size):
        corner, top, left = smooth(size, corner, top, left)
    return corner, top, left


# ------------------------------------------------------------------------------
# Prediction, H.265 8.4.4.2.4 to 8.4.4.2.6
# ------------------------------------------------------------------------------
# Predictions are lists of rows: pred[y][x].

def predict_planar(size, corner, top, left):
    shift = LOG2[size] + 1
    return [[((size - 1 - x) * left[y] + (x + 1) * top[size]
              + (size - 1 - y) * top[x] + (y + 1) * left[size] + size) >> shift
             for x in range(size)] for y in range(size)]


def predict_dc(size, corner, top, left):
    total = sum(top[:size]) + sum(left[:size]) + size
    dc_value = total >> (LOG2[size] + 1)
    pred = [[dc_value] * size for _ in range(size)]

    # edge filter, luma with N below 32
    pred[0][0] = (left[0] + 2 * dc_value + top[0] + 2) >> 2
    for x in range(1, size):
        pred[0][x] = (top[x] + 3 * dc_value + 2) >> 2
    for y in range(1, size):
        pred[y][0] = (left[y] + 3 * dc_value + 2) >> 2
    return pred


def predict_angular(mode, size, corner, top, left):
    angle = INTRA_PRED_ANGLE[mode]
    vertical = mode >= 18

    # main and side reference arrays, index -1 is the corner
    if vertical:
        main = [corner] + list(top)
        side = [corner] + list(left)
    else:
        main = [corner] + list(left)
        side = [corner] + list(top)

    # ref[x] for x = -size .. 2 * size, stored at offset size
    ref = [None] * (3 * size + 1)
    for x in range(0, size + 1):
        ref[x + size] = main[x]
    if angle < 0:
        last = (size * angle) >> 5
        if last < -1:
            inverse = INV_ANGLE[mode]
            for x in range(last, 0):
                ref[x + size] = side[(x * inverse + 128) >> 8]
    else:
        for x in range(size + 1, 2 * size + 1):
            ref[x + size] = main[x]

    # projection along the main direction
    pred = [[0] * size for _ in range(size)]
    for j in range(size):
        index = ((j + 1) * angle) >> 5
        fraction = ((j + 1) * angle) & 31
        for i in range(size):
            a = ref[i + index + 1 + size]
            if fraction:
                b = ref[i + index + 2 + size]
                value = ((32 - fraction) * a + fraction * b + 16) >> 5
            else:
                value = a
            if vertical:
                pred[j][i] = value
            else:
                pred[i][j] = value

    # boundary filters of modes 26 and 10, luma with N below 32
    if mode == 26:
        for y in range(size):
            pred[y][0] = clip_pixel(top[0] + ((left[y] - corner) >> 1))
    elif mode == 10:
        for x in range(size):
            pred[0][x] = clip_pixel(left[0] + ((top[x] - corner) >> 1))
    return pred


def predict(mode, size, corner, top, left):
    """Intra prediction from prepared (substituted, filtered) references."""
    if mode == PLANAR:
        return predict_planar(size, corner, top, left)
    if mode == DC:
        return predict_dc(size, corner, top, left)
    return predict_angular(mode, size, corner, top, left)


# ------------------------------------------------------------------------------
# Forward transform and quantization
# ------------------------------------------------------------------------------

def forward_transform(residual, size):
    """Rows first, then columns; returns coefficients c[v][u]."""
    a = matrix(size)
    r = np.asarray(residual, dtype=np.int64)
    shift1 = LOG2[size] - 1
    shift2 = LOG2[size] + 6
    e = (r @ a.T + (1 << (shift1 - 1))) >> shift1
    c = (a @ e + (1 << (shift2 - 1))) >> shift2
    return e, c


def quantize(coefficients, size, qp):
    c = np.asarray(coefficients, dtype=np.int64)
    shift = 21 + qp // 6 - LOG2[size]
    offset = 171 << (shift - 9)
    magnitude = (np.abs(c) * QUANT_SCALE[qp % 6] + offset) >> shift
    magnitude = np.minimum(magnitude, 32767)
    return np.sign(c) * magnitude


def rate(levels, rate_table):
    """Rate in Q4 bits from the 64-entry table."""
    magnitude = np.minimum(np.abs(np.asarray(levels, dtype=np.int64)), 63)
    table = np.asarray(rate_table, dtype=np.int64)
    return int(table[magnitude].sum())


# ------------------------------------------------------------------------------
# Dequantization, inverse transform and reconstruction
# ------------------------------------------------------------------------------

def dequantize(levels, size, qp):
    """H.265 8.6.3 with flat scaling lists (m = 16)."""
    l = np.asarray(levels, dtype=np.int64)
    shift = LOG2[size] + 3
    scaled = (l * 16 * DEQUANT_SCALE[qp % 6]) << (qp // 6)
    return np.clip((scaled + (1 << (shift - 1))) >> shift, -32768, 32767)


def inverse_transform(coefficients, size):
    """H.265 8.6.4.2: columns first with clip, then rows."""
    a = matrix(size)
    d = np.asarray(coefficients, dtype=np.int64)
    g = np.clip((a.T @ d + 64) >> 7, -32768, 32767)
    residual = (g @ a + 2048) >> 12
    return g, residual


def reconstruct(prediction, residual):
    p = np.asarray(prediction, dtype=np.int64)
    return np.clip(p + np.asarray(residual, dtype=np.int64), 0, 255)


def ssd(original, reconstruction):
    d = np.asarray(original, dtype=np.int64) - np.asarray(reconstruction, dtype=np.int64)
    return int((d * d).sum())


def cost(distortion, rate_q4, lambda_q8):
    return distortion + ((lambda_q8 * rate_q4 + 2048) >> 12)


# ------------------------------------------------------------------------------
# One TU, prediction to cost
# ------------------------------------------------------------------------------

def code_tu(original, prediction, size, qp, lambda_q8, rate_table):
    """Residual coding of one TU; returns a dict of every result."""
    residual = np.asarray(original, dtype=np.int64) - np.asarray(prediction, dtype=np.int64)
    intermediate, coefficients = forward_transform(residual, size)
    levels = quantize(coefficients, size, qp)
    dequantized = dequantize(levels, size, qp)
    inverse_intermediate, inverse_residual = inverse_transform(dequantized, size)
    reconstruction = reconstruct(prediction, inverse_residual)
    distortion = ssd(original, reconstruction)
    bits = rate(levels, rate_table)
    return {
        "size": size,
        "prediction": np.asarray(prediction, dtype=np.int64),
        "residual": residual,
        "forward_intermediate": intermediate,
        "coefficients": coefficients,
        "levels": levels,
        "dequantized": dequantized,
        "inverse_intermediate": inverse_intermediate,
        "inverse_residual": inverse_residual,
        "reconstruction": reconstruction,
        "ssd": distortion,
        "rate": bits,
        "cost": cost(distortion, bits, lambda_q8),
    }


def decode_tu(prediction, levels, size, qp):
    """Decoder side: levels to reconstruction."""
    _, residual = inverse_transform(dequantize(levels, size, qp), size)
    return reconstruct(prediction, residual)


# ------------------------------------------------------------------------------
# Lambda and rate table used by the test vectors
# ------------------------------------------------------------------------------

def lambda_from_qp(qp):
    """0.57 x 2^((qp - 12) / 3) in Q8, 24 bits."""
    return min((1 << 24) - 1, int(round(0.57 * 2.0 ** ((qp - 12) / 3.0) * 256)))
