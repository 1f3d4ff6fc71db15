# ============================================================================
# rs.py
# RS(248,232) encoder and Euclidean-algorithm decoder
# ============================================================================

from . import gf

N = 248
K = 232
PARITY = N - K
T = PARITY // 2


def _generator():
    g = [1]
    for i in range(PARITY):
        g = gf.poly_mul(g, [gf.alpha(i), 1])
    return g


# index = degree, GENERATOR[16] = 1
GENERATOR = _generator()


def to_poly(symbols):
    """Transmission order to coefficients: symbol n is the x^(247-n) term."""
    return list(reversed(symbols))


def from_poly(poly):
    poly = list(poly) + [0] * (N - len(poly))
    return list(reversed(poly[:N]))


def encode(message):
    if len(message) != K:
        raise ValueError("message must hold %d symbols" % K)
    shifted = [0] * PARITY + to_poly(message)
    _, remainder = gf.poly_divmod(shifted, GENERATOR)
    remainder = remainder + [0] * (PARITY - len(remainder))
    parity = [remainder[PARITY - 1 - k] for k in range(PARITY)]
    return list(message) + parity


def syndromes(symbols):
    poly = to_poly(symbols)
    return [gf.poly_eval(poly, gf.alpha(i)) for i in range(PARITY)]


class DecodeResult:
    def __init__(self, symbols, failed, errors):
        self.symbols = symbols
        self.failed = failed
        self.errors = errors


def decode(symbols, limit=False):
    """Returns the corrected word, or the received word with failed set.
    With limit set, a locator of degree T is uncorrectable too."""
    symbols = list(symbols)
    syndrome = syndromes(symbols)
    if not any(syndrome):
        return DecodeResult(symbols, False, [])

    # Sugiyama: run Euclid on x^16 and S(x) until deg(r) < 8
    r_previous = [0] * PARITY + [1]
    r_current = gf.poly_trim(syndrome)
    t_previous = [0]
    t_current = [1]
    while gf.poly_degree(r_current) >= T:
        quotient, remainder = gf.poly_divmod(r_previous, r_current)
        r_previous, r_current = r_current, remainder
        t_previous, t_current = t_current, gf.poly_add(t_previous, gf.poly_mul(quotient, t_current))
    locator = gf.poly_trim(t_current)
    evaluator = gf.poly_trim(r_current)
    if locator[0] == 0:
        return DecodeResult(symbols, True, [])
    scale = gf.inverse(locator[0])
    locator = [gf.mul(c, scale) for c in locator]
    evaluator = [gf.mul(c, scale) for c in evaluator]
    degree = gf.poly_degree(locator)
    if degree > T or (limit and degree == T):
        return DecodeResult(symbols, True, [])

    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))] or [0]
    errors = []
    for exponent in range(255):
        x_inverse = gf.alpha(-exponent)
        if gf.poly_eval(locator, x_inverse) != 0:
            continue
        if exponent >= N:
            return DecodeResult(symbols, True, [])
        denominator = gf.poly_eval(derivative, x_inverse)
        if denominator == 0:
            return DecodeResult(symbols, True, [])
        value = gf.mul(gf.alpha(exponent), gf.div(gf.poly_eval(evaluator, x_inverse), denominator))
        if value == 0:
            return DecodeResult(symbols, True, [])
        errors.append((N - 1 - exponent, value))
    if len(errors) != degree:
        return DecodeResult(symbols, True, [])

    for position, value in errors:
        symbols[position] ^= value
    if any(syndromes(symbols)):
        return DecodeResult(list(symbols), True, [])
    return DecodeResult(symbols, False, sorted(errors))
