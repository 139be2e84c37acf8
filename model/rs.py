# ----------------------------------------------------------------------------
# rs.py -- RS(544,514) encoder and hard-decision decoder
# ----------------------------------------------------------------------------

from gf import EXP, ORDER, mul, div, poly_eval, poly_mul, poly_derivative

N = 544
K = 514
PARITY = N - K
T = PARITY // 2


def generator():
    g = [1]
    for j in range(PARITY):
        g = poly_mul(g, [EXP[j], 1])
    return g


GENERATOR = generator()


def encode(message):
    """message[0] is c_543, message[513] is c_30; returns c indexed by position."""
    assert len(message) == K
    remainder = [0] * PARITY
    for symbol in message:
        feedback = symbol ^ remainder[PARITY - 1]
        for j in range(PARITY - 1, 0, -1):
            remainder[j] = remainder[j - 1] ^ mul(feedback, GENERATOR[j])
        remainder[0] = mul(feedback, GENERATOR[0])
    codeword = [0] * N
    for j in range(PARITY):
        codeword[j] = remainder[j]
    for index, symbol in enumerate(message):
        codeword[N - 1 - index] = symbol
    return codeword


def syndromes(word):
    result = []
    for j in range(PARITY):
        result.append(poly_eval(word, EXP[j]))
    return result


def is_codeword(word):
    return not any(syndromes(word))


def berlekamp_massey(sequence):
    """Shortest LFSR; returns (connection polynomial, length)."""
    connection = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n in range(len(sequence)):
        discrepancy = sequence[n]
        for j in range(1, length + 1):
            if j < len(connection):
                discrepancy ^= mul(connection[j], sequence[n - j])
        if discrepancy == 0:
            shift += 1
            continue
        factor = div(discrepancy, previous_discrepancy)
        update = [0] * shift + [mul(factor, c) for c in previous]
        new_connection = list(connection) + [0] * max(0, len(update) - len(connection))
        for j, u in enumerate(update):
            new_connection[j] ^= u
        if 2 * length <= n:
            previous = connection
            length = n + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        connection = new_connection
    while len(connection) > 1 and connection[-1] == 0:
        connection.pop()
    return connection, length


def hard_decode(word):
    """Syndrome decoding up to 15 errors; returns (corrected word, count) or (None, -1)."""
    s = syndromes(word)
    if not any(s):
        return list(word), 0
    locator, length = berlekamp_massey(s)
    if length > T or len(locator) - 1 != length:
        return None, -1

    # error evaluator
    evaluator = poly_mul(s, locator)[:PARITY]
    derivative = poly_derivative(locator)

    corrected = list(word)
    found = 0
    for i in range(N):
        x_inverse = EXP[(ORDER - i) % ORDER]
        if poly_eval(locator, x_inverse) != 0:
            continue
        found += 1
        # first root alpha^0, so the value carries an extra X_i factor
        value = div(mul(EXP[i % ORDER], poly_eval(evaluator, x_inverse)), poly_eval(derivative, x_inverse))
        corrected[i] ^= value
    if found != length or not is_codeword(corrected):
        return None, -1
    return corrected, found
