# ============================================================================
# rs_model.py
# Golden RS(248,232) encoder and decoder
# ============================================================================

N_SYMBOLS = 248
N_PARITY = 16
T = 8
FIELD_POLY = 0x11D

# ----------------------------------------------------------------------------
# GF(2^8) arithmetic
# ----------------------------------------------------------------------------

EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _i in range(255):
    EXP[_i] = _value
    LOG[_value] = _i
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _i in range(255, 512):
    EXP[_i] = EXP[_i - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    # zero maps to zero, as in the hardware table
    if a == 0:
        return 0
    return EXP[255 - LOG[a]]


def alpha(power):
    return EXP[power % 255]


def poly_eval(coefficients, x):
    # coefficients[i] is the coefficient of z^i
    result = 0
    for c in reversed(coefficients):
        result = mul(result, x) ^ c
    return result


# ----------------------------------------------------------------------------
# Encoder (symbol n is the coefficient of x^(247-n))
# ----------------------------------------------------------------------------

def generator():
    g = [1]
    for j in range(N_PARITY):
        root = alpha(j)
        nxt = [0] * (len(g) + 1)
        for i, c in enumerate(g):
            nxt[i] ^= mul(c, root)
            nxt[i + 1] ^= c
        g = nxt
    return g  # g[i] is the coefficient of x^i, g[16] = 1


GENERATOR = generator()


def encode(message):
    assert len(message) == N_SYMBOLS - N_PARITY
    remainder = [0] * N_PARITY  # remainder[i] is the coefficient of x^i
    for symbol in message:
        feedback = symbol ^ remainder[N_PARITY - 1]
        for i in range(N_PARITY - 1, 0, -1):
            remainder[i] = remainder[i - 1] ^ mul(feedback, GENERATOR[i])
        remainder[0] = mul(feedback, GENERATOR[0])
    parity = [remainder[N_PARITY - 1 - k] for k in range(N_PARITY)]
    return list(message) + parity


def syndromes(word):
    result = []
    for j in range(N_PARITY):
        s = 0
        for symbol in word:
            s = mul(s, alpha(j)) ^ symbol
        result.append(s)
    return result


# ----------------------------------------------------------------------------
# Reformulated inversionless Berlekamp-Massey
# ----------------------------------------------------------------------------

def ribm(s):
    size = 3 * T + 1
    delta = list(s) + [0] * T + [1]
    theta = list(delta)
    gamma = 1
    k = 0
    for _ in range(2 * T):
        d0 = delta[0]
        shifted = delta[1:] + [0]
        new_delta = [mul(gamma, shifted[i]) ^ mul(d0, theta[i]) for i in range(size)]
        if d0 != 0 and k >= 0:
            theta = shifted
            gamma = d0
            k = -k - 1
        else:
            k = k + 1
        delta = new_delta
    locator = delta[T:2 * T + 1]
    evaluator = delta[0:T]
    return locator, evaluator, k


# ----------------------------------------------------------------------------
# Golden decoder, same decisions as the RTL
# ----------------------------------------------------------------------------

def decode(word):
    s = syndromes(word)
    locator, evaluator, k = ribm(s)
    if k < 0:
        return {"fail": True, "errors": [], "length": None}
    length = T - k // 2
    odd = [c if i % 2 else 0 for i, c in enumerate(locator)]
    errors = []
    fail = False
    for n in range(N_SYMBOLS):
        z = alpha(n + 8)
        if poly_eval(locator, z) == 0:
            numerator = mul(poly_eval(evaluator, z), alpha(16 * (n + 8)))
            value = mul(numerator, inverse(poly_eval(odd, z)))
            if value == 0:
                fail = True
            errors.append((n, value))
            if len(errors) == length:
                break
    if len(errors) != length:
        fail = True
    return {"fail": fail, "errors": errors, "length": length}


# ----------------------------------------------------------------------------
# Reference decoder with inversions, for cross-checks only
# ----------------------------------------------------------------------------

def reference_decode(word):
    s = syndromes(word)
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    last_discrepancy = 1
    for r in range(2 * T):
        d = s[r]
        for i in range(1, length + 1):
            if i < len(locator):
                d ^= mul(locator[i], s[r - i])
        if d == 0:
            shift += 1
            continue
        scale = mul(d, inverse(last_discrepancy))
        update = [0] * shift + [mul(scale, c) for c in previous]
        new = [0] * max(len(locator), len(update))
        for i, c in enumerate(locator):
            new[i] ^= c
        for i, c in enumerate(update):
            new[i] ^= c
        if 2 * length <= r:
            previous = locator
            length = r + 1 - length
            last_discrepancy = d
            shift = 1
        else:
            shift += 1
        locator = new
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    if length > T or len(locator) - 1 != length:
        return None
    omega = [0] * (2 * T)
    for i, c in enumerate(locator):
        for j in range(2 * T - i):
            omega[i + j] ^= mul(c, s[j])
    derivative = [locator[i] if i % 2 else 0 for i in range(1, len(locator))]
    errors = []
    for degree in range(255):
        x = alpha(degree)
        x_inverse = alpha(-degree)
        if poly_eval(locator, x_inverse) == 0:
            value = mul(mul(x, poly_eval(omega, x_inverse)), inverse(poly_eval(derivative, x_inverse)))
            errors.append((N_SYMBOLS - 1 - degree, value))
    if len(errors) != length or any(p < 0 for p, _ in errors):
        return None
    return sorted(errors)
