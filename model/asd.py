# ----------------------------------------------------------------------------
# asd.py -- algebraic soft-decision decoder, bit-exact reference
# ----------------------------------------------------------------------------

from gf import EXP, LOG, ORDER, mul, div, inv, poly_eval, poly_mul, poly_derivative
from rs import N, PARITY, syndromes, berlekamp_massey, is_codeword

LRP_COUNT = 30
LIST_SIZE = 3
BANKS = LIST_SIZE + 1
SERIES_TERMS = 30
MAX_RELIABLE_ERRORS = 15
ERASED_COST = 64
LANES_OPTIONS = (12, 16, 18)
LANES = 16
REGION_ROWS = 8
TURNAROUND = 6
TAIL = 3
CAPACITY = 256
KEY_WEIGHT = (6, 3, 2)

DEFAULT_CONFIG = 160 | (3 << 8) | (1 << 12)


def locator(position):
    return EXP[position % ORDER]


def locator_inverse(position):
    return EXP[(ORDER - position % ORDER) % ORDER]


# ----------------------------------------------------------------------------
# configuration
# ----------------------------------------------------------------------------

def effective_config(config):
    budget = config & 0xFF
    if budget == 0:
        budget = 1
    if budget > 160:
        budget = 160
    max_multiplicity = (config >> 8) & 0x3
    if max_multiplicity == 0:
        max_multiplicity = 1
    second_enable = (config >> 12) & 0x1
    return budget, max_multiplicity, second_enable


# ----------------------------------------------------------------------------
# LRP selection and re-encoding
# ----------------------------------------------------------------------------

def select_lrp(reliability):
    """Ranks 0..29 by (reliability, stream index); returns positions."""
    keys = sorted((reliability[N - 1 - k], k) for k in range(N))
    return [N - 1 - k for _, k in keys[:LRP_COUNT]]


def transform_factors(lrp):
    """P'(X_i) = prod over the other LRPs of (X_i + X_j)."""
    result = []
    for i in lrp:
        x_i = locator(i)
        product = 1
        for j in lrp:
            if j != i:
                product = mul(product, x_i ^ locator(j))
        result.append(product)
    return result


def reencode(hard, second, lrp):
    s = syndromes(hard)
    gamma = [1]
    for i in lrp:
        gamma = poly_mul(gamma, [1, locator(i)])
    omega = poly_mul(s, gamma)[:PARITY]
    omega_reversed = list(reversed(omega))
    factors = transform_factors(lrp)

    records = []
    for rank, i in enumerate(lrp):
        p_prime = factors[rank]
        z_hard = poly_eval(omega_reversed, locator(i))
        z_second = mul(hard[i] ^ second[i], p_prime) ^ z_hard
        records.append({
            "rank": rank,
            "position": i,
            "hard": hard[i],
            "second": second[i],
            "locator": locator(i),
            "z_hard": z_hard,
            "z_second": z_second,
            "p_prime": p_prime,
            "inv_p": inv(p_prime),
        })
    return records, s


# ----------------------------------------------------------------------------
# multiplicity assignment
# ----------------------------------------------------------------------------

def assign_multiplicities(records, reliability, budget, max_multiplicity, second_enable):
    weights = []
    for record in records:
        rel = reliability[record["position"]]
        hard_weight = 64 + rel
        if second_enable and record["second"] != record["hard"]:
            second_weight = 64 - rel
        else:
            second_weight = 0
        weights.append((hard_weight, second_weight))

    increments = []
    for rank, pair in enumerate(weights):
        for kind in (0, 1):
            for level in range(3):
                increments.append((-pair[kind] * KEY_WEIGHT[level], rank, kind, level))
    increments.sort()

    multiplicity = [[0, 0] for _ in records]
    closed = [[False, False] for _ in records]
    cost = 0
    for negative_key, rank, kind, level in increments:
        if negative_key >= 0:
            break
        if closed[rank][kind]:
            continue
        current = multiplicity[rank][kind]
        if current >= max_multiplicity:
            continue
        if cost + current + 1 <= budget:
            multiplicity[rank][kind] = current + 1
            cost += current + 1
        else:
            closed[rank][kind] = True

    for rank, record in enumerate(records):
        record["m_hard"] = multiplicity[rank][0]
        record["m_second"] = multiplicity[rank][1]
    return cost


def constraint_list(records):
    result = []
    for record in records:
        for m, z in ((record["m_hard"], record["z_hard"]), (record["m_second"], record["z_second"])):
            for r in range(m):
                for s in range(m - r):
                    result.append((record["locator"], z, r, s))
    return result


# ----------------------------------------------------------------------------
# Koetter interpolation
# ----------------------------------------------------------------------------

def _nonzero_indices(coefficients, degree):
    return [a for a in range(degree + 1) if coefficients[a]]


class Interpolator:
    def __init__(self):
        self.q = [[[0] * CAPACITY for _ in range(BANKS)] for _ in range(BANKS)]
        self.degree = [[-1] * BANKS for _ in range(BANKS)]
        self.wdeg = [-j for j in range(BANKS)]
        for j in range(BANKS):
            self.q[j][j][0] = 1
            self.degree[j][j] = 0
        self.max_x_degree = 0
        self.rows = {lanes: [] for lanes in LANES_OPTIONS}
        self.extent = {lanes: [] for lanes in LANES_OPTIONS}
        self.pivots = 0

    def discrepancy(self, j, log_x, x_powers, z, r, s):
        delta = 0
        for b in range(s, BANKS):
            if (b & s) != s:
                continue
            degree = self.degree[j][b]
            if degree < r:
                continue
            coefficients = self.q[j][b]
            inner = 0
            for a in range(r, degree + 1):
                c = coefficients[a]
                if c and (a & r) == r:
                    inner ^= EXP[LOG[c] + x_powers[a]]
            if inner == 0:
                continue
            # x^-r dropped: a common scale on every bank
            if b == s:
                delta ^= inner
            elif z:
                delta ^= EXP[LOG[inner] + (LOG[z] * (b - s)) % ORDER]
        return delta

    def occupied(self):
        result = []
        for b in range(BANKS):
            indices = set()
            for j in range(BANKS):
                indices.update(_nonzero_indices(self.q[j][b], self.degree[j][b]))
            result.append(indices)
        return result

    def apply(self, x, z, r, s):
        log_x = LOG[x]
        x_powers = [(a * log_x) % ORDER for a in range(CAPACITY)]
        deltas = [self.discrepancy(j, log_x, x_powers, z, r, s) for j in range(BANKS)]
        before = self.occupied()

        active = [j for j in range(BANKS) if deltas[j]]
        if active:
            pivot = min(active, key=lambda j: (self.wdeg[j], j))
            delta_pivot = deltas[pivot]
            pivot_poly = self.q[pivot]
            for j in active:
                if j == pivot:
                    continue
                log_p = LOG[delta_pivot]
                log_j = LOG[deltas[j]]
                for b in range(BANKS):
                    top = max(self.degree[j][b], self.degree[pivot][b])
                    target = self.q[j][b]
                    source = pivot_poly[b]
                    new_degree = -1
                    for a in range(top + 1):
                        value = 0
                        if target[a]:
                            value = EXP[LOG[target[a]] + log_p]
                        if source[a]:
                            value ^= EXP[LOG[source[a]] + log_j]
                        target[a] = value
                        if value:
                            new_degree = a
                    self.degree[j][b] = new_degree

            for b in range(BANKS):
                degree = self.degree[pivot][b]
                if degree < 0:
                    continue
                if degree + 1 >= CAPACITY:
                    raise OverflowError("interpolation polynomial exceeds model capacity")
                coefficients = pivot_poly[b]
                for a in range(degree + 1, 0, -1):
                    value = coefficients[a - 1]
                    if coefficients[a]:
                        value ^= EXP[LOG[coefficients[a]] + log_x]
                    coefficients[a] = value
                coefficients[0] = EXP[LOG[coefficients[0]] + log_x] if coefficients[0] else 0
                self.degree[pivot][b] = degree + 1
            self.wdeg[pivot] += 1
            self.pivots += 1

        after = self.occupied()
        for b in range(BANKS):
            if after[b]:
                self.max_x_degree = max(self.max_x_degree, max(after[b]))
        for lanes in LANES_OPTIONS:
            count = 0
            extent = 0
            for b in range(BANKS):
                union = before[b] | after[b]
                count += len({a // lanes for a in union})
                if union:
                    extent += max(union) // lanes + 1
            self.rows[lanes].append(count)
            self.extent[lanes].append(extent)

    def result(self):
        best = min(range(BANKS), key=lambda j: (self.wdeg[j], j))
        polynomial = []
        for b in range(BANKS):
            degree = self.degree[best][b]
            polynomial.append(list(self.q[best][b][:degree + 1]))
        return polynomial, best, self.wdeg[best]


def interpolate(constraints):
    interpolator = Interpolator()
    for x, z, r, s in constraints:
        interpolator.apply(x, z, r, s)
    return interpolator


# ----------------------------------------------------------------------------
# Roth-Ruckenstein on the reversed polynomial
# ----------------------------------------------------------------------------

def _shift(polynomial, gamma):
    """Qi(t, t z + gamma), divided by the largest power of t."""
    length = max(len(c) for c in polynomial)
    terms = [[0] * (length + BANKS) for _ in range(BANKS)]
    for s in range(BANKS):
        for b in range(s, BANKS):
            if (b & s) != s:
                continue
            factor = 1 if b == s else (EXP[(LOG[gamma] * (b - s)) % ORDER] if gamma else 0)
            if factor == 0:
                continue
            log_factor = LOG[factor]
            target = terms[s]
            for a, c in enumerate(polynomial[b]):
                if c:
                    target[a + s] ^= EXP[LOG[c] + log_factor]
    low = None
    for component in terms:
        for a, c in enumerate(component):
            if c:
                low = a if low is None else min(low, a)
                break
    return [component[low:] for component in terms], low


def _search(c, degree):
    found = []
    for value in range(1 << 10):
        total = 0
        for b in range(degree + 1):
            if c[b]:
                total ^= mul(c[b], 1 if b == 0 else (EXP[(LOG[value] * b) % ORDER] if value else 0))
        if total == 0:
            found.append(value)
    return found


def _roots(polynomial, exhaustive=False):
    """Distinct roots of Qi(0, z) in ascending order, and whether a search was needed."""
    c = [component[0] if component else 0 for component in polynomial]
    degree = max((b for b in range(BANKS) if c[b]), default=-1)
    if degree <= 0:
        return [], False
    if exhaustive:
        return _search(c, degree), True

    # z^v c'(z): the root 0, then the rest of degree 0 or 1, a square or a cube
    v = min(b for b in range(BANKS) if c[b])
    rest = c[v:degree + 1]
    roots = [0] if v else []
    if len(rest) == 2:
        roots.append(div(rest[0], rest[1]))
    elif len(rest) == 3 and rest[1] == 0:
        roots.append(EXP[(LOG[div(rest[0], rest[2])] * 512) % ORDER])
    elif len(rest) == 4 and _is_cube(rest):
        roots.append(div(rest[2], rest[3]))
    elif len(rest) > 2:
        return _search(c, degree), True
    return sorted(roots), False


def _is_cube(c):
    gamma = div(c[2], c[3])
    return c[1] == mul(c[3], mul(gamma, gamma)) and c[0] == mul(c[3], mul(gamma, mul(gamma, gamma)))


def roth_ruckenstein(q):
    """Power-series roots z(t) = a_1 t + ... + a_30 t^30 of t^D Q(1/t, z)."""
    top = max(len(component) for component in q) - 1
    reversed_q = []
    for component in q:
        padded = component + [0] * (top + 1 - len(component))
        reversed_q.append(list(reversed(padded)))

    work = {"levels": 0, "paths": 0, "searches": 0, "max_shift": 0, "x_degree": top}
    series_list = []

    # coefficient a_0 must be zero because deg w < deg Lambda
    if reversed_q[0][0] != 0:
        return series_list, work
    first, shift = _shift(reversed_q, 0)
    work["levels"] += 1

    def explore(polynomial, prefix, total_shift):
        roots, searched = _roots(polynomial)
        if searched:
            work["searches"] += 1
        for gamma in roots:
            series = prefix + [gamma]
            if len(series) == SERIES_TERMS:
                series_list.append(series)
                work["paths"] += 1
                work["max_shift"] = max(work["max_shift"], total_shift)
                continue
            child, shift = _shift(polynomial, gamma)
            work["levels"] += 1
            explore(child, series, total_shift + shift)

    explore(first, [], shift)
    if len(series_list) > LIST_SIZE:
        raise AssertionError("more than three series roots")
    return series_list, work


# ----------------------------------------------------------------------------
# candidate from a series
# ----------------------------------------------------------------------------

def lrp_polynomial_value(lrp, x):
    product = 1
    for j in lrp:
        product = mul(product, x ^ locator(j))
    return product


def candidate_from_series(series, records):
    """Returns (corrections {position: value}, z_cand list) or None if rejected."""
    connection, e = berlekamp_massey(series)
    if e > MAX_RELIABLE_ERRORS:
        return None
    connection = connection + [0] * (e + 1 - len(connection))

    # W(t) = (A(t) L(t) / t) mod t^e, A(t) = sum a_k t^k
    evaluator = []
    for n in range(1, e + 1):
        value = 0
        for j in range(0, n):
            if j < len(connection):
                value ^= mul(connection[j], series[n - j - 1])
        evaluator.append(value)

    lrp = [record["position"] for record in records]
    lrp_set = set(lrp)
    derivative = poly_derivative(connection)
    roots = [i for i in range(N) if poly_eval(connection, locator_inverse(i)) == 0]
    if len(roots) != e or any(i in lrp_set for i in roots):
        return None

    # A repeated root of L gives fewer than e positions and a zero L', so
    # the count is checked before any Forney value is taken.
    corrections = {}
    for i in roots:
        x_inverse = locator_inverse(i)
        numerator = mul(locator(i), poly_eval(evaluator, x_inverse))
        denominator = mul(poly_eval(derivative, x_inverse), lrp_polynomial_value(lrp, locator(i)))
        corrections[i] = div(numerator, denominator)

    z_candidate = []
    for record in records:
        x_inverse = inv(record["locator"])
        value = div(poly_eval(evaluator, x_inverse), poly_eval(connection, x_inverse))
        z_candidate.append(mul(x_inverse, value))
    return corrections, z_candidate


def candidate_word(candidate, records, hard):
    corrections, z_candidate = candidate
    word = list(hard)
    for i, value in corrections.items():
        word[i] = hard[i] ^ value
    for record, z in zip(records, z_candidate):
        i = record["position"]
        if z == record["z_hard"]:
            word[i] = record["hard"]
        elif z == record["z_second"]:
            word[i] = record["second"]
        else:
            word[i] = record["hard"] ^ mul(record["z_hard"] ^ z, record["inv_p"])
    return word


def candidate_cost(word, hard, second, reliability):
    total = 0
    for i in range(N):
        if word[i] != hard[i]:
            total += reliability[i] if word[i] == second[i] else ERASED_COST
    return total


# ----------------------------------------------------------------------------
# whole codeword
# ----------------------------------------------------------------------------

def decode(hard, second, reliability, config=DEFAULT_CONFIG):
    """Arrays are indexed by position i (0..543). Returns a result dictionary."""
    budget, max_multiplicity, second_enable = effective_config(config)
    lrp = select_lrp(reliability)
    records, hard_syndromes = reencode(hard, second, lrp)
    cost = assign_multiplicities(records, reliability, budget, max_multiplicity, second_enable)
    constraints = constraint_list(records)
    assert len(constraints) == cost

    interpolator = interpolate(constraints)
    q, bank, weighted_degree = interpolator.result()
    series_list, work = roth_ruckenstein(q)

    candidates = []
    for series in series_list:
        candidate = candidate_from_series(series, records)
        if candidate is not None:
            candidates.append((series, candidate))

    best = None
    for index, (series, candidate) in enumerate(candidates):
        word = candidate_word(candidate, records, hard)
        if not is_codeword(word):
            raise AssertionError("candidate is not a codeword")
        score = candidate_cost(word, hard, second, reliability)
        if best is None or score < best[0]:
            best = (score, index, word, len(candidate[0]))

    stats = {
        "cost": cost,
        "constraints": len(constraints),
        "pivots": interpolator.pivots,
        "rows": interpolator.rows,
        "extent": interpolator.extent,
        "max_x_degree": interpolator.max_x_degree,
        "q_bank": bank,
        "q_wdeg": weighted_degree,
        "q_x_degree": work["x_degree"],
        "rr_levels": work["levels"],
        "rr_paths": work["paths"],
        "rr_searches": work["searches"],
        "rr_max_shift": work["max_shift"],
        "series": len(series_list),
        "candidates": len(candidates),
        "wdeg": list(interpolator.wdeg),
    }
    result = {
        "records": records,
        "syndromes": hard_syndromes,
        "q": q,
        "series": series_list,
        "candidate_list": candidates,
        "stats": stats,
    }
    if best is None:
        result["failure"] = True
        result["word"] = None
        result["status"] = 0x01 | (len(candidates) << 2)
        result["corrected_reliable"] = 0
    else:
        result["failure"] = False
        result["word"] = best[2]
        result["chosen"] = best[1]
        result["score"] = best[0]
        result["corrected_reliable"] = best[3]
        result["status"] = (len(candidates) << 2) | (best[3] << 4)
    return result


def interpolation_cycles(rows, turnaround=TURNAROUND, tail=TAIL):
    return sum(turnaround + g - 1 + tail for g in rows)
