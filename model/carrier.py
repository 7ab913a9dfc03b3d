# Carrier partition model

from model.combine import combine
from model.covariance import covariance_from_stream, exponent_field

ESTIMATE_BASE = 0
DATA_BASE = 432
SUBCARRIERS = 12
MAX_USERS = 36


def entry_fields(entry, parity):
    """(prb, format, user index) of a list entry for the slot parity."""
    prb = (entry >> 11) & 3 if parity else (entry >> 3) & 3
    return prb, (entry >> 1) & 3, (entry >> 19) & 63


def record_format(table_format):
    """The reserved format 3 is reported as 1b."""
    return 2 if table_format == 3 else table_format


def pack_record(z_re, z_im, quality, user, carrier, ns, table_format, flag, exponent):
    return ((z_re & 0xFFFF)
            | (z_im & 0xFFFF) << 16
            | (quality & 0xFFF) << 32
            | (user & 63) << 44
            | (carrier & 3) << 50
            | (ns & 31) << 52
            | record_format(table_format) << 57
            | (flag & 1) << 59
            | (exponent & 15) << 60)


def carrier_slot(carrier, ns, nprb, entries, store, stream, engine):
    """Records of one carrier and slot.

    entries: list entries in list order (at most 36 are used). store and
    stream: the transform's estimate-store words and bin stream. engine:
    function from 16 covariance beats to (16 whitening beats, clamped).
    Returns (records, status). records is a list of (address, record) in
    address order, one for every user whose PRB lies in the slot. status
    holds the flagged and clamped bits and the per-PRB covariance beats.
    """
    entries = entries[:MAX_USERS]
    whitening = {}
    shifts = {}
    flags = {}
    covariances = {}
    clamped = False
    for prb, beats, shift, flag in covariance_from_stream(stream):
        whitening[prb], prb_clamped = engine(beats)
        clamped = clamped or bool(prb_clamped)
        shifts[prb] = shift
        flags[prb] = flag
        covariances[prb] = beats

    records = []
    for j, entry in enumerate(entries):
        prb, table_format, user = entry_fields(entry, ns & 1)
        if prb >= nprb:
            continue
        estimates = [store.get(ESTIMATE_BASE + SUBCARRIERS * j + k, 0) for k in range(SUBCARRIERS)]
        data = store.get(DATA_BASE + j, 0)
        z_re, z_im, quality = combine(estimates, data, whitening[prb], shifts[prb])
        record = pack_record(z_re, z_im, quality, user, carrier, ns, table_format,
                             flags[prb], exponent_field(shifts[prb]))
        records.append((carrier * 64 + user, record))
    records.sort()

    status = {
        "flagged": any(flags.values()),
        "clamped": clamped,
        "covariances": covariances,
    }
    return records, status
