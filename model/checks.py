#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# checks.py -- numeric checks of the decoder's identities
# ----------------------------------------------------------------------------

import argparse
import random
import sys
import time

import asd
import channel
import rs
import stream
from gf import EXP, LOG, ORDER, SIZE, POLY, mul, div, inv, power, poly_eval, poly_mul, poly_derivative

results = []


def report(name, failures, count):
    results.append((name, failures, count))
    if failures:
        print("FAIL  %-34s %d of %d: %s" % (name, len(failures), count, failures[0]))
    else:
        print("PASS  %-34s %d" % (name, count))


# ----------------------------------------------------------------------------
# independent routines
# ----------------------------------------------------------------------------

def solve(matrix, vector):
    """Gaussian elimination over GF(2^10)."""
    size = len(vector)
    rows = [list(matrix[r]) + [vector[r]] for r in range(size)]
    for column in range(size):
        pivot = next(r for r in range(column, size) if rows[r][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = inv(rows[column][column])
        rows[column] = [mul(v, scale) for v in rows[column]]
        for r in range(size):
            if r != column and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [v ^ mul(factor, w) for v, w in zip(rows[r], rows[column])]
    return [rows[r][size] for r in range(size)]


def erasure_solution(hard, lrp):
    """psi by linear algebra: the LRP symbols that zero all 30 syndromes."""
    s = rs.syndromes([0 if i in lrp else hard[i] for i in range(rs.N)])
    matrix = [[EXP[(j * i) % ORDER] for i in lrp] for j in range(rs.PARITY)]
    values = solve(matrix, s)
    psi = list(hard)
    for i, value in zip(lrp, values):
        psi[i] = value
    return psi


def lagrange_value(points, x):
    total = 0
    for k, (xk, yk) in enumerate(points):
        term = yk
        for m, (xm, _) in enumerate(points):
            if m != k:
                term = mul(term, div(x ^ xm, xk ^ xm))
        total ^= term
    return total


def hasse(q, x, z, r, s):
    """D_{r,s} Q at (x, z), with the x^-r factor kept."""
    total = 0
    for b, component in enumerate(q):
        if b < s or (b & s) != s:
            continue
        for a, c in enumerate(component):
            if c and a >= r and (a & r) == r:
                total ^= mul(c, mul(power(x, a - r), power(z, b - s)))
    return total


# ----------------------------------------------------------------------------
# checks
# ----------------------------------------------------------------------------

def check_field():
    failures = []
    seen = set(EXP[:ORDER])
    if len(seen) != ORDER or 0 in seen:
        failures.append("alpha is not primitive")
    if POLY != 0x409:
        failures.append("field polynomial %x" % POLY)
    rng = random.Random(1)
    for _ in range(2000):
        a, b = rng.randrange(SIZE), rng.randrange(SIZE)
        # carry-less product reduced by p(x)
        product = 0
        for bit in range(10):
            if (b >> bit) & 1:
                product ^= a << bit
        for bit in range(19, 9, -1):
            if (product >> bit) & 1:
                product ^= POLY << (bit - 10)
        if product != mul(a, b):
            failures.append("mul %x %x" % (a, b))
            break
    report("field tables against shift-and-add", failures, 2000)


def check_code():
    failures = []
    rng = random.Random(2)
    g = rs.GENERATOR
    if len(g) != 31 or any(poly_eval(g, EXP[j]) for j in range(30)):
        failures.append("generator roots")
    for _ in range(5):
        message = [rng.randrange(1024) for _ in range(rs.K)]
        c = rs.encode(message)
        if not rs.is_codeword(c):
            failures.append("encoded word has syndromes")
        if [c[rs.N - 1 - k] for k in range(rs.K)] != message:
            failures.append("not systematic")
    report("generator and systematic encoder", failures, 5)

    failures = []
    multipliers = []
    locators = [EXP[i] for i in range(rs.N)]
    for i in range(rs.N):
        product = 1
        for l in range(rs.N):
            if l != i:
                product = mul(product, locators[i] ^ locators[l])
        multipliers.append(inv(product))
    for _ in range(2):
        f = [rng.randrange(1024) for _ in range(rs.K)]
        word = [mul(multipliers[i], poly_eval(f, locators[i])) for i in range(rs.N)]
        if not rs.is_codeword(word):
            failures.append("v_i f(X_i) is not a codeword")
    report("column multipliers of shortened code", failures, 2)

    failures = []
    count = 0
    for errors in (1, 8, 15):
        for _ in range(3):
            c = channel.random_codeword(rng)
            r = list(c)
            for i in rng.sample(range(rs.N), errors):
                r[i] ^= rng.randrange(1, 1024)
            decoded, found = rs.hard_decode(r)
            count += 1
            if decoded != c or found != errors:
                failures.append("%d errors" % errors)
    report("hard-decision decoder up to 15", failures, count)


def flagged_set(rng, count):
    words = []
    shapes = [(16, 0, 0), (14, 0, 1), (14, 0, 2), (16, 0, 2), (18, 1, 1), (20, 2, 0), (12, 0, 3), (22, 3, 2)]
    for n in range(count):
        lrp_errors, wrong, reliable = shapes[n % len(shapes)]
        words.append(channel.flagged_word(rng, lrp_errors, wrong, reliable, same_second=n % 3))
    return words


def check_reencoding(words):
    failures = {"psi": [], "z_hard": [], "z_second": [], "p_prime": [], "rational": []}
    for n, word in enumerate(words):
        hard, second, c = word["hard"], word["second"], word["codeword"]
        lrp = asd.select_lrp(word["reliability"])
        records, _ = asd.reencode(hard, second, lrp)
        psi = erasure_solution(hard, lrp)

        model_psi = list(hard)
        for record in records:
            model_psi[record["position"]] = record["hard"] ^ mul(record["z_hard"], record["inv_p"])
        if model_psi != psi or not rs.is_codeword(model_psi):
            failures["psi"].append("word %d" % n)

        p = [1]
        for i in lrp:
            p = poly_mul(p, [EXP[i], 1])
        p_derivative = poly_derivative(p)
        for record in records:
            i = record["position"]
            if record["p_prime"] != poly_eval(p_derivative, EXP[i]) or mul(record["p_prime"], record["inv_p"]) != 1:
                failures["p_prime"].append("word %d rank %d" % (n, record["rank"]))
            if record["z_hard"] != mul(hard[i] ^ psi[i], record["p_prime"]):
                failures["z_hard"].append("word %d rank %d" % (n, record["rank"]))
            if record["z_second"] != mul(second[i] ^ psi[i], record["p_prime"]):
                failures["z_second"].append("word %d rank %d" % (n, record["rank"]))

        # z of the sent word is w/Lambda with deg w < e
        errors = [i for i in range(rs.N) if i not in lrp and hard[i] != c[i]]
        lam = [1]
        for i in errors:
            lam = poly_mul(lam, [EXP[i], 1])
        points = []
        for record in records:
            i = record["position"]
            z = mul(c[i] ^ psi[i], record["p_prime"])
            points.append((EXP[i], mul(z, poly_eval(lam, EXP[i]))))
        basis = points[:len(errors)]
        for x, y in points[len(errors):]:
            expected = lagrange_value(basis, x) if basis else 0
            if y != expected:
                failures["rational"].append("word %d, e = %d" % (n, len(errors)))
                break
    count = len(words)
    report("re-encoded psi is a codeword", failures["psi"], count)
    report("P'(X_i) and inv_p", failures["p_prime"], count * 30)
    report("z_hard = Omega_rev(X_i)", failures["z_hard"], count * 30)
    report("z_second formula", failures["z_second"], count * 30)
    report("z = w/Lambda, deg w < e", failures["rational"], count)


def check_decoder(words):
    failures = {"q": [], "root": [], "series": [], "forney": [], "lrp": [], "word": [], "status": []}
    outcome = {"decoded": 0, "failed": 0, "wrong": 0, "hard_ok": 0}
    for n, word in enumerate(words):
        hard, second, c = word["hard"], word["second"], word["codeword"]
        result = asd.decode(hard, second, word["reliability"])
        records = result["records"]
        q = result["q"]

        constraints = asd.constraint_list(records)
        for x, z, r, s in constraints[:: max(1, len(constraints) // 25)]:
            if hasse(q, x, z, r, s):
                failures["q"].append("word %d constraint (%d,%d)" % (n, r, s))
                break

        lrp = [record["position"] for record in records]
        psi = erasure_solution(hard, lrp)
        errors = [i for i in range(rs.N) if i not in lrp and hard[i] != c[i]]
        lam = [1]
        for i in errors:
            lam = poly_mul(lam, [EXP[i], 1])
        sent_z = [mul(c[r["position"]] ^ psi[r["position"]], r["p_prime"]) for r in records]

        # series of t W(t) / L(t) for the sent word
        reversed_lam = [1]
        for i in errors:
            reversed_lam = poly_mul(reversed_lam, [1, EXP[i]])
        e = len(errors)
        if e:
            w_points = [(EXP[r["position"]], mul(z, poly_eval(lam, EXP[r["position"]])))
                        for r, z in zip(records[:e], sent_z[:e])]
            w = [0] * e
            # coefficients of w from e samples
            matrix = [[power(x, k) for k in range(e)] for x, _ in w_points]
            w = solve(matrix, [y for _, y in w_points])
            w_reversed = list(reversed(w))
        else:
            w_reversed = []
        numerator = [0] + w_reversed + [0] * 40
        series = []
        remainder = list(numerator)
        for k in range(31):
            coefficient = remainder[k]
            series.append(coefficient)
            if coefficient:
                for j, lj in enumerate(reversed_lam):
                    if k + j < len(remainder):
                        remainder[k + j] ^= mul(coefficient, lj)
        sent_series = series[1:31]

        decodable_in_principle = e <= 15
        if decodable_in_principle and not result["failure"] and result["word"] == c:
            if sent_series not in result["series"]:
                failures["series"].append("word %d" % n)
            for s_list, (corrections, z_cand) in result["candidate_list"]:
                if s_list != sent_series:
                    continue
                expected = {i: hard[i] ^ c[i] for i in errors}
                if corrections != expected:
                    failures["forney"].append("word %d" % n)
                if z_cand != sent_z:
                    failures["lrp"].append("word %d" % n)

        # Q(x, w/Lambda) Lambda^3 vanishes when the score clears the margin
        if not result["failure"] and result["word"] == c and e:
            total = [0]
            for b, component in enumerate(q):
                term = component
                for _ in range(b):
                    term = poly_mul(term, w)
                for _ in range(3 - b):
                    term = poly_mul(term, lam)
                total = [u ^ v for u, v in zip(total + [0] * (len(term) - len(total)),
                                               term + [0] * (len(total) - len(term)))]
            if any(total):
                failures["root"].append("word %d" % n)

        if result["failure"]:
            outcome["failed"] += 1
            if result["status"] != 0x01:
                failures["status"].append("word %d status %02x" % (n, result["status"]))
        elif result["word"] == c:
            outcome["decoded"] += 1
            expected_status = (result["stats"]["candidates"] << 2) | (e << 4)
            if result["status"] != expected_status:
                failures["status"].append("word %d status %02x" % (n, result["status"]))
        else:
            outcome["wrong"] += 1
            if not rs.is_codeword(result["word"]):
                failures["word"].append("word %d" % n)
        hard_word, _ = rs.hard_decode(hard)
        if hard_word == c:
            outcome["hard_ok"] += 1
    count = len(words)
    report("Q meets its constraints (sampled)", failures["q"], count)
    report("sent series found by RR", failures["series"], count)
    report("Q(x, w/Lambda) = 0 when decoded", failures["root"], count)
    report("Forney value at reliable errors", failures["forney"], count)
    report("z_cand equals sent z at LRPs", failures["lrp"], count)
    report("every output is a codeword", failures["word"], count)
    report("status byte", failures["status"], count)
    print("      decoded %d, failed %d, wrong codeword %d, hard decision alone %d, of %d" % (
        outcome["decoded"], outcome["failed"], outcome["wrong"], outcome["hard_ok"], count))
    return outcome


def check_targets(rng):
    failures = []
    count = 0
    for lrp_errors, reliable in ((14, 1), (14, 2), (16, 2), (16, 1), (18, 0)):
        for _ in range(3):
            word = channel.flagged_word(rng, lrp_errors, 0, reliable)
            result = asd.decode(word["hard"], word["second"], word["reliability"])
            count += 1
            if result["failure"] or result["word"] != word["codeword"]:
                failures.append("%d LRP + %d reliable errors" % (lrp_errors, reliable))
    report("LRP errors plus 1-2 reliable corrected", failures, count)

    failures = []
    count = 0
    for lrp_errors, wrong, reliable in ((26, 8, 4), (20, 0, 8), (28, 10, 2)):
        for _ in range(2):
            word = channel.flagged_word(rng, lrp_errors, wrong, reliable)
            result = asd.decode(word["hard"], word["second"], word["reliability"])
            count += 1
            if not result["failure"]:
                failures.append("%d/%d/%d gave status %02x" % (lrp_errors, wrong, reliable, result["status"]))
    report("beyond reach gives failure", failures, count)


def check_roots(rng):
    failures = []
    count = 0
    for _ in range(600):
        c = [rng.randrange(1024) for _ in range(4)]
        shape = rng.randrange(4)
        if shape == 1:
            c[1] = 0
            c[3] = 0
        elif shape == 2:
            c[0] = 0
        elif shape == 3:
            gamma = rng.randrange(1024)
            c = [mul(c[3], power(gamma, 3)), mul(c[3], power(gamma, 2)), mul(c[3], gamma), c[3]]
        for degree in (1, 2, 3):
            polynomial = [[v] for v in c[:degree + 1]] + [[0]] * (3 - degree)
            count += 1
            if asd._roots(polynomial)[0] != asd._roots(polynomial, exhaustive=True)[0]:
                failures.append("coefficients %r" % c[:degree + 1])
    report("direct roots equal exhaustive search", failures, count)


def check_stream(rng):
    failures = []
    word = channel.flagged_word(rng, 16, 0, 1)
    data = stream.pack_frame(word["hard"], word["second"], word["reliability"])
    if stream.unpack_frame(data) != (word["hard"], word["second"], word["reliability"]):
        failures.append("pack and unpack differ")
    good = [(b == 135, value) for b, value in enumerate(data)]
    sequences = {
        "short": ([(b == 9, data[b]) for b in range(10)] + good, [0x03, None]),
        "long": ([(b == 139, data[b % 136]) for b in range(140)] + good, [0x03, None]),
        "missing": ([(False, v) for v in data] + good + good, [0x03, None]),
        "two": (good + good, [None, None]),
    }
    for name, (beats, expected) in sequences.items():
        output, frames = stream.run(beats)
        statuses = [frame["status"] if frame["kind"] == "framing" else None for frame in frames]
        if statuses != expected:
            failures.append("%s: frames %r" % (name, statuses))
        lasts = sum(1 for last, _ in output if last)
        if lasts != len(frames):
            failures.append("%s: %d cw_last for %d frames" % (name, lasts, len(frames)))
    report("framing and beat packing", failures, len(sequences) + 1)


# ----------------------------------------------------------------------------
# injected faults
# ----------------------------------------------------------------------------

def inject(fault):
    if fault == "z_hard":
        original = asd.reencode

        def wrong_power(hard, second, lrp):
            records, s = original(hard, second, lrp)
            for record in records:
                record["z_hard"] = mul(record["z_hard"], record["locator"])
            return records, s
        asd.reencode = wrong_power
    elif fault == "forney":
        original_lrp = asd.lrp_polynomial_value
        asd.lrp_polynomial_value = lambda lrp, x: mul(original_lrp(lrp, x), x)
    elif fault == "roots":
        original_roots = asd._roots
        asd._roots = lambda polynomial, exhaustive=False: (
            original_roots(polynomial, exhaustive) if exhaustive else (original_roots(polynomial)[0][:1], False))
    elif fault == "field":
        EXP[5] ^= 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--words", type=int, default=24)
    parser.add_argument("--fault", choices=["z_hard", "forney", "field", "roots"])
    arguments = parser.parse_args()
    if arguments.fault:
        inject(arguments.fault)
        print("fault injected: %s" % arguments.fault)

    start = time.time()
    rng = random.Random(20)
    words = flagged_set(rng, arguments.words)
    for check, check_arguments in ((check_field, ()), (check_code, ()), (check_reencoding, (words,)),
                                   (check_decoder, (words,)), (check_targets, (rng,)), (check_roots, (rng,)),
                                   (check_stream, (rng,))):
        # a crash inside a check is a failure of that check, never a skip
        try:
            check(*check_arguments)
        except Exception as error:
            report(check.__name__, ["%s: %s" % (type(error).__name__, error)], 1)

    failed = [name for name, failures, _ in results if failures]
    print("%d checks, %d failed, %.1f s" % (len(results), len(failed), time.time() - start))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
