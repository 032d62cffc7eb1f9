# ============================================================================
# segment.py
# Segment building, header fields and codeword split
# ============================================================================

from . import crc32
from . import rs

SEGMENT_BYTES = 832
PAYLOAD_FIRST = 3
CRC_FIRST = 828
CODEWORDS = 4

KIND_DATA = 0x00
KIND_IDLE_NUMBER = 0x01
KIND_IDLE_NONE = 0x03


def build(sequence, kind, payload=None):
    """Segment of 832 bytes with its CRC in bytes 828 to 831, little endian."""
    if payload is None:
        payload = bytes(CRC_FIRST - PAYLOAD_FIRST)
    if len(payload) != CRC_FIRST - PAYLOAD_FIRST:
        raise ValueError("a segment payload is 825 bytes")
    body = bytes([sequence & 0xFF, (sequence >> 8) & 0xFF, kind]) + bytes(payload)
    return body + crc32.crc32(body).to_bytes(4, "little")


def data_segment(sequence, payload):
    return build(sequence, KIND_DATA, payload)


def idle_segment(number=None):
    """Idle with the sender's highest new number, or without a number."""
    if number is None:
        return build(0, KIND_IDLE_NONE)
    return build(number, KIND_IDLE_NUMBER)


def sequence(segment):
    return segment[0] | (segment[1] << 8)


def kind(segment):
    return segment[2]


def is_idle(segment):
    return bool(segment[2] & 0x01)


def has_number(segment):
    """Data segments and idles with bit 1 of the kind clear carry a number."""
    return not (segment[2] & 0x01) or not (segment[2] & 0x02)


def crc_good(segment):
    return crc32.crc32(segment[:CRC_FIRST]) == int.from_bytes(segment[CRC_FIRST:], "little")


def codewords(segment):
    """The four encoded codewords of a segment, in line order."""
    return [rs.encode(segment[rs.DATA_BYTES * index:rs.DATA_BYTES * (index + 1)])
            for index in range(CODEWORDS)]


def join(data_blocks):
    return b"".join(bytes(block) for block in data_blocks)
