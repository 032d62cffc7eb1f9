# ============================================================================
# rs.py
# RS(240,208) systematic encoder and erasure decoder
# ============================================================================

from dataclasses import dataclass

from . import gf256

CODEWORD_BYTES = 240
DATA_BYTES = 208
PARITY_BYTES = 32
MAX_ERASURES = 32


def generator():
    """g(x) = (x - a^0)(x - a^1)...(x - a^31), lowest power first."""
    polynomial = [1]
    for root in range(PARITY_BYTES):
        polynomial = gf256.poly_mul(polynomial, [gf256.alpha(root), 1])
    return polynomial


GENERATOR = generator()


def encode(data):
    """Codeword of 208 data bytes. Byte 0 is the coefficient of x^239."""
    if len(data) != DATA_BYTES:
        raise ValueError("RS(240,208) takes 208 data bytes")
    # Division by g(x), highest power first
    divisor = list(reversed(GENERATOR))
    remainder = [0] * PARITY_BYTES
    for byte in data:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for index in range(PARITY_BYTES):
                remainder[index] ^= gf256.mul(feedback, divisor[index + 1])
    return bytes(data) + bytes(remainder)


def position_value(position):
    """Locator value X = a^(239 - position) of codeword byte position."""
    return gf256.alpha(CODEWORD_BYTES - 1 - position)


def syndromes(codeword):
    """S_j = c(a^j) for j = 0..31."""
    values = []
    for root in range(PARITY_BYTES):
        x = gf256.alpha(root)
        value = 0
        for byte in codeword:
            value = gf256.mul(value, x) ^ byte
        values.append(value)
    return values


@dataclass
class DecodeResult:
    codeword: bytes
    erasures: int
    uncorrectable: bool
    clean: bool
    checked: bool

    @property
    def data(self):
        return self.codeword[:DATA_BYTES]


def decode(received, erase):
    """Erasure decoding of one codeword.

    The codeword is uncorrectable when it has more than 32 erasures, or when
    the evaluator coefficients e to 31 are not all zero, and it is then
    returned uncorrected. A header is trusted (checked) only with e at most
    31 and that check passed.
    """
    if len(received) != CODEWORD_BYTES or len(erase) != CODEWORD_BYTES:
        raise ValueError("a codeword is 240 bytes with 240 erasure flags")
    received = bytes(received)
    positions = [index for index, flag in enumerate(erase) if flag]
    count = len(positions)
    syndrome = syndromes(received)
    zero_syndromes = not any(syndrome)

    if count > MAX_ERASURES:
        return DecodeResult(received, count, True, False, False)

    # Erasure locator L(x) = product of (1 - X x)
    locator = [1]
    for position in positions:
        locator = gf256.poly_mul(locator, [1, position_value(position)])

    # Evaluator S(x) L(x) mod x^32
    evaluator = gf256.poly_mul(syndrome, locator)[:PARITY_BYTES]
    if any(evaluator[count:PARITY_BYTES]):
        return DecodeResult(received, count, True, False, False)

    # Forney with fcr = 0: evaluator over the odd part of the locator at X^-1
    odd_part = [coefficient if power % 2 else 0 for power, coefficient in enumerate(locator)]
    corrected = bytearray(received)
    for position in positions:
        x_inverse = gf256.inv(position_value(position))
        numerator = gf256.poly_eval(evaluator, x_inverse)
        denominator = gf256.poly_eval(odd_part, x_inverse)
        corrected[position] ^= gf256.div(numerator, denominator)

    clean = count == 0 and zero_syndromes
    return DecodeResult(bytes(corrected), count, False, clean, count <= MAX_ERASURES - 1)
