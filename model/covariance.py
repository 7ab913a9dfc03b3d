# Covariance accumulator model

ANTENNAS = 8
MIN_UNUSED_BINS = 16

# right shift that the exponent field 0 stands for
EXPONENT_BASE = 11
EXPONENT_MAX = 15


def lower_entries():
    """Strictly-lower positions in beat order (1,0), (2,0), (2,1), (3,0), ..."""
    return [(i, j) for i in range(1, ANTENNAS) for j in range(i)]


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unpack_bin(word):
    """288-bit bin -> list of 8 (re, im) pairs of 18 bits."""
    return [(to_signed(word >> (36 * a), 18), to_signed(word >> (36 * a + 18), 18))
            for a in range(ANTENNAS)]


def accumulate(bins):
    """Exact sum of b b^H over the bins, as 64 values in beat order."""
    diagonal = [0] * ANTENNAS
    lower = [[0, 0] for _ in lower_entries()]
    for values in bins:
        for i, (re, im) in enumerate(values):
            diagonal[i] += re * re + im * im
        for t, (i, j) in enumerate(lower_entries()):
            re_i, im_i = values[i]
            re_j, im_j = values[j]
            lower[t][0] += re_i * re_j + im_i * im_j
            lower[t][1] += im_i * re_j - re_i * im_j
    result = diagonal[:]
    for re, im in lower:
        result.extend([re, im])
    return result


def shift_toward_zero(value, shift):
    """value / 2^shift truncated toward zero, or an exact left shift."""
    if shift < 0:
        return value << -shift
    magnitude = abs(value) >> shift
    return -magnitude if value < 0 else magnitude


def exponent_field(shift):
    return max(0, min(EXPONENT_MAX, shift - EXPONENT_BASE))


def scale(values, flagged):
    """Scale raw sums to the link format.

    Returns (64 values, shift). The shift puts the largest diagonal entry in
    [2^15, 2^16). A flagged PRB gets the identity times the mean diagonal.
    """
    if flagged:
        mean = sum(values[:ANTENNAS]) >> 3
        values = [mean] * ANTENNAS + [0] * (len(values) - ANTENNAS)
    largest = max(values[:ANTENNAS])
    if largest == 0:
        return list(values), 0
    shift = largest.bit_length() - 16
    return [shift_toward_zero(v, shift) for v in values], shift


def pack_beats(values):
    beats = []
    for b in range(16):
        word = 0
        for i in range(4):
            word |= (values[4 * b + i] & 0x3FFFF) << (18 * i)
        beats.append(word)
    return beats


def covariance_scaled(bins):
    """Covariance of one PRB.

    bins: list of unused bins, each a list of 8 (re, im) pairs of 18 bits.
    Returns (16 beats of 72 bits, shift s, flag).
    """
    flagged = len(bins) < MIN_UNUSED_BINS
    values, shift = scale(accumulate(bins), flagged)
    return pack_beats(values), shift, int(flagged)


def covariance(bins):
    """Covariance beats, exponent field and flag of one PRB."""
    beats, shift, flag = covariance_scaled(bins)
    return beats, exponent_field(shift), flag


def covariance_from_stream(stream):
    """Covariances of a bin stream of (prb, last, 288-bit word) transfers.

    Returns a list of (prb, beats, shift, flag), one per PRB in stream order.
    """
    results = []
    bins = []
    for prb, last, word in stream:
        bins.append(unpack_bin(word))
        if last:
            beats, shift, flag = covariance_scaled(bins)
            results.append((prb, beats, shift, flag))
            bins = []
    return results
