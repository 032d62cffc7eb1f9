# ============================================================================
# interleaver.py
# Convolutional interleaver and deinterleaver of a lane
# ============================================================================

from collections import deque

BRANCHES = 60
STEP = 4
WORD_BYTES = 4
TOTAL_DELAY_BYTES = STEP * (BRANCHES - 1) * BRANCHES
TOTAL_DELAY_WORDS = TOTAL_DELAY_BYTES // WORD_BYTES


class Convolutional:
    """Byte i goes to branch i mod 60, and branch j delays by its own bytes.

    The transmit side delays branch j by 4j of its bytes and the receive side
    by 4(59 - j). Every branch starts full of zeros, as memory not written
    since reset reads as zero.
    """

    def __init__(self, deinterleave=False):
        self.branch = 0
        self.lines = []
        for index in range(BRANCHES):
            length = STEP * (BRANCHES - 1 - index if deinterleave else index)
            self.lines.append(deque([0] * length))

    def push(self, byte):
        line = self.lines[self.branch]
        self.branch = (self.branch + 1) % BRANCHES
        if not line:
            return byte
        line.append(byte)
        return line.popleft()

    def run(self, data):
        return bytes(self.push(byte) for byte in data)


def interleaver():
    return Convolutional(deinterleave=False)


def deinterleaver():
    return Convolutional(deinterleave=True)


def to_words(data):
    """Lane words; byte i is bits 8(i mod 4) + 7 to 8(i mod 4) of its word."""
    return [int.from_bytes(data[index:index + WORD_BYTES], "little")
            for index in range(0, len(data), WORD_BYTES)]


def from_words(words):
    return b"".join(word.to_bytes(WORD_BYTES, "little") for word in words)
