# Grid ingest model

# Phase phi(n) of the length-12 base sequences, 3GPP TS 36.211, Physical
# channels and modulation, table 5.5.1.2-1, one row per sequence group u.
# The rows were typed from knowledge of the standard and compared only with a
# second, independent transcription (which corrected rows 18 and 19), never
# with the text of the standard. The RTL ROM holds the same rows.
BASE_PHASE = (
    (-1, 1, 3, -3, 3, 3, 1, 1, 3, 1, -3, 3),
    (1, 1, 3, 3, 3, -1, 1, -3, -3, 1, -3, 3),
    (1, 1, -3, -3, -3, -1, -3, -3, 1, -3, 1, -1),
    (-1, 1, 1, 1, 1, -1, -3, -3, 1, -3, 3, -1),
    (-1, 3, 1, -1, 1, -1, -3, -1, 1, -1, 1, 3),
    (1, -3, 3, -1, -1, 1, 1, -1, -1, 3, -3, 1),
    (-1, 3, -3, -3, -3, 3, 1, -1, 3, 3, -3, 1),
    (-3, -1, -1, -1, 1, -3, 3, -1, 1, -3, 3, 1),
    (1, -3, 3, 1, -1, -1, -1, 1, 1, 3, -1, 1),
    (1, -3, -1, 3, 3, -1, -3, 1, 1, 1, 1, 1),
    (-1, 3, -1, 1, 1, -3, -3, -1, -3, -3, 3, -1),
    (3, 1, -1, -1, 3, 3, -3, 1, 3, 1, 3, 3),
    (1, -3, 1, 1, -3, 1, 1, 1, -3, -3, -3, 1),
    (3, 3, -3, 3, -3, 1, 1, 3, -1, -3, 3, 3),
    (-3, 1, -1, -3, -1, 3, 1, 3, 3, 3, -1, 1),
    (3, -1, 1, -3, -1, -1, 1, 1, 3, 1, -1, -3),
    (1, 3, 1, -1, 1, 3, 3, 3, -1, -1, 3, -1),
    (-3, 1, 1, 3, -3, 3, -3, -3, 3, 1, 3, -1),
    (-3, 3, 1, 1, -3, 1, -3, -3, -1, -1, 1, -3),
    (-1, 3, 1, 3, 1, -1, -1, 3, -3, -1, -3, -1),
    (-1, -3, 1, 1, 1, 1, 3, 1, -1, 1, -3, -1),
    (-1, 3, -1, 1, -3, -3, -3, -3, -3, 1, -1, -3),
    (1, 1, -3, -3, -3, -3, -1, 3, -3, 1, -3, 3),
    (1, 1, -1, -3, -1, -3, 1, -1, 1, 3, -1, 1),
    (1, 1, 3, 1, 3, 3, -1, 1, -1, -3, -3, 1),
    (1, -3, 3, 3, 1, 3, 3, 1, -3, -1, -1, 3),
    (1, 3, -3, -3, 3, -3, 1, -1, -1, 3, -1, -3),
    (-3, -1, -3, -1, -3, 3, 1, -1, 1, 3, -3, -3),
    (-1, 3, -3, 3, -1, 3, 3, -3, 3, 3, -1, -1),
    (3, -3, -3, -1, -1, -3, -1, 3, -3, 3, 1, -1),
)

GOLD_OFFSET = 1600
SYMBOLS = 7
SUBCARRIERS = 12
ANTENNAS = 8
PRB_WORDS = 84


def gold(c_init, start, length):
    """Bits c(start) .. c(start + length - 1) of the Gold sequence."""
    total = GOLD_OFFSET + start + length
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(total - 31):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    first = GOLD_OFFSET + start
    return [x1[first + i] ^ x2[first + i] for i in range(length)]


def sequence_group(cell_id, group_hop, ns):
    """Sequence group u of slot ns (PUCCH, TS 36.211 section 5.5.1.3)."""
    f_gh = 0
    if group_hop:
        bits = gold(cell_id // 30, 8 * ns, 8)
        f_gh = sum(bit << i for i, bit in enumerate(bits)) % 30
    return (f_gh + cell_id % 30) % 30


def cell_shifts(cell_id, ns):
    """n_cs_cell(ns, l) mod 12 for l = 0..6 (TS 36.211 section 5.4)."""
    bits = gold(cell_id, 8 * SYMBOLS * ns, 8 * SYMBOLS)
    shifts = []
    for l in range(SYMBOLS):
        value = sum(bits[8 * l + i] << i for i in range(8))
        shifts.append(value % 12)
    return shifts


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def unpack_word(word, width=16):
    """256-bit grid word -> list of 8 (I, Q) pairs."""
    pairs = []
    for a in range(ANTENNAS):
        chunk = word >> (2 * width * a)
        pairs.append((to_signed(chunk, width), to_signed(chunk >> width, width)))
    return pairs


def pack_word(pairs, width=16):
    mask = (1 << width) - 1
    word = 0
    for a, (i, q) in enumerate(pairs):
        word |= ((i & mask) | ((q & mask) << width)) << (2 * width * a)
    return word


def split_tag(tag):
    return {
        "last": (tag >> 14) & 1,
        "ns": (tag >> 9) & 31,
        "symbol": (tag >> 6) & 7,
        "prb": (tag >> 4) & 3,
        "subcarrier": tag & 15,
    }


def make_tag(last, ns, symbol, prb, subcarrier):
    return (last << 14) | (ns << 9) | (symbol << 6) | (prb << 4) | subcarrier


def sequence_coefficient(phase):
    """exp(j*phi*pi/4) scaled by sqrt(2), as (c_re, c_im)."""
    c_re = 1 if phase in (1, -1) else -1
    c_im = 1 if phase > 0 else -1
    return c_re, c_im


def remove_sequence(word, u, subcarrier):
    """Multiply every antenna by conj(c), halve toward minus infinity, saturate."""
    phase = BASE_PHASE[u][subcarrier] if subcarrier < SUBCARRIERS else 1
    c_re, c_im = sequence_coefficient(phase)
    out = []
    for i, q in unpack_word(word):
        real = (i * c_re + q * c_im) >> 1
        imag = (q * c_re - i * c_im) >> 1
        out.append((saturate(real, 16), saturate(imag, 16)))
    return pack_word(out)


def grid_address(prb, symbol, subcarrier):
    return (prb * PRB_WORDS + symbol * SUBCARRIERS + subcarrier) & 255


def is_first(tag):
    fields = split_tag(tag)
    return fields["symbol"] == 0 and fields["prb"] == 0 and fields["subcarrier"] == 0


def ingest(elements, cell_id, group_hop):
    """Run the ingest over a stream of (tag, data) elements.

    Elements are dropped until the first element of a slot. Each slot that is
    started is written at its tag addresses until its last element. A first
    element always starts a new slot: a slot still running then is abandoned
    (not returned) and counts as skipped.
    Returns (slots, skipped): slots is a list of dicts with ns, pair, nprb, u,
    shifts and words (address -> 256-bit word) for every slot that ended, and
    skipped counts the pulses of the skipped output.
    """
    slots = []
    skipped = 0
    dropped = False
    current = None
    for tag, data in elements:
        fields = split_tag(tag)
        if is_first(tag):
            if current is not None:
                skipped += 1
            ns = fields["ns"]
            current = {
                "ns": ns,
                "pair": ns & 1,
                "u": sequence_group(cell_id, group_hop, ns),
                "shifts": cell_shifts(cell_id, ns),
                "words": {},
            }
            dropped = False
        elif current is None:
            if not dropped:
                skipped += 1
                dropped = True
            continue
        address = grid_address(fields["prb"], fields["symbol"], fields["subcarrier"])
        current["words"][address] = remove_sequence(data, current["u"], fields["subcarrier"])
        if fields["last"]:
            current["nprb"] = fields["prb"] + 1
            slots.append(current)
            current = None
    return slots, skipped
