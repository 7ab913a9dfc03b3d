# Cyclic-shift transform model

from model.ingest import ANTENNAS, PRB_WORDS, SUBCARRIERS, pack_word, saturate, unpack_word

# round(1024 * exp(-j*2*pi*n/12)) with sqrt(3)/2 taken as 887/1024
TWIDDLE = (
    (1024, 0), (887, -512), (512, -887), (0, -1024), (-512, -887), (-887, -512),
    (-1024, 0), (-887, 512), (-512, 887), (0, 1024), (512, 887), (887, 512),
)

REFERENCE_SYMBOLS = (2, 3, 4)
DATA_SYMBOLS = (0, 1, 5, 6)
WALSH = ((1, 1, 1, 1), (1, -1, 1, -1), (1, -1, -1, 1), (1, 1, -1, -1))

# sets of one PRB in processing order: (kind, cover)
SETS = (("reference", 0), ("reference", 1), ("reference", 2),
        ("data", 0), ("data", 1), ("data", 2), ("data", 3))

BIN_SHIFT = 15
ESTIMATE_BASE = 0
DATA_BASE = 432
LIST_BASE = 488
MAX_USERS = 36


def rotate(value, exponent):
    """value * TWIDDLE[exponent], exact, in units of 1/1024."""
    real, imag = value
    t_re, t_im = TWIDDLE[exponent % 12]
    return real * t_re - imag * t_im, real * t_im + imag * t_re


def symbol_exponents(kind, cover):
    """(symbol, cover exponent) pairs of one set."""
    if kind == "reference":
        return [(l, (4 * cover * i) % 12) for i, l in enumerate(REFERENCE_SYMBOLS)]
    return [(l, 0 if WALSH[cover][i] > 0 else 6) for i, l in enumerate(DATA_SYMBOLS)]


def compute_set(grid, prb, kind, cover, shifts):
    """Twelve bins of one set, each a list of 8 (I, Q) 18-bit values."""
    bins = []
    for n in range(SUBCARRIERS):
        sums = [[0, 0] for _ in range(ANTENNAS)]
        for symbol, cover_exponent in symbol_exponents(kind, cover):
            step = (n + shifts[symbol]) % 12
            for k in range(SUBCARRIERS):
                exponent = (step * k + cover_exponent) % 12
                word = grid.get(prb * PRB_WORDS + symbol * SUBCARRIERS + k, 0)
                for a, value in enumerate(unpack_word(word)):
                    real, imag = rotate(value, exponent)
                    sums[a][0] += real
                    sums[a][1] += imag
        half = 1 << (BIN_SHIFT - 1)
        bins.append([((re + half) >> BIN_SHIFT, (im + half) >> BIN_SHIFT) for re, im in sums])
    return bins


def entry_fields(entry, parity):
    """(prb, shift, cover) of a list entry for the slot parity."""
    if parity:
        return (entry >> 11) & 3, (entry >> 13) & 15, (entry >> 17) & 3
    return (entry >> 3) & 3, (entry >> 5) & 15, (entry >> 9) & 3


def entry_rotated(entry, parity):
    """Whether the user's resource index n'(ns) is odd, so that its data carries S(ns) = j."""
    return (entry >> (25 + parity)) & 1


def window_bins(shift, window):
    return [(shift + d) % 12 for d in range(window)]


def round_estimate(sums):
    return [(saturate((re + 512) >> 10, 16), saturate((im + 512) >> 10, 16)) for re, im in sums]


def estimate_words(bins, shift, window):
    """E(k) = sum over d of bin(s + d) * conj(T[d*k]) / 1024, rounded, saturated."""
    words = []
    for k in range(SUBCARRIERS):
        sums = [[0, 0] for _ in range(ANTENNAS)]
        for d in range(window):
            for a, value in enumerate(bins[(shift + d) % 12]):
                real, imag = rotate(value, -d * k)
                sums[a][0] += real
                sums[a][1] += imag
        words.append(pack_word(round_estimate(sums)))
    return words


def data_word(bins, shift, rotated=False):
    """D = bin(s), or bin(s) times -j when the data was sent rotated by S(ns) = j."""
    values = [(im, -re) if rotated else (re, im) for re, im in bins[shift]]
    return pack_word([(saturate(re, 16), saturate(im, 16)) for re, im in values])


def pack_bin(values):
    return pack_word(values, width=18)


def list_entries(list_words, count):
    """Entries 0..count-1 from the list words (488 + j/8, 32 bits each)."""
    return [(list_words[j // 8] >> (32 * (j % 8))) & 0xFFFFFFFF for j in range(count)]


def effective_window(window):
    return 1 if window == 0 else window


def prb_words(entries, parity, nprb):
    """Store addresses that are granted before prb_done of each PRB.

    Returns one list per PRB: the estimate and data words of every list
    position placed in that PRB. Words of unplaced positions are written
    only after the last PRB and belong to no prb_done.
    """
    words = [[] for _ in range(nprb)]
    for j, entry in enumerate(entries):
        prb, shift, cover = entry_fields(entry, parity)
        if prb < nprb and shift < 12 and cover < 3:
            words[prb] += [ESTIMATE_BASE + 12 * j + k for k in range(SUBCARRIERS)] + [DATA_BASE + j]
    return words


def transform(grid, ns, nprb, shifts, entries, window):
    """Run the transform on one slot.

    grid: address -> 256-bit word of the pair. shifts: n_cs_cell mod 12 for
    l = 0..6. entries: list words of positions 0..count-1.
    Returns (store, bins): store maps estimate-store address -> 256-bit word
    for every word written, bins is the bin stream as a list of
    (prb, last, 288-bit data) in transfer order.
    """
    window = effective_window(window)
    parity = ns & 1
    count = len(entries)
    fields = [entry_fields(entry, parity) for entry in entries]
    placed = [prb < nprb and shift < 12 and cover < 3 for prb, shift, cover in fields]
    store = {}
    stream = []
    if count == 0:
        return store, stream

    for prb in range(nprb):
        used = [[False] * 12 for _ in range(4)]
        for j in range(count):
            user_prb, shift, cover = fields[j]
            if placed[j] and user_prb == prb:
                for n in window_bins(shift, window):
                    used[cover][n] = True

        for kind, cover in SETS:
            bins = compute_set(grid, prb, kind, cover, shifts)
            for n in range(12):
                if not used[cover][n]:
                    last = kind == "data" and cover == 3 and n == 11
                    stream.append((prb, int(last), pack_bin(bins[n])))
            for j in range(count):
                user_prb, shift, user_cover = fields[j]
                if not placed[j] or user_prb != prb or user_cover != cover:
                    continue
                if kind == "reference":
                    for k, word in enumerate(estimate_words(bins, shift, window)):
                        store[ESTIMATE_BASE + 12 * j + k] = word
                else:
                    store[DATA_BASE + j] = data_word(bins, shift, entry_rotated(entries[j], parity))

    for j in range(count):
        if not placed[j]:
            for k in range(12):
                store[ESTIMATE_BASE + 12 * j + k] = 0
            store[DATA_BASE + j] = 0
    return store, stream
