"""Record and output link tests"""

import random

import pytest

import spec_rules as rules
from mhtmodel import record

JETS = [
    dict(energy=0x123, eta=5, phi=63, flag=True, raw=300),
    dict(energy=0x0FF, eta=43, phi=0, flag=False, raw=250),
    dict(energy=0x001, eta=0, phi=31, flag=False, raw=1),
]


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def word_constant(*names):
    for name in names:
        if hasattr(record, name):
            return getattr(record, name)
    raise AssertionError("mhtmodel.record has none of " + ", ".join(names))


NO_CENTRAL = dict(central_ht_code=0, central_mht_code=0, central_phi_code=0)
SAMPLE_CENTRAL = dict(central_ht_code=0x9D, central_mht_code=0x26, central_phi_code=0xE4)


def sample_record(playback=True):
    return record.build_record(0xABC, 0x5A, 0b1010, 0x81, 0x42, 0xC3, 3, JETS, playback, **SAMPLE_CENTRAL)


@pytest.mark.parametrize(
    "bits, expected",
    [
        ([], 0xFFFF),
        ([1], 0xFFFE),
        ([0], 0xEFDF),
        ([0, 0], 0xCF9F),
    ],
)
def test_crc16_hand_examples(bits, expected):
    """CRC-16 of short sequences worked by hand with poly 0x1021 and start 0xFFFF."""
    # Work [0, 0]: FFFF, EFDF, then DFBE xor 1021 = CF9F
    assert record.crc16(bits) == expected


def test_crc16_check_string():
    """CRC-16 of ASCII 123456789, most significant bit first, is 0x29B1."""
    bits = [(byte >> (7 - i)) & 1 for byte in b"123456789" for i in range(8)]
    assert record.crc16(bits) == 0x29B1


def test_crc16_random_sequences():
    """CRC-16 matches the bitwise rule on random sequences."""
    rng = random.Random(61)
    for length in (1, 15, 16, 17, 416):
        bits = [rng.randrange(2) for _ in range(length)]
        assert record.crc16(bits) == rules.crc16(bits)


def test_record_header_fields():
    """Bunch, event, link flags, codes and jet count sit at their bit positions."""
    value = sample_record()
    assert 0 <= value < (1 << 432)
    assert field(value, 0, 12) == 0xABC
    assert field(value, 12, 7) == 0x5A
    assert field(value, 19, 4) == 0b1010
    assert field(value, 23, 8) == 0x81
    assert field(value, 31, 8) == 0x42
    assert field(value, 39, 8) == 0xC3
    assert field(value, 47, 8) == 0x9D
    assert field(value, 55, 8) == 0x26
    assert field(value, 63, 8) == 0xE4
    assert field(value, 71, 7) == 3


def test_record_link_flag_bits():
    """The error flag of link l is record bit 19 + l."""
    for link_number in range(4):
        value = record.build_record(0, 0, 1 << link_number, 0, 0, 0, 0, [], False, **NO_CENTRAL)
        assert field(value, 0, 416) == 1 << (19 + link_number)


def test_record_jet_fields():
    """Jet n holds E', row, column and flag at bit 78 + 25 n."""
    value = sample_record()
    assert field(value, 78, 25) == 0x123 | (5 << 12) | (63 << 18) | (1 << 24)
    assert field(value, 103, 25) == 0x0FF | (43 << 12)
    assert field(value, 128, 25) == 0x001 | (31 << 18)


def test_record_missing_jets_are_zero():
    """Entries after the last jet, the spare bits and the reserved fields are zero."""
    value = sample_record()
    assert field(value, 78 + 75, 378 - 153) == 0
    assert field(value, 379, 37) == 0


def test_record_playback_bit():
    """Bit 378 is the playback bit."""
    assert field(sample_record(), 378, 1) == 1
    assert field(sample_record(playback=False), 378, 1) == 0


def test_record_twelve_jets():
    """A record with twelve jets puts the twelfth at bits 353 to 377."""
    jets = [dict(energy=4095 - n, eta=n, phi=2 * n, flag=n % 2 == 1, raw=0) for n in range(12)]
    value = record.build_record(1, 2, 0, 3, 4, 5, 12, jets, False, **NO_CENTRAL)
    assert field(value, 353, 25) == 4084 | (11 << 12) | (22 << 18) | (1 << 24)
    assert field(value, 378, 38) == 0


def test_record_central_fields_one_at_a_time():
    """Each central code fills its own eight bits and no other bit of 0 to 415."""
    for name, first in (("central_ht_code", 47), ("central_mht_code", 55), ("central_phi_code", 63)):
        codes = dict(NO_CENTRAL)
        codes[name] = 0xFF
        value = record.build_record(0, 0, 0, 0, 0, 0, 0, [], False, **codes)
        assert field(value, 0, 416) == 0xFF << first


def test_record_central_codes_are_required():
    """build_record refuses a call without the central codes, and codes above 255."""
    with pytest.raises(TypeError):
        record.build_record(0, 0, 0, 0, 0, 0, 0, [], False)
    with pytest.raises(ValueError):
        record.build_record(0, 0, 0, 0, 0, 0, 0, [], False, **dict(NO_CENTRAL, central_mht_code=256))


def test_record_central_fields_unpack():
    """unpack_record gives back the three central codes."""
    fields = record.unpack_record(sample_record())
    assert (fields["central_ht_code"], fields["central_mht_code"], fields["central_phi_code"]) == (0x9D, 0x26, 0xE4)
    assert fields["crc_good"]


def test_record_crc():
    """Record bits 416 to 431 hold the CRC-16 of bits 0 to 415, CRC bit i in bit 416 + i."""
    value = sample_record()
    bits = [(value >> i) & 1 for i in range(416)]
    assert value >> 416 == rules.crc16(bits)


def test_record_matches_spec_layout():
    """build_record equals a record laid out from the spec's bit map."""
    rng = random.Random(62)
    for _ in range(20):
        count = rng.randrange(13)
        jets = [dict(energy=rng.randrange(4096), eta=rng.randrange(44), phi=rng.randrange(64),
                     flag=rng.random() < 0.3, raw=rng.randrange(12496)) for _ in range(count)]
        args = (rng.randrange(4096), rng.randrange(128), rng.randrange(16), rng.randrange(256),
                rng.randrange(256), rng.randrange(256), count, jets, rng.random() < 0.5)
        central = (rng.randrange(256), rng.randrange(256), rng.randrange(256))
        value = record.build_record(*args, **dict(zip(("central_ht_code", "central_mht_code", "central_phi_code"), central)))
        assert value == rules.record(*args, *central)


def test_output_words_placement():
    """Record BC j pair p carries bits 72j + 12p to 72j + 12p + 11, lowest first."""
    rng = random.Random(63)
    value = rng.getrandbits(432)
    words = record.output_link_words(value)
    assert len(words) == 6
    for j in range(6):
        assert len(words[j]) == 6
        for p in range(6):
            assert words[j][p] == field(value, 72 * j + 12 * p, 12)


def test_output_words_single_bits():
    """Record bits 0, 11, 12, 71, 72 and 431 land in the expected BC, pair and word bit."""
    for bit, j, p, k in ((0, 0, 0, 0), (11, 0, 0, 11), (12, 0, 1, 0), (71, 0, 5, 11), (72, 1, 0, 0), (431, 5, 5, 11)):
        words = record.output_link_words(1 << bit)
        for jj in range(6):
            for pp in range(6):
                assert words[jj][pp] == ((1 << k) if (jj, pp) == (j, p) else 0)


def test_idle_and_start_words():
    """Idle sends 111111000000 and start 000000111111 in sending order, bit 0 first."""
    idle = word_constant("IDLE_WORD", "IDLE")
    start = word_constant("START_WORD", "START")
    assert [(idle >> k) & 1 for k in range(12)] == [1] * 6 + [0] * 6
    assert [(start >> k) & 1 for k in range(12)] == [0] * 6 + [1] * 6
