# ============================================================================
# crc32.py
# CRC-32 of IEEE 802.3 over segment bytes
# ============================================================================

POLYNOMIAL_REFLECTED = 0xEDB88320
INITIAL = 0xFFFFFFFF
FINAL_XOR = 0xFFFFFFFF


def _table():
    entries = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ POLYNOMIAL_REFLECTED if value & 1 else value >> 1
        entries.append(value)
    return entries


TABLE = _table()


def crc32(data):
    state = INITIAL
    for byte in data:
        state = (state >> 8) ^ TABLE[(state ^ byte) & 0xFF]
    return state ^ FINAL_XOR
