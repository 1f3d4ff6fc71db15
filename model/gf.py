# ============================================================================
# gf.py
# GF(2^8) arithmetic, field polynomial 0x11D
# ============================================================================

FIELD_POLYNOMIAL = 0x11D

EXP = [0] * 510
LOG = [0] * 256

_value = 1
for _power in range(255):
    EXP[_power] = _value
    EXP[_power + 255] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLYNOMIAL


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def inverse(a):
    return div(1, a)


def power(a, exponent):
    if a == 0:
        return 0 if exponent else 1
    return EXP[(LOG[a] * exponent) % 255]


def alpha(exponent):
    return EXP[exponent % 255]


# Polynomials are lists of coefficients, index = degree.

def poly_mul(p, q):
    result = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        if a == 0:
            continue
        for j, b in enumerate(q):
            result[i + j] ^= mul(a, b)
    return result


def poly_eval(p, x):
    result = 0
    for coefficient in reversed(p):
        result = mul(result, x) ^ coefficient
    return result


def poly_trim(p):
    p = list(p)
    while len(p) > 1 and p[-1] == 0:
        p.pop()
    return p


def poly_degree(p):
    p = poly_trim(p)
    if len(p) == 1 and p[0] == 0:
        return -1
    return len(p) - 1


def poly_add(p, q):
    size = max(len(p), len(q))
    return [(p[i] if i < len(p) else 0) ^ (q[i] if i < len(q) else 0) for i in range(size)]


def poly_scale(p, factor, shift=0):
    return [0] * shift + [mul(c, factor) for c in p]


def poly_divmod(numerator, denominator):
    numerator = poly_trim(numerator)
    denominator = poly_trim(denominator)
    degree = poly_degree(denominator)
    if degree < 0:
        raise ZeroDivisionError("polynomial division by zero")
    remainder = list(numerator)
    quotient = [0] * max(1, len(numerator) - degree)
    lead_inverse = inverse(denominator[degree])
    for i in range(len(remainder) - 1, degree - 1, -1):
        coefficient = remainder[i]
        if coefficient == 0:
            continue
        factor = mul(coefficient, lead_inverse)
        quotient[i - degree] = factor
        for j in range(degree + 1):
            remainder[i - degree + j] ^= mul(factor, denominator[j])
    return poly_trim(quotient), poly_trim(remainder[:degree] if degree > 0 else [0])
