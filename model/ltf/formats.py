# =============================================================================
# formats.py  Records, frames, CRC and track words
# =============================================================================

from .fixed import to_signed, to_unsigned, field

INPUT_SYNC = (0xF1, 0xF2, 0xF4, 0xF8)
OUTPUT_SYNC = (0xE1, 0xE2, 0xE4, 0xE8)

LANE_PAYLOAD_BITS = 72
TYPE_IDLE = 0x00
TYPE_CANDIDATE = 0x01


# -----------------------------------------------------------------------------
# CRC-16/CCITT-FALSE
# -----------------------------------------------------------------------------

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
        table.append(crc)
    return table


_CRC_TABLE = _crc_table()


def crc16(value, nbits):
    crc = 0xFFFF
    whole = nbits - nbits % 8

    # bytes from the most significant end
    for position in range(nbits - 8, nbits - whole - 1, -8):
        byte = (value >> position) & 0xFF
        crc = ((crc << 8) & 0xFFFF) ^ _CRC_TABLE[(crc >> 8) ^ byte]

    # remaining bits
    for position in range(nbits % 8 - 1, -1, -1):
        bit = (value >> position) & 1
        top = (crc >> 15) & 1
        crc = (crc << 1) & 0xFFFF
        if top ^ bit:
            crc ^= 0x1021
    return crc


# -----------------------------------------------------------------------------
# Candidate record
# -----------------------------------------------------------------------------

def _check(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} {value} outside {low}..{high}")


def pack_record(tag, sector, hitmap, seed, stubs):
    _check("tag", tag, 0, 4095)
    _check("sector", sector, 0, 31)
    _check("hitmap", hitmap, 0, 63)
    _check("seed", seed, -128, 127)
    if len(stubs) != 6:
        raise ValueError("a record holds six stubs")

    record = tag << 244 | sector << 239 | hitmap << 233
    record |= to_unsigned(seed, 8) << 225
    for layer, stub in enumerate(stubs):
        phi, z = (0, 0) if stub is None else stub
        _check("phi", phi, -32768, 32767)
        _check("z", z, -32768, 32767)
        word = to_unsigned(phi, 16) << 16 | to_unsigned(z, 16)
        record |= word << (32 * layer)
    return record


def stub_word(record, layer):
    return field(record, 32 * layer + 31, 32 * layer)


def unpack_record(record):
    stubs = []
    for layer in range(6):
        word = stub_word(record, layer)
        stubs.append((to_signed(word >> 16, 16), to_signed(word, 16)))
    return dict(
        tag=field(record, 255, 244),
        sector=field(record, 243, 239),
        hitmap=field(record, 238, 233),
        seed=to_signed(field(record, 232, 225), 8),
        stubs=stubs,
    )


# -----------------------------------------------------------------------------
# Input frame
# -----------------------------------------------------------------------------

def input_payload(slot, ftype, record, crc_error=False):
    body = (slot & 0xFF) << 264 | (ftype & 0xFF) << 256 | record
    crc = crc16(body, 272)
    if crc_error:
        crc ^= 1
    return body << 16 | crc


def unpack_input_payload(payload):
    return dict(
        slot=field(payload, 287, 280),
        ftype=field(payload, 279, 272),
        record=field(payload, 271, 16),
        crc_ok=crc16(payload >> 16, 272) == payload & 0xFFFF,
    )


# -----------------------------------------------------------------------------
# Output frame
# -----------------------------------------------------------------------------

def output_payload(slot, status, decisions, track_a, track_b):
    if len(decisions) != 8:
        raise ValueError("a frame carries the decisions of eight BCs")
    body = slot & 0xFF
    body = body << 8 | (status & 0xFF)
    for byte in decisions:
        body = body << 8 | (byte & 0xFF)
    body = body << 96 | track_a
    body = body << 96 | track_b
    return body << 16 | crc16(body, 272)


def unpack_output_payload(payload):
    word = payload >> 16
    return dict(
        slot=field(payload, 287, 280),
        status=field(payload, 279, 272),
        decisions=[field(payload, 271 - 8 * k, 264 - 8 * k) for k in range(8)],
        track_a=field(payload, 207, 112),
        track_b=field(payload, 111, 16),
        crc_ok=crc16(word, 272) == payload & 0xFFFF,
    )


# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------

def lanes(payload, sync_words):
    words = []
    for lane in range(4):
        low = 216 - LANE_PAYLOAD_BITS * lane
        bits = (payload >> low) & ((1 << LANE_PAYLOAD_BITS) - 1)
        words.append((sync_words[lane] & 0xFF) << LANE_PAYLOAD_BITS | bits)
    return words


def unlanes(lane_words, sync_words=None):
    payload = 0
    syncs = []
    for word in lane_words:
        syncs.append(word >> LANE_PAYLOAD_BITS)
        payload = payload << LANE_PAYLOAD_BITS | (word & ((1 << LANE_PAYLOAD_BITS) - 1))
    if sync_words is None:
        sync_ok = tuple(syncs) in (INPUT_SYNC, OUTPUT_SYNC)
    else:
        sync_ok = tuple(syncs) == tuple(sync_words)
    return payload, sync_ok


# -----------------------------------------------------------------------------
# Track word
# -----------------------------------------------------------------------------

def pack_track(valid, default, late, pattern, tag, sector,
               invpt, phi0, tanl, z0, chi2, d0=0):
    _check("pattern", pattern, 0, 31)
    _check("sector", sector, 0, 31)
    _check("invpt", invpt, -4096, 4095)
    _check("phi0", phi0, -4096, 4095)
    _check("tanl", tanl, -2048, 2047)
    _check("z0", z0, -2048, 2047)
    _check("chi2", chi2, 0, 4095)
    _check("d0", d0, -4096, 4095)

    word = (1 if valid else 0) << 95
    word |= (1 if default else 0) << 94
    word |= (1 if late else 0) << 93
    word |= pattern << 88
    word |= (tag & 0xFF) << 80
    word |= sector << 75
    word |= to_unsigned(invpt, 13) << 62
    word |= to_unsigned(phi0, 13) << 49
    word |= to_unsigned(tanl, 12) << 37
    word |= to_unsigned(z0, 12) << 25
    word |= chi2 << 13
    word |= to_unsigned(d0, 13)
    return word


def unpack_track(word):
    return dict(
        valid=field(word, 95, 95),
        default=field(word, 94, 94),
        late=field(word, 93, 93),
        pattern=field(word, 92, 88),
        tag=field(word, 87, 80),
        sector=field(word, 79, 75),
        invpt=to_signed(field(word, 74, 62), 13),
        phi0=to_signed(field(word, 61, 49), 13),
        tanl=to_signed(field(word, 48, 37), 12),
        z0=to_signed(field(word, 36, 25), 12),
        chi2=field(word, 24, 13),
        d0=to_signed(field(word, 12, 0), 13),
    )
