# ============================================================================
# gf256.py
# GF(256) arithmetic over x^8 + x^4 + x^3 + x^2 + 1
# ============================================================================

FIELD_POLYNOMIAL = 0x11D
ORDER = 255

EXP = [0] * (2 * ORDER)
LOG = [0] * 256

# Tables from the primitive element 2
value = 1
for power in range(ORDER):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= FIELD_POLYNOMIAL
for power in range(ORDER, 2 * ORDER):
    EXP[power] = EXP[power - ORDER]
del value


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(256)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def inv(a):
    return div(1, a)


def alpha(power):
    return EXP[power % ORDER]


def poly_eval(coefficients, x):
    """Evaluate a polynomial given lowest power first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    """Product of two polynomials, lowest power first."""
    product = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        if x == 0:
            continue
        for j, y in enumerate(b):
            product[i + j] ^= mul(x, y)
    return product
