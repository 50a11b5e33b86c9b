# =============================================================================
# test_formats.py  CRC, record, frame and track word formats
# =============================================================================
import random

import pytest

from ltf import formats
from reference import (INPUT_SYNC, OUTPUT_SYNC, bits, crc16, crc_ok,
                       join_lanes, signed)


def all_true(flag):
    if isinstance(flag, (list, tuple)):
        return len(flag) > 0 and all(flag)
    return flag is True


# -----------------------------------------------------------------------------
# CRC-16/CCITT-FALSE
# -----------------------------------------------------------------------------


def test_crc_check_value():
    assert formats.crc16(int.from_bytes(b"123456789", "big"), 72) == 0x29B1


def test_crc_reference_agrees_on_check_value():
    assert crc16(int.from_bytes(b"123456789", "big"), 72) == 0x29B1


def test_crc_counts_leading_zeros():
    assert formats.crc16(0, 0) == 0xFFFF
    assert formats.crc16(0, 8) == 0xE1F0
    assert formats.crc16(0, 16) == 0x1D0F


def test_crc_random_values():
    generator = random.Random(11)
    for nbits in (1, 7, 8, 33, 272):
        for _ in range(20):
            value = generator.getrandbits(nbits)
            assert formats.crc16(value, nbits) == crc16(value, nbits), (value, nbits)


def test_input_frame_crc_covers_bits_287_to_16():
    record = random.Random(3).getrandbits(256) & ~(((1 << 33) - 1) << 192)
    payload = formats.input_payload(0x5A, 0x01, record)
    assert payload >> 288 == 0
    assert payload & 0xFFFF == crc16(payload >> 16, 272)
    assert payload & 0xFFFF == crc16((0x5A << 264) | (0x01 << 256) | record, 272)


def test_idle_frame_crc_valid():
    payload = formats.input_payload(7, 0x00, 0)
    assert payload == (7 << 280) | crc16(7 << 264, 272)


def test_output_frame_crc_covers_bits_287_to_16():
    track = (1 << 95) | 0x123456789
    payload = formats.output_payload(0x81, 0x28, [1, 2, 3, 4, 5, 6, 7, 8], track, 0)
    assert payload >> 288 == 0
    assert payload & 0xFFFF == crc16(payload >> 16, 272)


# -----------------------------------------------------------------------------
# Candidate record
# -----------------------------------------------------------------------------

ZERO_STUBS = [(0, 0)] * 6


def pack(tag=0, sector=0, hitmap=0, seed=0, stubs=None):
    return formats.pack_record(tag, sector, hitmap, seed, stubs or ZERO_STUBS)


def with_stub(layer, phi, z):
    stubs = list(ZERO_STUBS)
    stubs[layer] = (phi, z)
    return stubs


@pytest.mark.parametrize("name, value, word", [
    ("tag",    0xABC, 0xABC << 244),
    ("tag",    0xFFF, 0xFFF << 244),
    ("sector", 0x15,  0x15 << 239),
    ("sector", 31,    31 << 239),
    ("hitmap", 0x2D,  0x2D << 233),
    ("hitmap", 0x3F,  0x3F << 233),
    ("seed",   0x5B,  0x5B << 225),
    ("seed",   127,   0x7F << 225),
    ("seed",   -1,    0xFF << 225),
    ("seed",   -128,  0x80 << 225),
    ("seed",   -91,   0xA5 << 225),
])
def test_record_header_field(name, value, word):
    assert pack(**{name: value}) == word


@pytest.mark.parametrize("layer", range(6))
@pytest.mark.parametrize("phi, z, stub", [
    (0x1234,  0,       0x1234_0000),
    (0,       0x5678,  0x0000_5678),
    (-1,      0,       0xFFFF_0000),
    (0,       -1,      0x0000_FFFF),
    (-32768,  32767,   0x8000_7FFF),
    (32767,   -32768,  0x7FFF_8000),
    (-2,      -300,    0xFFFE_FED4),
])
def test_record_stub_field(layer, phi, z, stub):
    assert pack(stubs=with_stub(layer, phi, z)) == stub << (32 * layer)


def test_record_reserved_bits_zero():
    stubs = [(-1, -1)] * 6
    record = pack(0xFFF, 31, 0x3F, -1, stubs)
    assert bits(record, 224, 192) == 0
    assert record == ((1 << 256) - 1) & ~(((1 << 33) - 1) << 192)


def test_record_unpack_signed():
    generator = random.Random(5)
    for _ in range(200):
        tag = generator.randrange(4096)
        sector = generator.randrange(32)
        hitmap = generator.randrange(64)
        seed = generator.randrange(-128, 128)
        stubs = [(generator.randrange(-32768, 32768), generator.randrange(-32768, 32768))
                 for _ in range(6)]
        record = formats.pack_record(tag, sector, hitmap, seed, stubs)
        assert bits(record, 232, 225) == seed & 0xFF
        assert signed(bits(record, 32 * 5 + 31, 32 * 5 + 16), 16) == stubs[5][0]
        fields = formats.unpack_record(record)
        assert fields["tag"] == tag
        assert fields["sector"] == sector
        assert fields["hitmap"] == hitmap
        assert fields["seed"] == seed
        assert [tuple(stub) for stub in fields["stubs"]] == stubs


def test_record_unpack_ignores_reserved_bits():
    stubs = [(-5, 6)] * 6
    record = formats.pack_record(1, 2, 0x3F, -7, stubs)
    fields = formats.unpack_record(record | (((1 << 33) - 1) << 192))
    assert fields["seed"] == -7
    assert fields["hitmap"] == 0x3F
    assert [tuple(stub) for stub in fields["stubs"]] == stubs


# -----------------------------------------------------------------------------
# Input payload and lanes
# -----------------------------------------------------------------------------


def test_input_payload_layout():
    record = pack(tag=0x123, sector=4, hitmap=0x3F, seed=-3,
                  stubs=[(10 * layer, -layer) for layer in range(6)])
    payload = formats.input_payload(0xC3, 0x01, record)
    assert bits(payload, 287, 280) == 0xC3
    assert bits(payload, 279, 272) == 0x01
    assert bits(payload, 271, 16) == record


def test_input_payload_crc_error_flips_crc_bit_0():
    record = pack(tag=0x321, sector=9, hitmap=0x1F)
    good = formats.input_payload(12, 0x01, record)
    bad = formats.input_payload(12, 0x01, record, crc_error=True)
    assert bad == good ^ 1
    assert crc_ok(good)
    assert not crc_ok(bad)


def test_input_lanes_layout():
    payload = formats.input_payload(0x5A, 0x01, random.Random(9).getrandbits(192))
    lane_words = formats.lanes(payload, formats.INPUT_SYNC)
    assert len(lane_words) == 4
    for lane in range(4):
        word = lane_words[lane]
        assert word >> 80 == 0
        assert word >> 72 == INPUT_SYNC[lane]
        assert word & ((1 << 72) - 1) == bits(payload, 287 - 72 * lane, 216 - 72 * lane)


def test_first_bit_on_wire_is_bit_79():
    payload = 1 << 287
    lane_words = formats.lanes(payload, formats.INPUT_SYNC)
    assert lane_words[0] == (0xF1 << 72) | (1 << 71)
    payload = 1 << 215
    lane_words = formats.lanes(payload, formats.INPUT_SYNC)
    assert lane_words[1] == (0xF2 << 72) | (1 << 71)
    assert lane_words[0] == 0xF1 << 72
    assert lane_words[3] == 0xF8 << 72


def test_sync_words():
    assert tuple(formats.INPUT_SYNC) == (0xF1, 0xF2, 0xF4, 0xF8)
    assert tuple(formats.OUTPUT_SYNC) == (0xE1, 0xE2, 0xE4, 0xE8)


@pytest.mark.parametrize("sync", [INPUT_SYNC, OUTPUT_SYNC])
def test_unlanes_round_trip(sync):
    generator = random.Random(17)
    for _ in range(50):
        payload = generator.getrandbits(288)
        lane_words = formats.lanes(payload, sync)
        assert join_lanes(lane_words) == (payload, sync)
        decoded, sync_ok = formats.unlanes(lane_words)
        assert decoded == payload
        assert all_true(sync_ok)


def test_unlanes_reports_bad_sync():
    payload = formats.input_payload(1, 0x00, 0)
    lane_words = list(formats.lanes(payload, formats.INPUT_SYNC))
    lane_words[2] ^= 0x01 << 72
    decoded, sync_ok = formats.unlanes(lane_words)
    assert decoded == payload
    assert not all_true(sync_ok)


# -----------------------------------------------------------------------------
# Output payload
# -----------------------------------------------------------------------------


def test_output_payload_layout():
    decisions = [0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77, 0x88]
    track_a = (0xA5 << 88) | 0xDEADBEEF
    track_b = (1 << 95) | (0x3C << 40) | 0x1
    payload = formats.output_payload(0x9F, 0x24, decisions, track_a, track_b)
    assert bits(payload, 287, 280) == 0x9F
    assert bits(payload, 279, 272) == 0x24
    assert bits(payload, 271, 264) == 0x11
    assert bits(payload, 215, 208) == 0x88
    assert bits(payload, 271, 208) == 0x1122334455667788
    assert bits(payload, 207, 112) == track_a
    assert bits(payload, 111, 16) == track_b
    assert crc_ok(payload)


def test_output_lanes_carry_output_sync():
    payload = formats.output_payload(3, 0, [0] * 8, 0, 0)
    lane_words = formats.lanes(payload, formats.OUTPUT_SYNC)
    assert join_lanes(lane_words) == (payload, OUTPUT_SYNC)


# -----------------------------------------------------------------------------
# Track word
# -----------------------------------------------------------------------------

TRACK_FIELDS = ("valid", "default", "late", "pattern", "tag", "sector",
                "invpt", "phi0", "tanl", "z0", "chi2", "d0")


def track(**values):
    arguments = {name: 0 for name in TRACK_FIELDS}
    arguments.update(values)
    return formats.pack_track(**arguments)


@pytest.mark.parametrize("name, value, word", [
    ("valid",   1,     1 << 95),
    ("default", 1,     1 << 94),
    ("late",    1,     1 << 93),
    ("pattern", 21,    21 << 88),
    ("pattern", 31,    31 << 88),
    ("tag",     0xA7,  0xA7 << 80),
    ("sector",  0x19,  0x19 << 75),
    ("invpt",   0xABC, 0xABC << 62),
    ("invpt",   -1,    0x1FFF << 62),
    ("invpt",   -4096, 0x1000 << 62),
    ("phi0",    4095,  0x0FFF << 49),
    ("phi0",    -2,    0x1FFE << 49),
    ("tanl",    0x5A5, 0x5A5 << 37),
    ("tanl",    -2048, 0x800 << 37),
    ("z0",      2047,  0x7FF << 25),
    ("z0",      -1,    0xFFF << 25),
    ("chi2",    4095,  0xFFF << 13),
    ("chi2",    0x9C3, 0x9C3 << 13),
    ("d0",      0x0ABC, 0x0ABC),
    ("d0",      -1,    0x1FFF),
])
def test_track_word_field(name, value, word):
    assert track(**{name: value}) == word


def test_track_word_tag_low_bits():
    assert track(tag=0xABC) == 0xBC << 80


def test_empty_track_word_is_zero():
    assert track() == 0


def test_track_word_round_trip():
    generator = random.Random(23)
    for _ in range(200):
        values = dict(valid=1, default=generator.randrange(2), late=generator.randrange(2),
                      pattern=generator.randrange(32), tag=generator.randrange(256),
                      sector=generator.randrange(32),
                      invpt=generator.randrange(-4096, 4096),
                      phi0=generator.randrange(-4096, 4096),
                      tanl=generator.randrange(-2048, 2048),
                      z0=generator.randrange(-2048, 2048),
                      chi2=generator.randrange(4096),
                      d0=generator.randrange(-4096, 4096))
        word = formats.pack_track(**values)
        assert word >> 96 == 0
        assert signed(bits(word, 48, 37), 12) == values["tanl"]
        unpacked = formats.unpack_track(word)
        for name in TRACK_FIELDS:
            assert unpacked[name] == values[name], name
