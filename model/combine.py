# Whitening and combining lane model

ANTENNAS = 8
SUBCARRIERS = 12

# whitening matrix: 18-bit at 2^-11 in, 16-bit at 2^-9 in the lanes
WEIGHT_SHIFT = 2
# Whitened vectors: products at 2^-9, kept as 16 bits after a shift of
# 10 + floor(s/2), where s is the PRB's covariance shift. This takes the
# noise level out of the vectors, so that the whitened noise has about the
# same size in every PRB. An odd s leaves a factor of 2 in every product,
# which the soft symbol and quality figure take out with one more bit.
VECTOR_SHIFT = 10
SYMBOL_SHIFT = 12
QUALITY_SHIFT = 14
QUALITY_MAX = (1 << 12) - 1

SAT16 = (1 << 15) - 1


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate16(value):
    """Symmetric saturation, so that a negated value still fits."""
    return max(-SAT16, min(SAT16, value))


def round_shift(value, shift):
    """Round half up, then shift right."""
    return (value + (1 << (shift - 1))) >> shift


def unpack_word(word):
    """256-bit estimate-store word -> list of 8 (I, Q) pairs."""
    return [(to_signed(word >> (32 * a), 16), to_signed(word >> (32 * a + 16), 16))
            for a in range(ANTENNAS)]


def unpack_beats(beats):
    values = []
    for word in beats:
        for i in range(4):
            values.append(to_signed(word >> (18 * i), 18))
    return values


def lower_index(row, column):
    return row * (row - 1) // 2 + column


def weights(beats):
    """Whitening beats -> W[a][b] for b <= a as 16-bit (re, im) pairs."""
    values = [saturate16(round_shift(v, WEIGHT_SHIFT)) for v in unpack_beats(beats)]
    matrix = []
    for a in range(ANTENNAS):
        row = []
        for b in range(a):
            t = lower_index(a, b)
            row.append((values[8 + 2 * t], values[9 + 2 * t]))
        row.append((values[a], 0))
        matrix.append(row)
    return matrix


def whiten(matrix, vector, shift):
    """W x, rounded to 16 bits per part."""
    result = []
    for a in range(ANTENNAS):
        acc_re = 0
        acc_im = 0
        for b in range(a + 1):
            w_re, w_im = matrix[a][b]
            x_re, x_im = vector[b]
            acc_re += w_re * x_re - w_im * x_im
            acc_im += w_re * x_im + w_im * x_re
        result.append((saturate16(round_shift(acc_re, shift)),
                       saturate16(round_shift(acc_im, shift))))
    return result


def combine(estimate_words, data_word, whitening_beats, covariance_shift):
    """Soft symbol and quality figure of one user.

    estimate_words: the 12 per-subcarrier estimate words, data_word: the
    despread data word, whitening_beats: the 16 whitening beats of the PRB,
    covariance_shift: the PRB's covariance shift s (-15 to 26).
    Returns (z_re, z_im, q) as 16, 16 and 12-bit integers.
    """
    matrix = weights(whitening_beats)
    vector_shift = VECTOR_SHIFT + (covariance_shift >> 1)
    odd = covariance_shift & 1
    data = whiten(matrix, unpack_word(data_word), vector_shift)
    symbol_re = 0
    symbol_im = 0
    quality = 0
    for k in range(SUBCARRIERS):
        channel = whiten(matrix, unpack_word(estimate_words[k]), vector_shift)
        for (h_re, h_im), (d_re, d_im) in zip(channel, data):
            quality += h_re * h_re + h_im * h_im
            symbol_re += h_re * d_re + h_im * d_im
            symbol_im += h_re * d_im - h_im * d_re
    return (saturate16(round_shift(symbol_re, SYMBOL_SHIFT + odd)),
            saturate16(round_shift(symbol_im, SYMBOL_SHIFT + odd)),
            min(QUALITY_MAX, quality >> (QUALITY_SHIFT + odd)))
