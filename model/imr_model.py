#!/usr/bin/env python3

import math
import sys

# block geometry

def block_offset(blk):
    """Luma offset (bx, by) of block blk in H.264 block order."""
    bx = 4 * (((blk >> 2) & 1) * 2 + (blk & 1))
    by = 4 * (((blk >> 3) & 1) * 2 + ((blk >> 1) & 1))
    return bx, by


BLOCK_AT = {block_offset(blk): blk for blk in range(16)}

ZIGZAG = [0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15]

# luma mode mapping

DIRECTION_MODE = [8, 1, 6, 4, 5, 0, 7, 3]
DIRECTION_CENTRE = [6, 10, 14, 18, 22, 26, 30, 34]
DIRECTION_LAST = [7, 11, 15, 19, 23, 27, 31, 34]

NEEDS_ABOVE = {0, 3, 7}
NEEDS_LEFT = {1, 8}
NEEDS_ALL = {4, 5, 6}


def nearest_position(hevc_mode):
    """Angular position p (0 to 7) of HEVC mode 2 to 34."""
    for position, last in enumerate(DIRECTION_LAST):
        if hevc_mode <= last:
            return position
    return 7


def luma_candidates(hevc_mode, above_ok, left_ok, corner_ok):
    """H.264 4x4 modes to cost, in candidate order."""
    hevc_mode = min(hevc_mode, 34)
    if hevc_mode < 2:
        modes = [2, 0, 1]
    else:
        p = nearest_position(hevc_mode)
        step = -1 if hevc_mode <= DIRECTION_CENTRE[p] else 1
        positions = [p, p + step, p - step, p + 2 * step]
        modes = [DIRECTION_MODE[q] for q in positions if 0 <= q <= 7]
        modes.append(2)
    result = []
    for mode in modes:
        if mode in NEEDS_ABOVE and not above_ok:
            continue
        if mode in NEEDS_LEFT and not left_ok:
            continue
        if mode in NEEDS_ALL and not (above_ok and left_ok and corner_ok):
            continue
        result.append(mode)
    return result


def chroma_mapped(hevc_cmode):
    """H.264 chroma mode (0 DC, 1 horizontal, 2 vertical, 3 plane) of an HEVC chroma mode."""
    hevc_cmode = min(hevc_cmode, 34)
    if hevc_cmode == 0:
        return 3
    if hevc_cmode == 1:
        return 0
    if hevc_cmode <= 17:
        return 1
    return 2


def chroma_candidates(hevc_cmode, above_ok, left_ok, corner_ok):
    """H.264 chroma modes to cost, mapped mode first."""
    mode = chroma_mapped(hevc_cmode)
    usable = {
        0: False,
        1: left_ok,
        2: above_ok,
        3: above_ok and left_ok and corner_ok,
    }[mode]
    return [mode, 0] if usable else [0]


# prediction

def predict_luma(mode, above8, left4, corner, above_ok, left_ok):
    """16 predicted samples, raster, of a 4x4 luma block in H.264 mode 0 to 8."""
    a = above8
    l = left4

    def p(x, y):
        if y < 0:
            return corner if x < 0 else a[x]
        return l[y]

    out = [0] * 16
    if mode == 0:
        for y in range(4):
            for x in range(4):
                out[4 * y + x] = a[x]
    elif mode == 1:
        for y in range(4):
            for x in range(4):
                out[4 * y + x] = l[y]
    elif mode == 2:
        if above_ok and left_ok:
            value = (sum(a[:4]) + sum(l[:4]) + 4) >> 3
        elif above_ok:
            value = (sum(a[:4]) + 2) >> 2
        elif left_ok:
            value = (sum(l[:4]) + 2) >> 2
        else:
            value = 128
        out = [value] * 16
    elif mode == 3:
        for y in range(4):
            for x in range(4):
                if x == 3 and y == 3:
                    v = (a[6] + 3 * a[7] + 2) >> 2
                else:
                    v = (a[x + y] + 2 * a[x + y + 1] + a[x + y + 2] + 2) >> 2
                out[4 * y + x] = v
    elif mode == 4:
        for y in range(4):
            for x in range(4):
                if x > y:
                    v = (p(x - y - 2, -1) + 2 * p(x - y - 1, -1) + p(x - y, -1) + 2) >> 2
                elif x < y:
                    v = (p(-1, y - x - 2) + 2 * p(-1, y - x - 1) + p(-1, y - x) + 2) >> 2
                else:
                    v = (p(0, -1) + 2 * corner + p(-1, 0) + 2) >> 2
                out[4 * y + x] = v
    elif mode == 5:
        for y in range(4):
            for x in range(4):
                z = 2 * x - y
                k = x - (y >> 1)
                if z >= 0 and z % 2 == 0:
                    v = (p(k - 1, -1) + p(k, -1) + 1) >> 1
                elif z >= 0:
                    v = (p(k - 2, -1) + 2 * p(k - 1, -1) + p(k, -1) + 2) >> 2
                elif z == -1:
                    v = (p(-1, 0) + 2 * corner + p(0, -1) + 2) >> 2
                else:
                    v = (p(-1, y - 1) + 2 * p(-1, y - 2) + p(-1, y - 3) + 2) >> 2
                out[4 * y + x] = v
    elif mode == 6:
        for y in range(4):
            for x in range(4):
                z = 2 * y - x
                k = y - (x >> 1)
                if z >= 0 and z % 2 == 0:
                    v = (p(-1, k - 1) + p(-1, k) + 1) >> 1
                elif z >= 0:
                    v = (p(-1, k - 2) + 2 * p(-1, k - 1) + p(-1, k) + 2) >> 2
                elif z == -1:
                    v = (p(-1, 0) + 2 * corner + p(0, -1) + 2) >> 2
                else:
                    v = (p(x - 1, -1) + 2 * p(x - 2, -1) + p(x - 3, -1) + 2) >> 2
                out[4 * y + x] = v
    elif mode == 7:
        for y in range(4):
            for x in range(4):
                k = x + (y >> 1)
                if y % 2 == 0:
                    v = (a[k] + a[k + 1] + 1) >> 1
                else:
                    v = (a[k] + 2 * a[k + 1] + a[k + 2] + 2) >> 2
                out[4 * y + x] = v
    elif mode == 8:
        for y in range(4):
            for x in range(4):
                z = x + 2 * y
                k = y + (x >> 1)
                if z > 5:
                    v = l[3]
                elif z == 5:
                    v = (l[2] + 3 * l[3] + 2) >> 2
                elif z % 2 == 0:
                    v = (l[k] + l[k + 1] + 1) >> 1
                else:
                    v = (l[k] + 2 * l[k + 1] + l[k + 2] + 2) >> 2
                out[4 * y + x] = v
    else:
        raise ValueError("luma mode %d" % mode)
    return out


def clip1(value):
    """Limit to 0..255."""
    return 0 if value < 0 else 255 if value > 255 else value


def clip3(low, high, value):
    """Limit to low..high."""
    return low if value < low else high if value > high else value


def chroma_dc_value(cblk, above8, left8, above_ok, left_ok):
    """DC prediction of chroma 4x4 block cblk (0 to 3, raster)."""
    xo = 4 * (cblk & 1)
    yo = 4 * (cblk >> 1)
    top = sum(above8[xo:xo + 4])
    side = sum(left8[yo:yo + 4])
    if cblk in (0, 3):
        if above_ok and left_ok:
            return (top + side + 4) >> 3
        if left_ok:
            return (side + 2) >> 2
        if above_ok:
            return (top + 2) >> 2
        return 128
    if cblk == 1:
        if above_ok:
            return (top + 2) >> 2
        if left_ok:
            return (side + 2) >> 2
        return 128
    if left_ok:
        return (side + 2) >> 2
    if above_ok:
        return (top + 2) >> 2
    return 128


def predict_chroma(mode, cblk, above8, left8, corner, above_ok, left_ok):
    """16 samples, raster, of 4x4 block cblk of the 8x8 chroma prediction in mode 0 to 3."""
    xo = 4 * (cblk & 1)
    yo = 4 * (cblk >> 1)
    if mode == 0:
        return [chroma_dc_value(cblk, above8, left8, above_ok, left_ok)] * 16
    if mode == 1:
        return [left8[yo + y] for y in range(4) for x in range(4)]
    if mode == 2:
        return [above8[xo + x] for y in range(4) for x in range(4)]
    if mode != 3:
        raise ValueError("chroma mode %d" % mode)

    def top(x):
        return corner if x < 0 else above8[x]

    def side(y):
        return corner if y < 0 else left8[y]

    h = sum((i + 1) * (top(4 + i) - top(2 - i)) for i in range(4))
    v = sum((i + 1) * (side(4 + i) - side(2 - i)) for i in range(4))
    a = 16 * (left8[7] + above8[7])
    b = (34 * h + 32) >> 6
    c = (34 * v + 32) >> 6
    out = []
    for y in range(yo, yo + 4):
        for x in range(xo, xo + 4):
            out.append(clip1((a + b * (x - 3) + c * (y - 3) + 16) >> 5))
    return out


# mode decision

def hadamard_sum(src16, pred16):
    """Sum of absolute values of H D H, D = source - prediction."""
    d = [s - p for s, p in zip(src16, pred16)]
    rows = []
    for r in range(4):
        d0, d1, d2, d3 = d[4 * r:4 * r + 4]
        s01 = d0 + d1
        s23 = d2 + d3
        m01 = d0 - d1
        m23 = d2 - d3
        rows.append((s01 + s23, s01 - s23, m01 - m23, m01 + m23))
    total = 0
    for c in range(4):
        d0, d1, d2, d3 = rows[0][c], rows[1][c], rows[2][c], rows[3][c]
        s01 = d0 + d1
        s23 = d2 + d3
        m01 = d0 - d1
        m23 = d2 - d3
        total += abs(s01 + s23) + abs(s01 - s23) + abs(m01 - m23) + abs(m01 + m23)
    return total


def satd(src16, pred16):
    """Hadamard SATD of one 4x4 block."""
    return (hadamard_sum(src16, pred16) + 1) >> 1


def luma_cost(satd_value, mode, predicted_mode, lambda_mode):
    """Cost of a luma candidate."""
    bits = 1 if mode == predicted_mode else 4
    return satd_value + ((lambda_mode * bits) >> 4)


def chroma_cost(satd_sum, mode, lambda_mode):
    """Cost of a chroma candidate from the SATD sum of its eight blocks."""
    bits = 1 if mode == 0 else 3
    return satd_sum + ((lambda_mode * bits) >> 4)


def predicted_luma_mode(left_mode, above_mode, left_exists, bx, by):
    """Predicted mode of a block, left_mode None for an inter left macroblock."""
    if bx == 0 and not left_exists:
        return 2
    a = 2 if left_mode is None else left_mode
    if by == 0:
        return a
    return min(a, above_mode)


# transforms

def forward4x4(src16, pred16):
    """Core transform W = C X C^T of source minus prediction, raster."""
    x = [s - p for s, p in zip(src16, pred16)]
    rows = []
    for r in range(4):
        x0, x1, x2, x3 = x[4 * r:4 * r + 4]
        s03 = x0 + x3
        s12 = x1 + x2
        d03 = x0 - x3
        d12 = x1 - x2
        rows.append((s03 + s12, 2 * d03 + d12, s03 - s12, d03 - 2 * d12))
    w = [0] * 16
    for c in range(4):
        x0, x1, x2, x3 = rows[0][c], rows[1][c], rows[2][c], rows[3][c]
        s03 = x0 + x3
        s12 = x1 + x2
        d03 = x0 - x3
        d12 = x1 - x2
        w[c] = s03 + s12
        w[4 + c] = 2 * d03 + d12
        w[8 + c] = s03 - s12
        w[12 + c] = d03 - 2 * d12
    return w


def dc2x2(c4):
    """2x2 Hadamard of four values in block order, result in DC order."""
    c0, c1, c2, c3 = c4
    return [c0 + c1 + c2 + c3, c0 - c1 + c2 - c3, c0 + c1 - c2 - c3, c0 - c1 - c2 + c3]


# requantizer

MF_TABLE = [
    (13107, 5243, 8066),
    (11916, 4660, 7490),
    (10082, 4194, 6554),
    (9362, 3647, 5825),
    (8192, 3355, 5243),
    (7282, 2893, 4559),
]
V_TABLE = [
    (10, 16, 13),
    (11, 18, 14),
    (13, 20, 16),
    (14, 23, 18),
    (16, 25, 20),
    (18, 29, 23),
]
ZERO_RATE = (1, 1, 2, 2)
LEVEL_RATE = (2, 3, 3, 4)


def position_class(raster):
    """Scale class 0, 1 or 2 of raster position 0 to 15."""
    row = raster >> 2
    col = raster & 3
    if row % 2 == 0 and col % 2 == 0:
        return 0
    if row % 2 == 1 and col % 2 == 1:
        return 1
    return 2


CLASS = [position_class(i) for i in range(16)]
SCAN_CLASS = [CLASS[ZIGZAG[k]] for k in range(16)]


def rate(magnitude, context):
    """Rate R(v, t) of a level magnitude in context t."""
    if magnitude == 0:
        return ZERO_RATE[context]
    return LEVEL_RATE[context] + 2 * magnitude.bit_length()


def requant_detail(coef16, kind, qp, lambda_rq):
    """Unit quantization with its costs: (chosen_scan, coded, final_scan, coding_cost, skip_cost, costs)."""
    if kind == 2:
        coefs = list(coef16[:4])
        classes = [0, 0, 0, 0]
        first = 0
        shift = 16 + qp // 6
    else:
        coefs = [coef16[ZIGZAG[k]] for k in range(16)]
        classes = SCAN_CLASS
        first = 1 if kind == 1 else 0
        shift = 15 + qp // 6
    mf = MF_TABLE[qp % 6]
    chosen = [0] * 16
    context = 0
    coding = 0
    skip = lambda_rq >> 4
    costs = []
    for k in range(first, len(coefs)):
        w = coefs[k]
        q = abs(w) * mf[classes[k]]
        lo = q >> shift
        e = (q - (lo << shift)) >> (shift - 7)
        ez = min(q >> (shift - 7), 4095)
        j_lo = e * e + ((lambda_rq * rate(lo, context)) >> 4)
        j_hi = (128 - e) * (128 - e) + ((lambda_rq * rate(lo + 1, context)) >> 4)
        if j_hi < j_lo:
            magnitude = lo + 1
            cost = j_hi
        else:
            magnitude = lo
            cost = j_lo
        costs.append((j_lo, j_hi, ez))
        coding += cost
        skip += ez * ez
        if magnitude:
            chosen[k] = -magnitude if w < 0 else magnitude
            context = min(context + 1, 3)
    coded = any(chosen) and coding < skip
    final = list(chosen) if coded else [0] * 16
    return chosen, int(coded), final, coding, skip, costs


def requant_unit(coef16_raster, kind, qp, lambda_rq):
    """Levels of one unit in scan order: (chosen before decision, coded flag, final)."""
    chosen, coded, final, _, _, _ = requant_detail(coef16_raster, kind, qp, lambda_rq)
    return chosen, coded, final


def eco_zero(final_scan16):
    """True when a luma block holds exactly one nonzero level, of magnitude one, at scan position 6 or later."""
    nonzero = [k for k in range(16) if final_scan16[k]]
    return len(nonzero) == 1 and nonzero[0] >= 6 and abs(final_scan16[nonzero[0]]) == 1


# dequantization and inverse transforms

def dequant(levels_scan16, qp):
    """Dequantized terms, raster, of 16 levels in scan order."""
    v = V_TABLE[qp % 6]
    shift = qp // 6
    terms = [0] * 16
    for k in range(16):
        level = levels_scan16[k]
        if level:
            raster = ZIGZAG[k]
            terms[raster] = (level * v[CLASS[raster]]) << shift
    return terms


def inverse_dc(dc_levels4, qp_c):
    """Per-block DC terms (block order) of a component's four DC levels."""
    g = dc2x2(dc_levels4)
    v0 = V_TABLE[qp_c % 6][0]
    shift = qp_c // 6
    return [((value * v0) << shift) >> 1 for value in g]


def inverse_butterfly(d0, d1, d2, d3):
    """One row or column of the H.264 inverse core transform."""
    e0 = d0 + d2
    e1 = d0 - d2
    e2 = (d1 >> 1) - d3
    e3 = d1 + (d3 >> 1)
    return e0 + e3, e1 + e2, e1 - e2, e0 - e3


def inverse_rows_cols(terms16):
    """Row results and column results of the inverse transform, before rounding."""
    rows = []
    for r in range(4):
        rows.extend(inverse_butterfly(*terms16[4 * r:4 * r + 4]))
    h = [0] * 16
    for c in range(4):
        column = inverse_butterfly(rows[c], rows[4 + c], rows[8 + c], rows[12 + c])
        for r in range(4):
            h[4 * r + c] = column[r]
    return rows, h


def inverse4x4(terms16_raster, dc=None):
    """16 residuals, raster, with dc replacing term (0,0) when given."""
    terms = list(terms16_raster)
    if dc is not None:
        terms[0] = dc
    _, h = inverse_rows_cols(terms)
    return [(value + 32) >> 6 for value in h]


def recon(pred16, res16):
    """Rebuilt samples."""
    return [clip1(p + r) for p, r in zip(pred16, res16)]


# quantization parameters and lambdas

CHROMA_QP = [29, 30, 31, 32, 32, 33, 34, 34, 35, 35, 36, 36, 37, 37, 37, 38, 38, 38, 39, 39, 39, 39]


def qp_chroma(qp_i):
    """qp_c of qp_i."""
    return qp_i if qp_i < 30 else CHROMA_QP[qp_i - 30]


def signed(value, bits):
    """Two's complement value of a field."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def quant_params(qp, luma_offset, chroma_offset):
    """(qp_y, qp_c) of a header QP and signed offsets."""
    qp_y = clip3(0, 51, min(qp, 51) + luma_offset)
    qp_i = clip3(0, 51, qp_y + chroma_offset)
    return qp_y, qp_chroma(qp_i)


LAMBDA_MODE_RESET = [int(math.floor(16 * math.sqrt(0.85 * 2 ** ((qp - 12) / 3)) + 0.5)) for qp in range(52)]
LAMBDA_RQ_RESET = [35652] * 52


# link formats

def pack_block(samples16):
    """128-bit beat of a 4x4 block, sample (x, y) at byte 4y + x."""
    value = 0
    for i, sample in enumerate(samples16):
        value |= (sample & 0xFF) << (8 * i)
    return value


def unpack_block(beat):
    """16 samples, raster, of a 128-bit beat."""
    return [(beat >> (8 * i)) & 0xFF for i in range(16)]


def pack_header(mode=None, cmode=0, qp=0, width_m1=0, pic_start=0, intra=1, seq=0):
    """Source header beat."""
    mode = mode if mode is not None else [0] * 16
    value = 0
    for k in range(16):
        value |= (mode[k] & 0x3F) << (6 * k)
    value |= (cmode & 0x3F) << 96
    value |= (qp & 0x3F) << 102
    value |= (width_m1 & 0xFF) << 108
    value |= (pic_start & 1) << 116
    value |= (intra & 1) << 117
    value |= (seq & 0xF) << 118
    return value


def unpack_header(beat):
    """Fields of a source header beat, as pack_header takes them."""
    return {
        "mode": [(beat >> (6 * k)) & 0x3F for k in range(16)],
        "cmode": (beat >> 96) & 0x3F,
        "qp": (beat >> 102) & 0x3F,
        "width_m1": (beat >> 108) & 0xFF,
        "pic_start": (beat >> 116) & 1,
        "intra": (beat >> 117) & 1,
        "seq": (beat >> 118) & 0xF,
    }


def pack_levels_header(modes, cmode, qp_y, qp_c, cbf, ac, dc):
    """The two header beats of the levels link; cbf, ac and dc are lists of flags."""
    beat0 = 0
    for k in range(16):
        beat0 |= (modes[k] & 0xF) << (4 * k)
    beat1 = (cmode & 3) | ((qp_y & 0x3F) << 2) | ((qp_c & 0x3F) << 8)
    for k in range(16):
        beat1 |= (cbf[k] & 1) << (14 + k)
    for k in range(8):
        beat1 |= (ac[k] & 1) << (30 + k)
    beat1 |= (dc[0] & 1) << 38
    beat1 |= (dc[1] & 1) << 39
    return beat0, beat1


def unpack_levels_header(beat0, beat1):
    """Fields of the two levels header beats."""
    return {
        "modes": [(beat0 >> (4 * k)) & 0xF for k in range(16)],
        "cmode": beat1 & 3,
        "qp_y": (beat1 >> 2) & 0x3F,
        "qp_c": (beat1 >> 8) & 0x3F,
        "cbf": [(beat1 >> (14 + k)) & 1 for k in range(16)],
        "ac": [(beat1 >> (30 + k)) & 1 for k in range(8)],
        "dc": [(beat1 >> 38) & 1, (beat1 >> 39) & 1],
    }


def pack_levels(levels):
    """64-bit beats of 4 or 16 levels, position i of a beat at bits 16i+15:16i."""
    beats = []
    for start in range(0, len(levels), 4):
        value = 0
        for i in range(4):
            value |= (levels[start + i] & 0xFFFF) << (16 * i)
        beats.append(value)
    return beats


def unpack_levels(beats):
    """Signed levels of 64-bit beats."""
    return [signed(beat >> (16 * i), 16) for beat in beats for i in range(4)]


def pack_samples(samples):
    """Beat of up to 16 samples, sample i at bits 8i+7:8i."""
    value = 0
    for i, sample in enumerate(samples):
        value |= (sample & 0xFF) << (8 * i)
    return value


def unpack_samples(beat, count):
    """count samples of a beat."""
    return [(beat >> (8 * i)) & 0xFF for i in range(count)]


def pack_inter_edges(luma_bottom, luma_right, cb_bottom, cr_bottom, cb_right, cr_right):
    """Four inter-edge beats of an inter macroblock."""
    return [
        pack_samples(luma_bottom),
        pack_samples(luma_right),
        pack_samples(cb_bottom) | (pack_samples(cr_bottom) << 64),
        pack_samples(cb_right) | (pack_samples(cr_right) << 64),
    ]


# stream model

class Imr:
    """IMR at the level of its links, one macroblock at a time."""

    def __init__(self, eco=False):
        self.eco = eco
        self.fabric_reset()
        self.core_reset()

    def fabric_reset(self):
        """Registers to their reset values."""
        self.luma_offset = 0
        self.chroma_offset = 0
        self.lambda_mode = list(LAMBDA_MODE_RESET)
        self.lambda_rq = list(LAMBDA_RQ_RESET)

    def core_reset(self):
        """Drop everything until a header with pic_start.

        IMR discards every inter-edge beat presented from here until the first
        inter header that it keeps is taken. The model discards every burst that
        the sender holds or queues in that time. A burst with that header's seq
        holds the header back until it is gone, and any other one still waiting
        would be discarded for its seq later, so the pairing is the same.
        """
        self.started = False
        self.flushing = True
        self.edge_beats = []
        self.waiting_inter = []
        self.in_sync = False
        self.edge_beat = 0
        self.iedge_err = False
        self.mb_x = 0
        self.mb_y = 0
        self.mb_count = 0
        self.line_luma = [[0] * 16 for _ in range(256)]
        self.line_cb = [[0] * 8 for _ in range(256)]
        self.line_cr = [[0] * 8 for _ in range(256)]
        self.corner = (0, 0, 0)
        self.left_luma = [0] * 16
        self.left_cb = [0] * 8
        self.left_cr = [0] * 8
        self.left_modes = None
        self.left_exists = False
        self.up_exists = False
        self.upright_exists = False
        self.upleft_exists = False
        self.last = None

    def write_register(self, address, data):
        """AHB write of a 32-bit word."""
        word = (address >> 2) & 0x3FF
        if word == 1:
            self.luma_offset = signed(data & 0x3F, 6)
            self.chroma_offset = signed((data >> 8) & 0x1F, 5)
        elif 0x40 <= word < 0x40 + 52:
            self.lambda_mode[word - 0x40] = data & 0xFFFF
        elif 0x80 <= word < 0x80 + 52:
            self.lambda_rq[word - 0x80] = data & 0xFFFF

    def read_register(self, address):
        """AHB read of a register that the model holds, else None."""
        word = (address >> 2) & 0x3FF
        if word == 0:
            return 0x494D5201
        if word == 1:
            return (self.luma_offset & 0x3F) | ((self.chroma_offset & 0x1F) << 8)
        if word == 3:
            return self.mb_count & 0xFFFF
        if 0x40 <= word < 0x40 + 52:
            return self.lambda_mode[word - 0x40]
        if 0x80 <= word < 0x80 + 52:
            return self.lambda_rq[word - 0x80]
        return None

    def advance(self, fields):
        """Position of a taken header; False while headers are dropped."""
        if fields["pic_start"]:
            self.started = True
            self.mb_x = 0
            self.mb_y = 0
            return True
        if not self.started:
            return False
        self.mb_x += 1
        if self.mb_x > fields["width_m1"]:
            self.mb_x = 0
            self.mb_y += 1
        return True

    def macroblock(self, header, beats=None):
        """Levels beats [(first, last, data)] and reconstruction beats [(last, data)] of one macroblock.

        beats are the 24 sample beats of an intra macroblock; an inter macroblock
        takes its edges from the bursts of the inter-edge link.
        """
        fields = unpack_header(header)
        if not self.advance(fields):
            self.last = None
            return [], []
        x = self.mb_x
        width = fields["width_m1"] + 1
        self.mb_count = (self.mb_count + 1) & 0xFFFF
        if not fields["intra"]:
            self.flushing = False
            self.waiting_inter.append((x, fields["seq"]))
            self.last = {"x": x, "y": self.mb_y, "intra": 0, "seq": fields["seq"]}
            return [], []
        self.pair_inter()
        self.left_exists = x > 0
        self.up_exists = self.mb_y > 0
        self.upright_exists = self.mb_y > 0 and x < width - 1
        self.upleft_exists = self.left_exists and self.up_exists
        return self.intra(fields, beats)

    # inter-edge link

    def burst(self, beats, seq, firsts=None):
        """The sender queues a burst, every beat carrying seq; firsts overrides the iedge_first flags."""
        if firsts is None:
            firsts = [int(i == 0) for i in range(len(beats))]
        if self.flushing:
            return
        for first, data in zip(firsts, beats):
            self.edge_beats.append((first, seq & 15, data))

    def take_edges(self, seq):
        """Beats taken for an inter macroblock until a whole burst with its seq; the four beats."""
        taken = [None] * 4
        match = False
        while self.edge_beats:
            first, beat_seq, data = self.edge_beats.pop(0)
            if first:
                if self.in_sync and self.edge_beat != 0:
                    self.iedge_err = True
                self.in_sync = True
                match = beat_seq == seq
                if match:
                    taken[0] = data
                self.edge_beat = 1
            elif self.in_sync:
                if self.edge_beat == 0:
                    self.iedge_err = True
                    self.in_sync = False
                    continue
                if match:
                    taken[self.edge_beat] = data
                self.edge_beat = (self.edge_beat + 1) & 3
                if match and self.edge_beat == 0:
                    return taken
        raise ValueError("no burst with seq %d reaches the inter macroblock" % seq)

    def pair_inter(self):
        """Inter macroblocks ahead of an intra one, in order, each with the burst that it takes.

        Edges are paired only when an intra macroblock needs them, so a core reset
        drops inter macroblocks still waiting, whose bursts are then discarded.
        """
        for x, seq in self.waiting_inter:
            self.inter(x, self.take_edges(seq))
        self.waiting_inter = []

    def store_edges(self, x, luma_bottom, luma_right, cb_bottom, cb_right, cr_bottom, cr_right, modes):
        """Neighbour state after a macroblock."""
        self.corner = (self.line_luma[x][15], self.line_cb[x][7], self.line_cr[x][7])
        self.line_luma[x] = list(luma_bottom)
        self.line_cb[x] = list(cb_bottom)
        self.line_cr[x] = list(cr_bottom)
        self.left_luma = list(luma_right)
        self.left_cb = list(cb_right)
        self.left_cr = list(cr_right)
        self.left_modes = modes

    def inter(self, x, beats):
        """Edges of an inter macroblock from its four burst beats."""
        luma_bottom = unpack_samples(beats[0], 16)
        luma_right = unpack_samples(beats[1], 16)
        cb_bottom = unpack_samples(beats[2], 8)
        cr_bottom = unpack_samples(beats[2] >> 64, 8)
        cb_right = unpack_samples(beats[3], 8)
        cr_right = unpack_samples(beats[3] >> 64, 8)
        self.store_edges(x, luma_bottom, luma_right, cb_bottom, cb_right, cr_bottom, cr_right, None)

    def luma_neighbours(self, picture, blk):
        """(above8, left4, corner, above_ok, left_ok, corner_ok) of luma block blk."""
        bx, by = block_offset(blk)
        x = self.mb_x
        if by > 0:
            above_ok = True
            above = [picture[by - 1][bx + i] for i in range(4)]
        else:
            above_ok = self.up_exists
            above = self.line_luma[x][bx:bx + 4]
        if bx > 0:
            left_ok = True
            left = [picture[by + i][bx - 1] for i in range(4)]
        else:
            left_ok = self.left_exists
            left = self.left_luma[by:by + 4]
        if bx > 0 and by > 0:
            corner_ok = True
            corner = picture[by - 1][bx - 1]
        elif by == 0 and bx > 0:
            corner_ok = self.up_exists
            corner = self.line_luma[x][bx - 1]
        elif bx == 0 and by > 0:
            corner_ok = self.left_exists
            corner = self.left_luma[by - 1]
        else:
            corner_ok = self.upleft_exists
            corner = self.corner[0]

        right_ok = False
        if by > 0:
            if bx + 4 < 16:
                right_ok = BLOCK_AT[(bx + 4, by - 4)] < blk
        elif bx + 4 < 16:
            right_ok = self.up_exists
        else:
            right_ok = self.upright_exists
        if right_ok:
            if by > 0:
                right = [picture[by - 1][bx + 4 + i] for i in range(4)]
            elif bx + 4 < 16:
                right = self.line_luma[x][bx + 4:bx + 8]
            else:
                right = self.line_luma[x + 1][0:4]
        else:
            right = [above[3]] * 4
        return above + right, left, corner, above_ok, left_ok, corner_ok

    def intra(self, fields, beats):
        """Code one intra macroblock."""
        qp_y, qp_c = quant_params(fields["qp"], self.luma_offset, self.chroma_offset)
        lambda_mode = self.lambda_mode[qp_y]
        lambda_rq = self.lambda_rq[qp_y]
        sources = [unpack_block(beat) for beat in beats[:24]]
        picture = [[0] * 16 for _ in range(16)]
        modes = [0] * 16
        cbf = [0] * 16
        luma_final = [None] * 16
        rebuilt = [None] * 24
        candidates_seen = []

        for blk in range(16):
            bx, by = block_offset(blk)
            above8, left4, corner, above_ok, left_ok, corner_ok = self.luma_neighbours(picture, blk)
            if bx > 0:
                left_mode = modes[BLOCK_AT[(bx - 4, by)]]
            elif self.left_modes is None:
                left_mode = None
            else:
                left_mode = self.left_modes[by >> 2]
            above_mode = modes[BLOCK_AT[(bx, by - 4)]] if by > 0 else None
            predicted = predicted_luma_mode(left_mode, above_mode, self.left_exists, bx, by)

            source = sources[blk]
            best = None
            candidates = luma_candidates(fields["mode"][blk], above_ok, left_ok, corner_ok)
            for mode in candidates:
                pred = predict_luma(mode, above8, left4, corner, above_ok, left_ok)
                cost = luma_cost(satd(source, pred), mode, predicted, lambda_mode)
                if best is None or cost < best[0]:
                    best = (cost, mode, pred)
            _, mode, pred = best
            modes[blk] = mode
            candidates_seen.append(candidates)

            coef = forward4x4(source, pred)
            _, coded, final = requant_unit(coef, 0, qp_y, lambda_rq)
            if coded and self.eco and eco_zero(final):
                coded = 0
                final = [0] * 16
            cbf[blk] = coded
            luma_final[blk] = final
            if coded:
                samples = recon(pred, inverse4x4(dequant(final, qp_y)))
            else:
                samples = pred
            rebuilt[blk] = samples
            for y in range(4):
                picture[by + y][bx:bx + 4] = samples[4 * y:4 * y + 4]

        # chroma neighbours
        x = self.mb_x
        above_ok = self.up_exists
        left_ok = self.left_exists
        corner_ok = self.upleft_exists
        components = [
            (self.line_cb[x], self.left_cb, self.corner[1], sources[16:20]),
            (self.line_cr[x], self.left_cr, self.corner[2], sources[20:24]),
        ]

        # chroma mode
        chroma_list = chroma_candidates(fields["cmode"], above_ok, left_ok, corner_ok)
        best = None
        for cmode in chroma_list:
            preds = []
            total = 0
            for above8, left8, corner, source in components:
                for cblk in range(4):
                    pred = predict_chroma(cmode, cblk, above8, left8, corner, above_ok, left_ok)
                    total += satd(source[cblk], pred)
                    preds.append(pred)
            cost = chroma_cost(total, cmode, lambda_mode)
            if best is None or cost < best[0]:
                best = (cost, cmode, preds)
        _, cmode, chroma_preds = best

        # chroma residual
        ac_flags = [0] * 8
        dc_flags = [0, 0]
        ac_final = [None] * 8
        dc_final = [None, None]
        for comp in range(2):
            coefs = []
            for cblk in range(4):
                index = 4 * comp + cblk
                coefs.append(forward4x4(components[comp][3][cblk], chroma_preds[index]))
            f = dc2x2([coef[0] for coef in coefs])
            _, dc_flags[comp], dc_final[comp] = requant_unit(f, 2, qp_c, lambda_rq)
            dc_terms = inverse_dc(dc_final[comp][:4], qp_c)
            for cblk in range(4):
                index = 4 * comp + cblk
                _, ac_flags[index], ac_final[index] = requant_unit(coefs[cblk], 1, qp_c, lambda_rq)
                terms = dequant(ac_final[index], qp_c)
                residual = inverse4x4(terms, dc_terms[cblk])
                rebuilt[16 + index] = recon(chroma_preds[index], residual)

        # levels link
        beat0, beat1 = pack_levels_header(modes, cmode, qp_y, qp_c, cbf, ac_flags, dc_flags)
        words = [beat0, beat1]
        for blk in range(16):
            if cbf[blk]:
                words.extend(pack_levels(luma_final[blk]))
        for comp in range(2):
            if dc_flags[comp]:
                words.extend(pack_levels(dc_final[comp][:4]))
        for index in range(8):
            if ac_flags[index]:
                words.extend(pack_levels(ac_final[index]))
        levels = [(int(i == 0), int(i == len(words) - 1), word) for i, word in enumerate(words)]
        reconstruction = [(int(i == 23), pack_block(rebuilt[i])) for i in range(24)]

        # neighbour state
        luma_bottom = picture[15]
        luma_right = [picture[y][15] for y in range(16)]
        cb_bottom = rebuilt[18][12:16] + rebuilt[19][12:16]
        cb_right = [rebuilt[17 + 2 * (y >> 2)][4 * (y & 3) + 3] for y in range(8)]
        cr_bottom = rebuilt[22][12:16] + rebuilt[23][12:16]
        cr_right = [rebuilt[21 + 2 * (y >> 2)][4 * (y & 3) + 3] for y in range(8)]
        right_modes = [modes[5], modes[7], modes[13], modes[15]]
        self.last = {
            "x": x, "y": self.mb_y, "intra": 1, "qp_y": qp_y, "qp_c": qp_c,
            "lambda_mode": lambda_mode, "lambda_rq": lambda_rq,
            "modes": modes, "cmode": cmode, "candidates": candidates_seen,
            "chroma_candidates": chroma_list, "luma_levels": luma_final, "cbf": cbf, "ac": ac_flags, "dc": dc_flags,
        }
        self.store_edges(x, luma_bottom, luma_right, cb_bottom, cb_right, cr_bottom, cr_right, right_modes)
        return levels, reconstruction


def selftest(count=2000, seed=1):
    """Random stream through the model; prints the rate."""
    import random
    import time
    rng = random.Random(seed)
    model = Imr()
    start = time.time()
    width_m1 = 5
    for n in range(count):
        intra = rng.random() < 0.8
        header = pack_header([rng.randrange(35) for _ in range(16)], rng.randrange(35),
                             rng.randrange(52), width_m1, int(n == 0), int(intra), n & 15)
        if intra:
            model.macroblock(header, [pack_block([rng.randrange(256) for _ in range(16)]) for _ in range(24)])
        else:
            model.macroblock(header)
            model.burst([rng.getrandbits(128) for _ in range(4)], n & 15)
    elapsed = time.time() - start
    print("%d macroblocks in %.1f s" % (count, elapsed))


if __name__ == "__main__":
    if "--selftest" in sys.argv:
        selftest()
