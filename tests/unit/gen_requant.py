#!/usr/bin/env python3
"""Writes the requantizer and dequantizer unit vectors from the reference model.

Each line of units.hex is one unit, most significant field first:
kind (4 bits), qp (8), lambda_rq (16), coefficients (16 x 16, raster, element 15
first), chosen levels before the unit decision (16 x 16, scan order), coded flag
(4), final levels (16 x 16, scan order) and the dequantized chosen levels
(16 x 20, raster). count.hex holds the number of units.
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import imr_model as m  # noqa: E402

OUT = os.path.join(ROOT, "tests", "cases", "unit_requant")
LUMA, CHROMA_AC, CHROMA_DC = 0, 1, 2
LIMIT = {LUMA: 9180, CHROMA_AC: 9180, CHROMA_DC: 16320}
LAMBDAS = [0, 1, 16, 35652, 65535]


def step(kind, qp, cls):
    """Coefficient that gives a level of one, roughly."""
    shift = 15 + qp // 6 + (1 if kind == CHROMA_DC else 0)
    return (1 << shift) / m.MF_TABLE[qp % 6][cls]


def near_step(rng, kind, qp):
    """Levels of zero to a few, with fractions spread over the whole step."""
    coef = [0] * 16
    for raster in range(16):
        cls = 0 if kind == CHROMA_DC else m.CLASS[raster]
        if rng.random() < 0.4:
            continue
        level = rng.choice([rng.random(), rng.random() * 2, rng.random() * 4, rng.random() * 12])
        value = int(level * step(kind, qp, cls))
        value = min(value, LIMIT[kind])
        coef[raster] = -value if rng.random() < 0.5 else value
    return coef


def residual(rng, kind):
    """Forward transform of a random residual, for luma and chroma AC."""
    spread = rng.choice([4, 16, 64, 255])
    src = [rng.randrange(256) for _ in range(16)]
    pred = [min(255, max(0, s + rng.randint(-spread, spread))) for s in src]
    return m.forward4x4(src, pred)


def chroma_dc(rng):
    """2x2 transform of four DC terms, in DC order."""
    return m.dc2x2([rng.randint(-4080, 4080) for _ in range(4)])


def uniform(rng, kind):
    return [rng.randint(-LIMIT[kind], LIMIT[kind]) for _ in range(16)]


def extremes(kind):
    top = LIMIT[kind]
    patterns = [
        [top] * 16,
        [-top] * 16,
        [top if i % 2 else -top for i in range(16)],
        [top if i == 15 else 0 for i in range(16)],
        [-top if i == 3 else 0 for i in range(16)],
        [0] * 16,
    ]
    return patterns


def targeted(rng, kind, qp):
    """Coefficients aimed at chosen lo and e, around the rounding thresholds."""
    shift = 15 + qp // 6 + (1 if kind == CHROMA_DC else 0)
    coef = [0] * 16
    for raster in range(16):
        cls = 0 if kind == CHROMA_DC else m.CLASS[raster]
        mf = m.MF_TABLE[qp % 6][cls]
        lo = rng.choice([0, 0, 1, 1, 2, 3, 3, 5, 7, 7, 15])
        e = rng.randint(56, 104)
        value = -(-((lo * 128 + e) << (shift - 7)) // mf)
        value = min(value, LIMIT[kind])
        coef[raster] = -value if rng.random() < 0.5 else value
    return coef


def sparse(rng, kind, qp):
    """One to three small levels, where coding and skipping cost about the same."""
    coef = [0] * 16
    for _ in range(rng.randint(1, 3)):
        raster = rng.randrange(4 if kind == CHROMA_DC else 16)
        cls = 0 if kind == CHROMA_DC else m.CLASS[raster]
        value = min(int(rng.uniform(0.4, 2.5) * step(kind, qp, cls)), LIMIT[kind])
        coef[raster] = -value if rng.random() < 0.5 else value
    return coef


def threshold_lambda(rng):
    """Lambdas whose bits 10 to 3 are all ones, where the rate step rounds up once more."""
    return (rng.randrange(32) << 11) | 0x7F8 | rng.randrange(8)


def pick_lambda(rng):
    if rng.random() < 0.3:
        return rng.choice(LAMBDAS)
    return rng.randrange(1 << 16)


def make_coef(rng, kind, qp):
    choice = rng.random()
    if kind == CHROMA_DC and choice < 0.3:
        coef = chroma_dc(rng) + [0] * 12
    elif kind != CHROMA_DC and choice < 0.3:
        coef = residual(rng, kind)
    elif choice < 0.9:
        coef = near_step(rng, kind, qp)
    else:
        coef = uniform(rng, kind)
    return coef


def ignored_fill(rng, kind, coef):
    """Elements outside the unit get noise, which the unit must ignore."""
    coef = list(coef)
    if kind == CHROMA_DC:
        for i in range(4, 16):
            coef[i] = rng.randint(-32768, 32767)
    elif kind == CHROMA_AC:
        coef[0] = rng.randint(-32768, 32767)
    return coef


def field(values, bits):
    mask = (1 << bits) - 1
    digits = bits // 4
    return "".join("%0*x" % (digits, v & mask) for v in reversed(values))


def record(kind, qp, lam, coef):
    if kind == CHROMA_DC:
        chosen, coded, final = m.requant_unit(coef[:4] + [0] * 12, kind, qp, lam)
    else:
        chosen, coded, final = m.requant_unit(coef, kind, qp, lam)
    terms = m.dequant(chosen, qp)
    for term in terms:
        assert -(1 << 19) <= term < (1 << 19)
    return "%01x%02x%04x%s%s%01x%s%s" % (
        kind, qp, lam, field(coef, 16), field(chosen, 16), coded,
        field(final, 16), field(terms, 20))


def main():
    rng = random.Random(20)
    lines = []
    for qp in range(52):
        for kind in (LUMA, CHROMA_AC, CHROMA_DC):
            for _ in range(4):
                coef = make_coef(rng, kind, qp)
                lines.append(record(kind, qp, pick_lambda(rng), ignored_fill(rng, kind, coef)))
    for _ in range(150):
        kind = rng.choice([LUMA, LUMA, CHROMA_AC, CHROMA_DC])
        qp = rng.randint(36, 51)
        lam = threshold_lambda(rng) if rng.random() < 0.5 else pick_lambda(rng)
        lines.append(record(kind, qp, lam, ignored_fill(rng, kind, targeted(rng, kind, qp))))
    for _ in range(200):
        kind = rng.choice([LUMA, CHROMA_AC, CHROMA_DC])
        qp = rng.randrange(52)
        lines.append(record(kind, qp, pick_lambda(rng), ignored_fill(rng, kind, sparse(rng, kind, qp))))
    for kind in (LUMA, CHROMA_AC, CHROMA_DC):
        for qp in (0, 1, 17, 35, 51):
            for coef in extremes(kind):
                for lam in (0, 35652, 65535):
                    lines.append(record(kind, qp, lam, ignored_fill(rng, kind, coef)))
    os.makedirs(OUT, exist_ok=True)
    with open(os.path.join(OUT, "units.hex"), "w") as handle:
        handle.write("// generated by tests/unit/gen_requant.py from the reference model\n")
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(OUT, "count.hex"), "w") as handle:
        handle.write("// generated by tests/unit/gen_requant.py\n")
        handle.write("%x\n" % len(lines))


if __name__ == "__main__":
    main()
