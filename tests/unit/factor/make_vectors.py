#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_vectors.py -- factor unit vectors from the reference model
# ----------------------------------------------------------------------------
"""Writes NAME_in.txt (poly_ beats) and NAME_out.txt (expected cand_ beats).

Q comes either from the reference decoder on flagged received words, or is
built as a product of (Lambda_k(x) z + w_k(x)) factors with chosen roots,
which gives up to three series roots and the longest expansion.
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import asd        # noqa: E402
import channel    # noqa: E402
from gf import EXP, ORDER, mul, inv, poly_mul, poly_add   # noqa: E402

LRPS = 30
ROWS = 8


def locator(position):
    return EXP[position % ORDER]


def beats(q, lrp, lanes):
    """poly_ beats: (kind, zdeg, row, last, [coefficients])."""
    result = []
    count = (LRPS + lanes - 1) // lanes
    for kind, values in ((0, lrp), (1, [locator(i) for i in lrp])):
        for n in range(count):
            lane = [values[n * lanes + l] if n * lanes + l < LRPS else 0 for l in range(lanes)]
            result.append([kind, 0, 0, 0, lane])
    for b in range(4):
        component = q[b] if b < len(q) else []
        if len(component) > ROWS * lanes:
            raise ValueError("x-degree beyond the region")
        for r in range(ROWS):
            lane = [component[r * lanes + l] if r * lanes + l < len(component) else 0 for l in range(lanes)]
            result.append([2, b, r, 0, lane])
    result[-1][3] = 1
    return result


def expected(q, lrp):
    records = [{"position": i, "locator": locator(i)} for i in lrp]
    series_list, work = asd.roth_ruckenstein(q)
    out = []
    count = 0
    for series in series_list:
        candidate = asd.candidate_from_series(series, records)
        if candidate is None:
            continue
        corrections, z_candidate = candidate
        for position in sorted(corrections):
            out.append((0, 0, position, corrections[position]))
        for rank, value in enumerate(z_candidate):
            out.append((1, rank, 0, value))
        out.append((2, 0, 0, len(corrections)))
        count += 1
    out.append((3, 0, 0, count))
    return out, len(series_list), work


# ----------------------------------------------------------------------------
# sources of Q
# ----------------------------------------------------------------------------

def from_decoder(rng, **shape):
    word = channel.flagged_word(rng, **shape)
    result = asd.decode(word["hard"], word["second"], word["reliability"])
    lrp = [record["position"] for record in result["records"]]
    return result["q"], lrp


def prefix_factor(rng, lrp, errors, prefix):
    """Lambda with `errors` roots off the LRPs and w chosen so that the series
    of w / Lambda starts with `prefix` (w_m = sum_k Lambda_(m+k) a_k)."""
    others = [i for i in range(asd.N) if i not in lrp]
    lam = [1]
    for i in rng.sample(others, errors):
        lam = poly_mul(lam, [locator(i), 1])
    terms = list(prefix[:errors]) + [rng.randrange(1024) for _ in range(errors - len(prefix))]
    w = []
    for m in range(errors):
        value = 0
        for k in range(1, errors - m + 1):
            value ^= mul(lam[m + k], terms[k - 1])
        w.append(value)
    return lam, w


def poly_divmod(a, b):
    a = trim(a)
    b = trim(b)
    quotient = [0] * max(1, len(a) - len(b) + 1)
    scale = inv(b[-1])
    while len(a) >= len(b) and a:
        shift = len(a) - len(b)
        factor = mul(a[-1], scale)
        quotient[shift] = factor
        for i, c in enumerate(b):
            a[i + shift] ^= mul(c, factor)
        a = trim(a)
    return trim(quotient), a


def bezout_pair(rng, lrp, errors):
    """Two candidates whose series agree on a_1..a_(2e-1): w1 L2 + w2 L1 = 1."""
    others = [i for i in range(asd.N) if i not in lrp]
    positions = rng.sample(others, 2 * errors)
    lam1 = [1]
    lam2 = [1]
    for i in positions[:errors]:
        lam1 = poly_mul(lam1, [locator(i), 1])
    for i in positions[errors:]:
        lam2 = poly_mul(lam2, [locator(i), 1])
    # extended Euclid: s*lam2 + t*lam1 = g
    r0, r1 = lam2, lam1
    s0, s1 = [1], []
    t0, t1 = [], [1]
    while trim(r1):
        quotient, remainder = poly_divmod(r0, r1)
        r0, r1 = r1, remainder
        s0, s1 = s1, poly_add(s0, poly_mul(quotient, s1) if s1 else [])
        t0, t1 = t1, poly_add(t0, poly_mul(quotient, t1))
    scale = inv(trim(r0)[0])
    w1 = [mul(c, scale) for c in trim(s0)]
    w2 = [mul(c, scale) for c in trim(t0)]
    return (lam1, w1), (lam2, w2)


def random_factor(rng, lrp, errors, lead_w=None):
    """Lambda with `errors` roots off the LRPs, random w of lower degree."""
    others = [i for i in range(asd.N) if i not in lrp]
    positions = rng.sample(others, errors)
    lam = [1]
    for i in positions:
        lam = poly_mul(lam, [locator(i), 1])
    scale = rng.randrange(1, 1024)
    lam = [mul(c, scale) for c in lam]
    w = [rng.randrange(1024) for _ in range(errors)]
    if errors and lead_w is not None:
        # a_1 = w_(e-1) / lambda_e, so a chosen a_1 fixes the top of w
        w[errors - 1] = mul(lead_w, lam[errors])
    if errors and w[errors - 1] == 0:
        w[errors - 1] = 1
    return lam, w, positions


def from_product(rng, lrp, shapes, extra=None, factors=()):
    """shapes: list of (errors, a_1 or series prefix or None); extra: cofactor x-degree;
    factors: ready (Lambda, w) pairs."""
    q = [[1]]
    for errors, lead in list(shapes) + [(None, pair) for pair in factors]:
        if errors is None:
            lam, w = lead
        elif isinstance(lead, list):
            lam, w = prefix_factor(rng, lrp, errors, lead)
        else:
            lam, w, _ = random_factor(rng, lrp, errors, lead)
        factor = [w or [0], lam]
        # multiply bivariate polynomials, components by z-degree
        product = [[] for _ in range(len(q) + 1)]
        for b, qb in enumerate(q):
            for c, fc in enumerate(factor):
                product[b + c] = poly_add(product[b + c], poly_mul(qb, fc))
        q = product
    if extra is not None:
        cofactor = [rng.randrange(1024) for _ in range(extra)] + [rng.randrange(1, 1024)]
        q = [poly_mul(component, cofactor) for component in q]
    q = [list(c) for c in q] + [[] for _ in range(4 - len(q))]
    top = max(len(c) for c in q)
    q = [c + [0] * (top - len(c)) for c in q]
    return [trim(c) for c in q]


def trim(c):
    c = list(c)
    while c and c[-1] == 0:
        c.pop()
    return c


# ----------------------------------------------------------------------------
# cases
# ----------------------------------------------------------------------------

def cases(rng):
    items = []
    shapes = [
        dict(lrp_errors=14, reliable_errors=1),
        dict(lrp_errors=16, reliable_errors=2),
        dict(lrp_errors=12, reliable_errors=0),
        dict(lrp_errors=17, lrp_second_wrong=1, reliable_errors=1),
        dict(lrp_errors=18, reliable_errors=2),
        dict(lrp_errors=22, lrp_second_wrong=6, reliable_errors=3),
    ]
    for shape in shapes:
        q, lrp = from_decoder(rng, **shape)
        items.append(("decoded " + ",".join("%s=%d" % kv for kv in shape.items()), q, lrp))

    def fresh_lrp():
        return rng.sample(range(asd.N), LRPS)

    lrp = fresh_lrp()
    items.append(("three candidates, e = 15 each", from_product(rng, lrp, [(15, None)] * 3), lrp))
    lrp = fresh_lrp()
    items.append(("three candidates, e = 15, 9, 4, cofactor", from_product(rng, lrp, [(15, None), (9, None), (4, None)], 20), lrp))
    lrp = fresh_lrp()
    shared = rng.randrange(1, 1024)
    items.append(("two candidates sharing a_1, one more", from_product(rng, lrp, [(12, shared), (10, shared), (14, None)]), lrp))
    for depth in (4, 12, 15):
        lrp = fresh_lrp()
        prefix = [rng.randrange(1, 1024) for _ in range(depth)]
        items.append(("two candidates sharing a_1..a_%d, one more" % depth,
                      from_product(rng, lrp, [(15, prefix), (15, prefix), (15, None)]), lrp))
    lrp = fresh_lrp()
    prefix = [rng.randrange(1, 1024) for _ in range(15)]
    items.append(("three candidates sharing a_1..a_15",
                  from_product(rng, lrp, [(15, prefix)] * 3), lrp))
    lrp = fresh_lrp()
    pair = bezout_pair(rng, lrp, 15)
    items.append(("two candidates agreeing on a_1..a_29, one more",
                  from_product(rng, lrp, [(15, None)], factors=pair), lrp))
    lrp = fresh_lrp()
    items.append(("two candidates and the zero series", from_product(rng, lrp, [(0, None), (7, None), (15, None)]), lrp))
    lrp = fresh_lrp()
    items.append(("single candidate, cofactor of degree 40", from_product(rng, lrp, [(11, None)], 40), lrp))

    # a candidate with a root at an LRP is rejected
    lrp = fresh_lrp()
    q = from_product(rng, lrp, [(8, None), (13, None)])
    items.append(("two candidates, e = 8, 13", q, lrp))

    # Q(0,0) != 0: no series at all
    lrp = fresh_lrp()
    q = [[rng.randrange(1, 1024) for _ in range(30)] for _ in range(4)]
    items.append(("no zero root", q, lrp))

    # random polynomial with the zero root, mostly dead ends
    lrp = fresh_lrp()
    q = [[rng.randrange(1024) for _ in range(60)] for _ in range(4)]
    q[0][-1] = 0
    items.append(("random with zero root", [trim(c) for c in q], lrp))
    return items


def edge_positions_case(rng):
    """Candidates with errors at positions 0 and 543, the ends of the scan."""
    lrp = rng.sample(range(1, asd.N - 1), LRPS)
    others = [i for i in range(1, asd.N - 1) if i not in lrp]
    q = [[1]]
    for positions in ([0, 543] + rng.sample(others, 6), [543] + rng.sample(others, 12)):
        lam = [1]
        for i in positions:
            lam = poly_mul(lam, [locator(i), 1])
        w = [rng.randrange(1, 1024) for _ in range(len(positions))]
        factor = [w, lam]
        product = [[] for _ in range(len(q) + 1)]
        for b_index, qb in enumerate(q):
            for c, fc in enumerate(factor):
                product[b_index + c] = poly_add(product[b_index + c], poly_mul(qb, fc))
        q = product
    q = q + [[] for _ in range(4 - len(q))]
    return ("candidates with errors at positions 0 and 543", [trim(c) for c in q], lrp)


def lrp_root_case(rng):
    """Candidate whose locator has a root exactly at an LRP."""
    lrp = rng.sample(range(asd.N), LRPS)
    others = [i for i in range(asd.N) if i not in lrp]
    positions = rng.sample(others, 5) + [lrp[7]]
    lam = [1]
    for i in positions:
        lam = poly_mul(lam, [locator(i), 1])
    w = [rng.randrange(1, 1024) for _ in range(len(positions))]
    good_lam, good_w, _ = random_factor(rng, lrp, 9)
    q = [poly_mul(w, good_w), poly_add(poly_mul(w, good_lam), poly_mul(lam, good_w)), poly_mul(lam, good_lam), []]
    return ("candidate with an LRP root, one good", [trim(c) for c in q], lrp)


def write(name, items, lanes):
    folder = os.path.join(HERE, "vectors")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "%s_in.txt" % name), "w") as f_in, \
         open(os.path.join(folder, "%s_out.txt" % name), "w") as f_out:
        f_in.write("# generated by tests/unit/factor/make_vectors.py; kind zdeg row last data\n")
        f_out.write("# generated by tests/unit/factor/make_vectors.py; poly kind index position value\n")
        for number, (label, q, lrp) in enumerate(items):
            for kind, zdeg, row, last, lane in beats(q, lrp, lanes):
                data = 0
                for l, value in enumerate(lane):
                    data |= value << (10 * l)
                f_in.write("%d %d %d %d %0*x\n" % (kind, zdeg, row, last, (lanes * 10 + 3) // 4, data))
            out, series, work = expected(q, lrp)
            for kind, index, position, value in out:
                f_out.write("%d %d %d %d %d\n" % (number, kind, index, position, value))
            print("%-10s %2d  series %d  candidates %d  levels %3d  D %3d  %s"
                  % (name, number, series, out[-1][3], work["levels"], work["x_degree"], label))


def main():
    rng = random.Random(20260415)
    items = cases(rng)
    items.append(lrp_root_case(rng))
    items.append(edge_positions_case(rng))
    for lanes in (16, 12, 18):
        usable = [item for item in items if max(len(c) for c in item[1]) <= ROWS * lanes]
        write("lanes%d" % lanes, usable, lanes)


if __name__ == "__main__":
    main()
