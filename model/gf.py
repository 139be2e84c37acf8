# ----------------------------------------------------------------------------
# gf.py -- GF(2^10) arithmetic
# ----------------------------------------------------------------------------

BITS = 10
SIZE = 1 << BITS
ORDER = SIZE - 1
POLY = (1 << 10) | (1 << 3) | 1
ALPHA = 0x002

# log and antilog tables
EXP = [0] * (2 * ORDER)
LOG = [0] * SIZE

_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & SIZE:
        _value ^= POLY
for _power in range(ORDER, 2 * ORDER):
    EXP[_power] = EXP[_power - ORDER]
del _value, _power


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF division by zero")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("GF inverse of zero")
    return EXP[(ORDER - LOG[a]) % ORDER]


def power(a, n):
    if n == 0:
        return 1
    if a == 0:
        return 0
    return EXP[(LOG[a] * n) % ORDER]


def alpha_power(n):
    return EXP[n % ORDER]


# polynomials, lowest degree first

def poly_eval(coefficients, x):
    result = 0
    if x == 0:
        return coefficients[0] if coefficients else 0
    log_x = LOG[x]
    for coefficient in reversed(coefficients):
        if result:
            result = EXP[LOG[result] + log_x]
        result ^= coefficient
    return result


def poly_mul(a, b):
    result = [0] * (len(a) + len(b) - 1) if a and b else []
    for i, ai in enumerate(a):
        if ai == 0:
            continue
        log_ai = LOG[ai]
        for j, bj in enumerate(b):
            if bj:
                result[i + j] ^= EXP[log_ai + LOG[bj]]
    return result


def poly_add(a, b):
    if len(a) < len(b):
        a, b = b, a
    result = list(a)
    for i, bi in enumerate(b):
        result[i] ^= bi
    return result


def poly_scale(a, c):
    return [mul(ai, c) for ai in a]


def poly_derivative(a):
    # odd powers survive in characteristic 2
    return [a[i] if i % 2 == 1 else 0 for i in range(1, len(a))]


def poly_trim(a):
    a = list(a)
    while a and a[-1] == 0:
        a.pop()
    return a


def poly_degree(a):
    for i in range(len(a) - 1, -1, -1):
        if a[i]:
            return i
    return -1
