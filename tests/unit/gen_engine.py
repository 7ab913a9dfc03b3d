#!/usr/bin/env python3
"""Cholesky engine cases

Writes tests/cases/engine/engine_cases.hex for the engine's unit testbench.
Word 0 holds the number of cases. Each case is 33 words of 72 bits: the
expected clamp flag, 16 covariance beats and 16 expected whitening beats.

Also writes tests/cases/engine/rsqrt_cases.hex for the reciprocal root
sweep. Word 0 holds the number of pivots, then one word a pivot:
[57:40] pivot, [39:23] mantissa, [22:20] exponent, [19:2] r11, [0] clamped.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

import model.engine as engine  # noqa: E402
from model.engine import lower_entries, pack_beats, unpack_beats, whiten, whiten_beats  # noqa: E402

OUTPUT = os.path.join("tests", "cases", "engine", "engine_cases.hex")
RSQRT_OUTPUT = os.path.join("tests", "cases", "engine", "rsqrt_cases.hex")
MAX_CASES = 512

# The model's W must whiten R to within RESIDUAL_LIMIT of the identity
# whenever every pivot is at least RESIDUAL_PIVOT. Smaller pivots lose too
# many bits to the 2^-17 grid for any useful bound.
RESIDUAL_PIVOT = 256
RESIDUAL_LIMIT = 0.05

# Covariance of carrier 3, PRB 1, slot 2 of the crowded_prb run, as the
# partition sends it. Its third pivot is exactly 2^13.
CROWDED_PRB = [
    0x161a424990bb743ea7, 0x2558852d30b24426e9, 0xfe45ff53300d6ff939, 0xf8ec00232029c4038b,
    0x054440d5f049e3fafc, 0xfcecffed60316c02b1, 0x04097e938feaeff2df, 0x006d7ffe4fc52c019c,
    0x02c2c0369fffc80032, 0xfc6e0114400154017c, 0x05cf3f61100697ec4f, 0xfb4bc00000a8681d99,
    0x0a847fba4fedfc0949, 0xf74c7ee44f861c1248, 0x056b02233ff82fb83e, 0x0ddc7d62602fb3faba,
]

# Pivots whose normalized value is exactly 2^15, where the root reaches the
# top of the mantissa and saturates.
EDGE_PIVOTS = [32768, 8192, 2048, 512, 128]


def covariance(bins):
    """Sum of b b^H over integer bins, as a dict of complex integer entries."""
    matrix = {}
    for i in range(8):
        for k in range(i + 1):
            re = 0
            im = 0
            for b in bins:
                # b_i * conj(b_k)
                re += b[i][0] * b[k][0] + b[i][1] * b[k][1]
                im += b[i][1] * b[k][0] - b[i][0] * b[k][1]
            matrix[(i, k)] = (re, im)
    return matrix


def normalized(matrix):
    """Shift so that the largest diagonal lies in [2^15, 2^16)."""
    largest = max(matrix[(i, i)][0] for i in range(8))
    shift = 0
    if largest > 0:
        while (largest >> shift) >= (1 << 16):
            shift += 1
        while (largest << -shift if shift < 0 else largest >> shift) < (1 << 15):
            shift -= 1

    def apply(value):
        return value >> shift if shift >= 0 else value << -shift

    return {key: (apply(re), apply(im)) for key, (re, im) in matrix.items()}


def values_of(matrix):
    values = [matrix[(i, i)][0] for i in range(8)]
    for (i, k) in lower_entries():
        values.extend(matrix[(i, k)])
    return values


def random_bins(rng, count, rank=8, spread=None, noise=0.0):
    """Bins drawn from a random mix of `rank` sources with unequal powers."""
    spread = spread or [1.0] * rank
    mixing = [[(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(rank)] for _ in range(8)]
    bins = []
    for _ in range(count):
        source = [(rng.gauss(0, spread[s]), rng.gauss(0, spread[s])) for s in range(rank)]
        vector = []
        for a in range(8):
            re = sum(m[0] * s[0] - m[1] * s[1] for m, s in zip(mixing[a], source))
            im = sum(m[0] * s[1] + m[1] * s[0] for m, s in zip(mixing[a], source))
            re += rng.gauss(0, noise)
            im += rng.gauss(0, noise)
            vector.append((int(round(re * 4000)), int(round(im * 4000))))
        bins.append(vector)
    return bins


def random_case(rng, count=60, rank=8, spread=None, noise=0.0):
    return values_of(normalized(covariance(random_bins(rng, count, rank, spread, noise))))


def pivots_of(values):
    """Pivots that the model's factorization meets, column by column."""
    seen = []
    original = engine.rsqrt18

    def recording(pivot):
        seen.append(pivot)
        return original(pivot)

    engine.rsqrt18 = recording
    try:
        whiten(values)
    finally:
        engine.rsqrt18 = original
    return seen


def in_contract(values):
    """Diagonal non-negative with the largest in [2^15, 2^16), no part above it."""
    diagonal = values[:8]
    if min(diagonal) < 0 or not (1 << 15) <= max(diagonal) < (1 << 16):
        return False
    return all(abs(v) <= max(diagonal) for v in values[8:])


def pivot_hit(rng, column, target):
    """A random full-rank covariance whose pivot of `column` equals `target`.

    The pivot of a column is its diagonal entry less updates that do not
    depend on that entry, so moving the diagonal moves the pivot by the same
    amount.
    """
    for _ in range(1000):
        values = random_case(rng, count=rng.randint(16, 80))
        values[column] += target - pivots_of(values)[column]
        if in_contract(values) and pivots_of(values)[column] == target:
            return values
    sys.exit("no covariance found with pivot %d at %d" % (column, target))


def whitening_residual(values, result):
    """Largest entry of W R W^H - I, with W and R at their real scale."""
    r = [[0j] * 8 for _ in range(8)]
    w = [[0j] * 8 for _ in range(8)]
    for i in range(8):
        r[i][i] = complex(values[i], 0) / 2 ** 17
        w[i][i] = complex(result[i], 0) / 2 ** 11
    for t, (i, k) in enumerate(lower_entries()):
        r[i][k] = complex(values[8 + 2 * t], values[9 + 2 * t]) / 2 ** 17
        r[k][i] = r[i][k].conjugate()
        w[i][k] = complex(result[8 + 2 * t], result[9 + 2 * t]) / 2 ** 11

    product = [[sum(w[i][m] * r[m][n] for m in range(8)) for n in range(8)] for i in range(8)]
    residual = 0.0
    for i in range(8):
        for n in range(8):
            entry = sum(product[i][m] * w[n][m].conjugate() for m in range(8))
            residual = max(residual, abs(entry - (1 if i == n else 0)))
    return residual


def rsqrt_pivots(rng):
    """Every pivot below 512, both sides of every table interval at every
    exponent, the extremes and a random spread."""
    pivots = set(range(-64, 512))
    for exponent in range(6):
        width = 2048 >> (2 * exponent)
        for index in range(16, 64):
            start = index * width
            pivots.update(p for p in (start - 1, start, start + 1) if p < (1 << 17))
    pivots.update([-(1 << 17), -1, (1 << 16) - 1, 1 << 16, (1 << 17) - 1])
    pivots.update(rng.randrange(1 << 17) for _ in range(2000))
    return sorted(pivots)


def write_rsqrt_cases(rng):
    lines = ["// generated by tests/unit/gen_engine.py"]
    pivots = rsqrt_pivots(rng)
    lines.append("%015x" % len(pivots))
    for pivot in pivots:
        mantissa, exponent, r11, clamped = engine.rsqrt18(pivot)
        word = ((pivot & 0x3FFFF) << 40) | (mantissa << 23) | (exponent << 20) | (r11 << 2) | int(clamped)
        lines.append("%015x" % word)
    with open(RSQRT_OUTPUT, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %d pivots to %s" % (len(pivots), RSQRT_OUTPUT))


def main():
    rng = random.Random(20)
    cases = []

    # the crowded_prb covariance, first after reset and right after a full-rank case
    crowded = unpack_beats(CROWDED_PRB)
    cases.append(("crowded prb", crowded))

    # full rank, white and coloured
    for _ in range(6):
        cases.append(("full rank", random_case(rng)))
        if len(cases) == 2:
            cases.append(("crowded prb again", crowded))
    cases.append(("strong interferer", random_case(
        rng, count=48, spread=[30.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0])))
    cases.append(("few bins", random_case(rng, count=16)))

    # rank deficient: three sources only
    cases.append(("rank 3", random_case(rng, count=40, rank=3)))
    cases.append(("rank 1", random_case(rng, count=12, rank=1)))

    # zero and scaled identity
    cases.append(("zero", [0] * 64))
    cases.append(("identity", [40000] * 8 + [0] * 56))

    # every pivot at the top of the root's range, as given and after updates
    cases.append(("edge pivots", EDGE_PIVOTS + [64, 63, 0] + [0] * 56))
    cases.append(("edge pivots", [65535, 32768, 100, 129, 127, 511, 513, 8191] + [0] * 56))
    for column in range(1, 8):
        for target in EDGE_PIVOTS + [64, 63]:
            cases.append(("pivot %d at %d" % (column, target), pivot_hit(rng, column, target)))

    # near-singular: one source short of full rank, little noise
    for noise in (0.0, 0.001, 0.01, 0.1):
        for _ in range(3):
            cases.append(("near-singular", random_case(rng, count=60, rank=7, noise=noise)))

    # ill-conditioned: powers spread over several decades
    for decades in (2, 3, 4, 5):
        for _ in range(3):
            spread = [10.0 ** (-decades * s / 7 / 2) for s in range(8)]
            rng.shuffle(spread)
            cases.append(("ill-conditioned", random_case(rng, count=rng.randint(16, 80), spread=spread)))

    # many random covariances in a row
    while len(cases) < 300:
        rank = rng.choice([8, 8, 8, 7, 6, 4, 2])
        spread = [10.0 ** rng.uniform(-1.5, 0.5) for _ in range(rank)]
        noise = rng.choice([0.0, 0.0, 0.01, 0.1, 1.0])
        cases.append(("random", random_case(rng, count=rng.randint(16, 120), rank=rank, spread=spread, noise=noise)))

    assert len(cases) <= MAX_CASES

    # write the matrices and check that the model's answers whiten
    lines = ["// generated by tests/unit/gen_engine.py"]
    lines.append("%018x" % len(cases))
    edge_hits = 0
    checked = 0
    worst = 0.0
    for index, (name, values) in enumerate(cases):
        beats = pack_beats(values)
        result, clamped = whiten_beats(beats)
        pivots = pivots_of(values)
        edge_hits += sum(1 for pivot in pivots if pivot in EDGE_PIVOTS)
        if min(pivots) >= RESIDUAL_PIVOT:
            residual = whitening_residual(values, unpack_beats(result))
            if residual > RESIDUAL_LIMIT:
                sys.exit("case %d (%s): W R W^H is %.3f from the identity" % (index, name, residual))
            checked += 1
            worst = max(worst, residual)
        lines.append("// %s" % name)
        lines.append("%018x" % int(clamped))
        lines.extend("%018x" % beat for beat in beats)
        lines.extend("%018x" % beat for beat in result)

    with open(OUTPUT, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %d cases to %s, %d pivots at the top of the root's range" % (len(cases), OUTPUT, edge_hits))
    print("%d cases whiten to within %.4f of the identity" % (checked, worst))

    write_rsqrt_cases(rng)


if __name__ == "__main__":
    main()
