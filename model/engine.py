"""Cholesky engine model

Bit-accurate model of the top's whitening engine. The covariance R arrives as
18-bit integers at 2^-17, the whitening matrix W = inverse(L) leaves as 18-bit
integers at 2^-11, where L L^H = R.
"""

SAT = (1 << 17) - 1

PIVOT_FLOOR = 64

# Linear start values of 1/sqrt(x) on [idx/64, (idx+1)/64), idx = 16..63.
# RSQRT_BASE is y at the interval start (2^-16), RSQRT_SLOPE the magnitude of
# the slope (2^-12). Both were fitted once for the least largest error.
RSQRT_BASE = [
    131050, 127139, 123559, 120265, 117221, 114398, 111768, 109312,
    107012, 104850, 102815, 100893, 99075, 97353, 95717, 94160,
    92678, 91263, 89911, 88618, 87378, 86190, 85048, 83951,
    82895, 81878, 80897, 79951, 79038, 78154, 77300, 76474,
    75673, 74897, 74144, 73414, 72704, 72015, 71345, 70694,
    70060, 69443, 68841, 68256, 67684, 67127, 66584, 66053,
]
RSQRT_SLOPE = [
    15654, 14331, 13184, 12182, 11301, 10522, 9828, 9207,
    8649, 8145, 7688, 7273, 6893, 6546, 6226, 5932,
    5660, 5409, 5175, 4958, 4756, 4567, 4390, 4224,
    4069, 3923, 3785, 3655, 3533, 3417, 3307, 3203,
    3105, 3011, 2922, 2837, 2757, 2680, 2606, 2536,
    2469, 2405, 2344, 2285, 2228, 2174, 2122, 2072,
]

# Rows of the two multiply-subtract lanes. Row i of the matrix, and every
# operation that writes it, belongs to one lane.
LANE_ROWS = ([0, 3, 4, 7], [1, 2, 5, 6])


def saturate(value):
    return max(-SAT, min(SAT, value))


def round_shift(value, shift):
    """Round half up, then shift right (floor)."""
    return (value + (1 << (shift - 1))) >> shift


def rsqrt18(pivot):
    """Reciprocal square root of a pivot at 2^-17.

    Returns (mantissa, exponent, r11, clamped): 1/sqrt(pivot / 2^17) equals
    mantissa * 2^(exponent - 16), and r11 is that value at 2^-11.
    """
    clamped = pivot < PIVOT_FLOOR
    if clamped:
        pivot = PIVOT_FLOOR

    # normalize by an even shift into [2^15, 2^17)
    exponent = 0
    normal = pivot
    while normal < (1 << 15):
        normal <<= 2
        exponent += 1

    # linear start value
    index = (normal >> 11) - 16
    offset = normal & 0x7FF
    y0 = RSQRT_BASE[index] - round_shift(RSQRT_SLOPE[index] * offset, 13)

    # one Newton step, y1 = y0 + y0 * (1 - x * y0^2) / 2
    square = round_shift(y0 * y0, 12)
    error = round_shift((1 << 37) - normal * square, 13)
    y1 = y0 + round_shift(y0 * error, 25)
    mantissa = min(y1, SAT)

    if exponent == 5:
        r11 = mantissa
    else:
        r11 = round_shift(mantissa, 5 - exponent)
    return mantissa, exponent, r11, clamped


def scale(value, mantissa, shift):
    """Multiply a complex value by the real reciprocal root."""
    re, im = value
    return (saturate(round_shift(re * mantissa, shift)),
            saturate(round_shift(im * mantissa, shift)))


def multiply_subtract(c, a, b, conjugate):
    """c - round(a * b / 2^17), or a * conj(b) with conjugate set."""
    ar, ai = a
    br, bi = b
    if conjugate:
        bi = -bi
    pr = ar * br - ai * bi
    pi = ar * bi + ai * br
    return (saturate(c[0] - round_shift(pr, 17)),
            saturate(c[1] - round_shift(pi, 17)))


def lower_entries():
    """Strictly-lower positions in beat order (1,0), (2,0), (2,1), ..."""
    return [(i, k) for i in range(1, 8) for k in range(i)]


def whiten(values):
    """Factor R and invert L.

    values: 64 integers of the covariance beats (diagonal, then the lower
    entries as real and imaginary parts). Returns (64 whitening values, clamped).
    """
    # unpack into a lower-triangular working matrix
    work = {}
    for i in range(8):
        work[(i, i)] = (values[i], 0)
    for t, (i, k) in enumerate(lower_entries()):
        work[(i, k)] = (values[8 + 2 * t], values[9 + 2 * t])

    diagonal = [0] * 8
    clamped = False
    for j in range(8):
        # pivot
        mantissa, exponent, r11, pivot_clamped = rsqrt18(work[(j, j)][0])
        clamped = clamped or pivot_clamped
        shift = 16 - exponent
        diagonal[j] = r11

        # phase 1: scale column j of R into L and row j of the inverse
        pivot_row = [None] * 8
        for m in range(j + 1, 8):
            work[(m, j)] = scale(work[(m, j)], mantissa, shift)
            pivot_row[m] = work[(m, j)]
        for n in range(j):
            work[(j, n)] = scale(work[(j, n)], mantissa, shift)
            pivot_row[n] = work[(j, n)]
        pivot_row[j] = (r11, 0)

        # phase 2: update the trailing matrix and the rows below of the inverse
        for i in range(j + 1, 8):
            for k in range(j + 1, i + 1):
                re, im = multiply_subtract(work[(i, k)], pivot_row[i], pivot_row[k], True)
                work[(i, k)] = (re, 0) if k == i else (re, im)
            for n in range(j + 1):
                start = (0, 0) if n == j else work[(i, n)]
                work[(i, n)] = multiply_subtract(start, pivot_row[i], pivot_row[n], False)

    result = diagonal[:]
    for (i, k) in lower_entries():
        result.extend(work[(i, k)])
    return result, clamped


def pack_beats(values):
    """64 signed 18-bit values into 16 beats of 72 bits."""
    beats = []
    for b in range(16):
        word = 0
        for i in range(4):
            word |= (values[4 * b + i] & 0x3FFFF) << (18 * i)
        beats.append(word)
    return beats


def unpack_beats(beats):
    """16 beats of 72 bits into 64 signed 18-bit values."""
    values = []
    for word in beats:
        for i in range(4):
            field = (word >> (18 * i)) & 0x3FFFF
            values.append(field - (1 << 18) if field & (1 << 17) else field)
    return values


def whiten_beats(beats):
    """Covariance beats in, whitening beats and the clamp flag out."""
    result, clamped = whiten(unpack_beats(beats))
    return pack_beats(result), clamped
