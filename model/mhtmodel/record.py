# Output record

from .constants import (
    JET_COUNT_MAX,
    PAIR_BITS,
    PAIRS,
    RECORD_BCS,
    RECORD_CHECKED_BITS,
    RECORD_JETS,
    SDRAM_WORDS,
)
from .link import crc_register, int_bits

CRC16_POLY = 0x1021
CRC16_INIT = 0xFFFF

# Words in send order, bit 0 first
IDLE_WORD = 0b000000111111
START_WORD = 0b111111000000

# Field positions (first bit, width)
FIELDS = {
    "bunch": (0, 12),
    "event_number": (12, 7),
    "link_error": (19, 4),
    "ht_code": (23, 8),
    "mht_code": (31, 8),
    "phi_code": (39, 8),
    "central_ht_code": (47, 8),
    "central_mht_code": (55, 8),
    "central_phi_code": (63, 8),
    "jet_count": (71, 7),
    "playback": (378, 1),
    "reserved": (379, 37),
    "crc": (416, 16),
}
JETS_FIRST_BIT = 78
JET_BITS = 25


def crc16(bits):
    return crc_register(bits, 16, CRC16_POLY, CRC16_INIT)


def field(value, name):
    first, width = FIELDS[name]
    return (value >> first) & ((1 << width) - 1)


def pack_jet(jet):
    return (jet["energy"] & 0xFFF) | ((jet["eta"] & 0x3F) << 12) | ((jet["phi"] & 0x3F) << 18) | (int(bool(jet["flag"])) << 24)


def unpack_jet(word):
    return dict(energy=word & 0xFFF, eta=(word >> 12) & 0x3F, phi=(word >> 18) & 0x3F, flag=bool(word >> 24))


def build_record(
    bunch,
    event_number,
    link_error,
    ht_code,
    mht_code,
    phi_code,
    jet_count,
    jets,
    playback,
    *,
    central_ht_code,
    central_mht_code,
    central_phi_code,
):
    value = 0
    for name, content in (
        ("bunch", bunch),
        ("event_number", event_number),
        ("link_error", link_error),
        ("ht_code", ht_code),
        ("mht_code", mht_code),
        ("phi_code", phi_code),
        ("central_ht_code", central_ht_code),
        ("central_mht_code", central_mht_code),
        ("central_phi_code", central_phi_code),
        ("jet_count", min(jet_count, JET_COUNT_MAX)),
        ("playback", int(bool(playback))),
    ):
        first, width = FIELDS[name]
        if not 0 <= content < (1 << width):
            raise ValueError(f"record field {name} = {content} does not fit {width} bits")
        value |= content << first

    # Place the leading jets
    for n, jet in enumerate(jets[:RECORD_JETS]):
        value |= pack_jet(jet) << (JETS_FIRST_BIT + JET_BITS * n)

    return value | (crc16(int_bits(value, RECORD_CHECKED_BITS)) << RECORD_CHECKED_BITS)


def unpack_record(record):
    fields = {name: field(record, name) for name in FIELDS}
    fields["playback"] = bool(fields["playback"])
    entries = [unpack_jet((record >> (JETS_FIRST_BIT + JET_BITS * n)) & ((1 << JET_BITS) - 1)) for n in range(RECORD_JETS)]
    fields["jets"] = entries[:min(fields["jet_count"], RECORD_JETS)]
    fields["jet_entries"] = entries
    fields["crc_good"] = fields["crc"] == crc16(int_bits(record, RECORD_CHECKED_BITS))
    return fields


def output_link_words(record):
    return [
        [(record >> (PAIRS * PAIR_BITS * j + PAIR_BITS * p)) & 0xFFF for p in range(PAIRS)]
        for j in range(RECORD_BCS)
    ]


def record_from_link_words(bcs):
    record = 0
    for j, pairs in enumerate(bcs):
        for p, word in enumerate(pairs):
            record |= word << (PAIRS * PAIR_BITS * j + PAIR_BITS * p)
    return record


def sdram_words(record):
    return [(record >> (16 * w)) & 0xFFFF for w in range(SDRAM_WORDS)]


def format_record(record):
    return f"{record:0108x}"
