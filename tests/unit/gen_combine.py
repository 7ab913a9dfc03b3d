#!/usr/bin/env python3
"""Lane cases

Writes tests/cases/combine/combine_cases.hex for the lane unit testbench, as
256-bit words. Word 0 holds the number of slots. Each slot is a header word
([4:0] slot, [10:5] list count, [12:11] PRBs, [14:13] carrier, [17:15] PRB
flags, [29:18] PRB exponents, [35:30] records, [53:36] PRB shifts plus 15),
the five list words, the 18
whitening words of PRBs 0 to 2, the estimate words of every list position
(12 each) and the data words, then the expected records in address order.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.carrier import entry_fields, pack_record  # noqa: E402
from model.combine import combine  # noqa: E402
from model.covariance import covariance_scaled, exponent_field  # noqa: E402
from model.engine import whiten_beats  # noqa: E402

OUTPUT = os.path.join("tests", "cases", "combine", "combine_cases.hex")
SAT16 = (1 << 15) - 1


def clip16(value):
    return max(-SAT16 - 1, min(SAT16, value))


def pack_word(pairs):
    word = 0
    for a, (i, q) in enumerate(pairs):
        word |= ((i & 0xFFFF) | (q & 0xFFFF) << 16) << (32 * a)
    return word


def noise_bins(rng, count, amplitude):
    mixing = [[(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(8)] for _ in range(8)]
    bins = []
    for _ in range(count):
        source = [(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(8)]
        vector = []
        for a in range(8):
            re = sum(m[0] * s[0] - m[1] * s[1] for m, s in zip(mixing[a], source))
            im = sum(m[0] * s[1] + m[1] * s[0] for m, s in zip(mixing[a], source))
            vector.append((int(re * amplitude), int(im * amplitude)))
        bins.append(vector)
    return bins


def whitening(rng, kind):
    """Whitening beats and covariance shift of one PRB, from a covariance or
    extreme values."""
    if kind == "extreme":
        values = [rng.choice((131071, -131071, 0, 1, -1, 65535)) for _ in range(64)]
        beats = []
        for b in range(16):
            word = 0
            for i in range(4):
                word |= (values[4 * b + i] & 0x3FFFF) << (18 * i)
            beats.append(word)
        return beats, rng.randrange(-15, 27)
    beats, shift, _ = covariance_scaled(noise_bins(rng, rng.randrange(20, 80), rng.choice((50, 900, 12000))))
    return whiten_beats(beats)[0], shift


def store_words(beats):
    """Six estimate-store words of one whitening matrix."""
    words = []
    for w in range(6):
        word = 0
        for i in range(3):
            b = 3 * w + i
            if b < 16:
                word |= beats[b] << (72 * i)
        words.append(word)
    return words


def user_vectors(rng, amplitude):
    """Twelve estimate words and a data word of one user."""
    channel = [(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(8)]
    symbol = rng.choice(((1, 0), (0, 1), (-1, 0), (0, -1)))
    estimates = []
    for k in range(12):
        tilt = 1.0 + 0.05 * k
        estimates.append(pack_word([(clip16(int(h[0] * tilt * amplitude + rng.gauss(0, 3))),
                                     clip16(int(h[1] * tilt * amplitude + rng.gauss(0, 3))))
                                    for h in channel]))
    data = []
    for h in channel:
        re = h[0] * symbol[0] - h[1] * symbol[1]
        im = h[0] * symbol[1] + h[1] * symbol[0]
        data.append((clip16(int(re * amplitude + rng.gauss(0, 20))),
                     clip16(int(im * amplitude + rng.gauss(0, 20)))))
    return estimates, pack_word(data)


def void_place(rng):
    """Shift and cover of a user that occupies no bin."""
    if rng.randrange(2):
        return 12 + rng.randrange(4), rng.randrange(4)
    return rng.randrange(16), 3


def make_slot(rng, ns, count, nprb, carrier, amplitude, kinds, beyond=0, void_share=0):
    """void_share: percentage of users whose shift or cover of this parity
    places them in no bin. The transform clears their words only after the
    last PRB, so the store holds stale words for them here, and their records
    are those of zero vectors."""
    users = rng.sample(range(64), count)
    entries = []
    void = []
    for j, user in enumerate(users):
        prb = rng.randrange(nprb) if j >= beyond else 3 - rng.randrange(3 - nprb + 1) if nprb < 3 else 3
        table_format = rng.randrange(4)
        prb_even = prb if ns % 2 == 0 else rng.randrange(3)
        prb_odd = prb if ns % 2 else rng.randrange(3)
        places = [(rng.randrange(12), rng.randrange(3)), (rng.randrange(12), rng.randrange(3))]
        void.append(void_share and rng.randrange(100) < void_share)
        if void[-1]:
            places[ns % 2] = void_place(rng)
        entry = (1 | table_format << 1 | prb_even << 3 | places[0][0] << 5 | places[0][1] << 9
                 | prb_odd << 11 | places[1][0] << 13 | places[1][1] << 17 | user << 19)
        entries.append(entry)
    list_words = [0] * 5
    for j, entry in enumerate(entries):
        list_words[j // 8] |= entry << (32 * (j % 8))

    answers = [whitening(rng, kinds[p]) for p in range(3)]
    matrices = [beats for beats, _ in answers]
    shifts = [shift for _, shift in answers]
    flags = [rng.randrange(2) for _ in range(3)]
    exponents = [exponent_field(shift) for shift in shifts]

    estimates = []
    data = []
    records = []
    for j, entry in enumerate(entries):
        vectors, data_word = user_vectors(rng, amplitude)
        estimates.extend(vectors)
        data.append(data_word)
        prb, table_format, user = entry_fields(entry, ns & 1)
        if prb >= nprb:
            continue
        if void[j]:
            z_re, z_im, quality = combine([0] * 12, 0, matrices[prb], shifts[prb])
        else:
            z_re, z_im, quality = combine(vectors, data_word, matrices[prb], shifts[prb])
        records.append((carrier * 64 + user,
                        pack_record(z_re, z_im, quality, user, carrier, ns, table_format,
                                    flags[prb], exponents[prb])))
    records.sort()

    header = (ns | count << 5 | nprb << 11 | carrier << 13 | sum(f << p for p, f in enumerate(flags)) << 15
              | sum(e << (4 * p) for p, e in enumerate(exponents)) << 18 | len(records) << 30
              | sum((s + 15) << (6 * p) for p, s in enumerate(shifts)) << 36)
    words = [header] + list_words
    for beats in matrices:
        words.extend(store_words(beats))
    words.extend(estimates)
    words.extend(data)
    words.extend(record for _, record in records)
    return words, len(records)


def main():
    rng = random.Random(47)
    slots = [
        make_slot(rng, 4, 5, 1, 0, 3000, ["covariance"] * 3),
        make_slot(rng, 7, 12, 3, 2, 9000, ["covariance"] * 3, beyond=0),
        make_slot(rng, 10, 3, 2, 1, 30000, ["extreme", "covariance", "covariance"], beyond=1),
        make_slot(rng, 19, 36, 3, 3, 1500, ["covariance"] * 3),
        make_slot(rng, 0, 1, 1, 1, 200, ["extreme"] * 3),
        make_slot(rng, 13, 20, 3, 2, 6000, ["covariance"] * 3, beyond=2, void_share=30),
        make_slot(rng, 2, 10, 2, 0, 4000, ["covariance", "extreme", "covariance"], void_share=50),
    ]
    words = [len(slots)]
    total = 0
    for slot_words, records in slots:
        words.extend(slot_words)
        total += records

    os.makedirs(os.path.dirname(OUTPUT), exist_ok=True)
    with open(OUTPUT, "w") as handle:
        handle.write("// generated by tests/unit/gen_combine.py\n")
        for word in words:
            handle.write("%064x\n" % word)
    print("wrote %d slots, %d records, %d words to %s" % (len(slots), total, len(words), OUTPUT))


if __name__ == "__main__":
    main()
