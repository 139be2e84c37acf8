#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# golden.py -- Koetter interpolation vectors and checks for the bench
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

PRIMITIVE = 0x409
ORDER = 1023
RANKS = 30
TURNAROUND = 6
TAIL = 3

# ============================================================================
# GF(2^10)
# ============================================================================
EXP = [0] * (2 * ORDER)
LOG = [0] * 1024
value = 1
for k in range(ORDER):
    EXP[k] = value
    LOG[value] = k
    value <<= 1
    if value & 0x400:
        value ^= PRIMITIVE
for k in range(ORDER, 2 * ORDER):
    EXP[k] = EXP[k - ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    return EXP[(ORDER - LOG[a]) % ORDER]


def power(a, n):
    if n == 0:
        return 1
    if a == 0:
        return 0
    return EXP[(LOG[a] * n) % ORDER]


def poly_eval(coefficients, x):
    total = 0
    for c in reversed(coefficients):
        total = mul(total, x) ^ c
    return total


# ============================================================================
# Case generation
# ============================================================================
def assign_multiplicities(points, budget, cap):
    """Greedy increments by key pi * {6, 3, 2}[m], as the specification."""
    weights = (6, 3, 2)
    increments = []
    for index, pi in enumerate(points):
        for m in range(3):
            increments.append((-(pi * weights[m]), index, m))
    increments.sort()
    mult = [0] * len(points)
    closed = [False] * len(points)
    cost = 0
    for negkey, index, m in increments:
        if -negkey <= 0 or closed[index] or mult[index] != m or m >= cap:
            continue
        step = m + 1
        if cost + step <= budget:
            mult[index] += 1
            cost += step
        else:
            closed[index] = True
    return mult, cost


def make_case(rng, kind, budget=160, cap=3):
    positions = rng.sample(range(544), RANKS)
    records = []
    curve = None
    if kind == "curve":
        errors = rng.randint(1, 3)
        numerator = [rng.randrange(1024) for _ in range(errors)]
        denominator = [1] + [rng.randrange(1024) for _ in range(errors)]
        curve = (numerator, denominator)
    rel = sorted(rng.randrange(64) for _ in range(RANKS))
    points = []
    for rank in range(RANKS):
        position = positions[rank]
        x = EXP[position % ORDER]
        z_hard = rng.randrange(1024)
        z_second = rng.randrange(1024)
        if kind == "zero":
            z_hard = 0
        if curve is not None:
            den = poly_eval(curve[1], x)
            target = mul(poly_eval(curve[0], x), inv(den)) if den else 0
            if rng.random() < 0.75:
                z_hard = target
            elif rng.random() < 0.8:
                z_second = target
        same = z_second == z_hard or rng.random() < 0.1
        points.append(64 + rel[rank])
        points.append(0 if same else 64 - rel[rank])
        records.append(dict(position=position, locator=x, z_hard=z_hard,
                            z_second=z_second, rel=rel[rank]))
    mult, cost = assign_multiplicities(points, budget, cap)
    for rank in range(RANKS):
        records[rank]["m_hard"] = mult[2 * rank]
        records[rank]["m_second"] = mult[2 * rank + 1]
    return records, cost


def record_word(record):
    word = record["position"]
    word |= record["rel"] << 30
    word |= record["z_hard"] << 36
    word |= record["z_second"] << 46
    word |= record["locator"] << 66
    word |= record["m_hard"] << 76
    word |= record["m_second"] << 78
    return word


def constraints(records):
    out = []
    for record in records:
        for z, m in ((record["z_hard"], record["m_hard"]), (record["z_second"], record["m_second"])):
            for r in range(m):
                for s in range(m - r):
                    out.append((record["locator"], z, r, s))
    return out


# ============================================================================
# Koetter interpolation, list size 3
# ============================================================================
def binomial_odd(a, r):
    return (a & r) == r


def koetter(constraint_list, lanes):
    g = [[[0] * (8 * lanes + 1) for _ in range(4)] for _ in range(4)]
    for j in range(4):
        g[j][j][0] = 1
    wdeg = [0, -1, -2, -3]
    stats = dict(zero=0, rows=[], max_x_degree=0)
    bounds = []
    for x, z, r, s in constraint_list:
        bounds.append(max(wdeg) + 1)
        delta = []
        for j in range(4):
            total = 0
            for b in range(4):
                if not binomial_odd(b, s):
                    continue
                zf = power(z, b - s)
                for a, c in enumerate(g[j][b]):
                    if c and binomial_odd(a, r):
                        total ^= mul(c, mul(power(x, a - r), zf))
            delta.append(total)
        if not any(delta):
            stats["zero"] += 1
            continue
        pivot = min((j for j in range(4) if delta[j]), key=lambda j: (wdeg[j], j))
        for j in range(4):
            if j == pivot or delta[j] == 0:
                continue
            for b in range(4):
                g[j][b] = [mul(delta[pivot], u) ^ mul(delta[j], v) for u, v in zip(g[j][b], g[pivot][b])]
        for b in range(4):
            old = g[pivot][b]
            new = [0] * len(old)
            for a in range(len(old)):
                new[a] = mul(x, old[a]) ^ (old[a - 1] if a else 0)
            assert old[-1] == 0, "x-degree beyond the region"
            g[pivot][b] = new
        wdeg[pivot] += 1
        for j in range(4):
            for b in range(4):
                for a in range(len(g[j][b]) - 1, -1, -1):
                    if g[j][b][a]:
                        stats["max_x_degree"] = max(stats["max_x_degree"], a)
                        assert a <= wdeg[j] + b, "degree bound broken"
                        break
    bounds.append(max(wdeg) + 1)
    best = min(range(4), key=lambda j: (wdeg[j], j))
    stats["wdeg"] = wdeg
    stats["q_bank"] = best
    stats["bounds"] = bounds
    return g[best], stats


def pass_rows(bound, lanes):
    return sum((bound + b) // lanes + 1 for b in range(4))


def expected_passes(bounds, lanes):
    """Row counts of the passes: a first pass, one per constraint, a final one."""
    if len(bounds) == 1:
        return []
    return [pass_rows(1, lanes)] + [pass_rows(bound, lanes) for bound in bounds[:-1]]


def q_rows(q, lanes):
    rows = []
    for b in range(4):
        for row in range(8):
            value = 0
            for l in range(lanes):
                value |= q[b][lanes * row + l] << (10 * l)
            rows.append(value)
    return rows


# ============================================================================
# Commands
# ============================================================================
def generate(args):
    rng = random.Random(args.seed)
    kinds = args.kinds.split(",")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "records.hex"), "w") as records_file, \
         open(os.path.join(args.out, "expected.txt"), "w") as expected_file:
        for index, kind in enumerate(kinds):
            budget, cap = (40, 2) if kind == "budget" else (160, 3)
            records, cost = make_case(rng, kind, budget, cap)
            if kind == "empty":
                for record in records:
                    record["m_hard"] = record["m_second"] = 0
                cost = 0
            for record in records:
                records_file.write("%032x\n" % record_word(record))
            cl = constraints(records)
            assert len(cl) == cost
            q, stats = koetter(cl, args.lanes)
            rows = expected_passes(stats["bounds"], args.lanes)
            expected_file.write("case %d kind %s constraints %d zero %d q_bank %d wdeg %s max_x %d passes %d rows %d\n" % (
                index, kind, len(cl), stats["zero"], stats["q_bank"], ",".join(map(str, stats["wdeg"])),
                stats["max_x_degree"], len(rows), sum(rows)))
            for rank in range(RANKS):
                expected_file.write("lrp %d %d %d\n" % (rank, records[rank]["position"], records[rank]["locator"]))
            for k, value in enumerate(q_rows(q, args.lanes)):
                expected_file.write("row %d %x\n" % (k, value))
    with open(os.path.join(args.out, "cases.count"), "w") as count_file:
        count_file.write("%d\n" % len(kinds))


def model_vectors(args):
    """Records and Q of every good frame of the project's cases, from the model."""
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
    sys.path.insert(0, os.path.join(root, "model"))
    import stream
    os.makedirs(args.out, exist_ok=True)
    count = 0
    with open(os.path.join(args.out, "records.hex"), "w") as records_file, \
         open(os.path.join(args.out, "expected.txt"), "w") as expected_file:
        for name in args.cases.split(","):
            base = os.path.join(root, "tests", "cases", name)
            config = stream.asd.DEFAULT_CONFIG
            if os.path.exists(base + "_cfg.hex"):
                with open(base + "_cfg.hex") as config_file:
                    config = int(config_file.read().split()[0], 16)
            _, frames = stream.run(stream.read_input(base + "_in.hex"), config)
            for frame_index, frame in enumerate(frames):
                if frame["kind"] != "good":
                    continue
                result = frame["result"]
                records = result["records"]
                for record in records:
                    word = record_word(dict(record, rel=0))
                    word |= record["hard"] << 10
                    word |= record["second"] << 20
                    word |= record["inv_p"] << 56
                    records_file.write("%032x\n" % word)
                cl = constraints(records)
                q, stats = koetter(cl, args.lanes)
                model_q = [list(component) + [0] * (8 * args.lanes + 1 - len(component))
                           for component in result["q"]]
                ours = normalize(q_rows(q, args.lanes), args.lanes)
                theirs = normalize(q_rows(model_q, args.lanes), args.lanes)
                if ours != theirs:
                    print("golden and model Q differ for %s frame %d" % (name, frame_index))
                    return 1
                rows = expected_passes(stats["bounds"], args.lanes)
                expected_file.write("case %d kind %s constraints %d zero %d q_bank %d wdeg %s max_x %d passes %d rows %d\n" % (
                    count, "%s.%d" % (name, frame_index), len(cl), stats["zero"], stats["q_bank"],
                    ",".join(map(str, stats["wdeg"])), stats["max_x_degree"], len(rows), sum(rows)))
                for rank in range(RANKS):
                    expected_file.write("lrp %d %d %d\n" % (rank, records[rank]["position"], records[rank]["locator"]))
                for k, value in enumerate(q_rows(model_q, args.lanes)):
                    expected_file.write("row %d %x\n" % (k, value))
                count += 1
    with open(os.path.join(args.out, "cases.count"), "w") as count_file:
        count_file.write("%d\n" % count)
    print("model vectors: %d frames, golden and model Q agree on every frame" % count)
    return 0


def normalize(rows, lanes):
    lead = None
    for value in rows:
        for l in range(lanes):
            c = (value >> (10 * l)) & 0x3FF
            if c:
                lead = c
                break
        if lead:
            break
    if lead is None:
        return rows
    scale = inv(lead)
    out = []
    for value in rows:
        new = 0
        for l in range(lanes):
            new |= mul((value >> (10 * l)) & 0x3FF, scale) << (10 * l)
        out.append(new)
    return out


def check(args):
    lanes = args.lanes
    beats_per_kind = (RANKS + lanes - 1) // lanes
    expected = []
    with open(os.path.join(args.out, "expected.txt")) as expected_file:
        for line in expected_file:
            words = line.split()
            if words[0] == "case":
                info = dict(zip(words[0::2], words[1::2]))
                expected.append(dict(info=info, lrp=[], rows=[]))
            elif words[0] == "lrp":
                expected[-1]["lrp"].append((int(words[2]), int(words[3])))
            elif words[0] == "row":
                expected[-1]["rows"].append(int(words[2], 16))
    observed = []
    pending = []
    with open(os.path.join(args.out, "observed.txt")) as observed_file:
        for line in observed_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "case":
                observed.append(dict(info=dict(zip(words[0::2], words[1::2])), beats=pending))
                pending = []
            elif words[0] == "beat":
                pending.append((int(words[1]), int(words[2]), int(words[3]),
                                int(words[4]), int(words[5], 16)))
    failures = 0
    if len(observed) != len(expected):
        print("FAIL cases observed %d expected %d" % (len(observed), len(expected)))
        failures += 1
    total_constraints = 0
    total_cycles = 0
    for index, (want, got) in enumerate(zip(expected, observed)):
        problems = []
        beats = got["beats"]
        if len(beats) != 2 * beats_per_kind + 32:
            problems.append("beat count %d" % len(beats))
        else:
            for n in range(2 * beats_per_kind):
                kind, _, _, last, data = beats[n]
                field = 0 if n < beats_per_kind else 1
                if kind != field or last:
                    problems.append("beat %d kind %d last %d" % (n, kind, last))
                base = (n % beats_per_kind) * lanes
                for l in range(lanes):
                    rank = base + l
                    value_expected = want["lrp"][rank][field] if rank < RANKS else 0
                    if (data >> (10 * l)) & 0x3FF != value_expected:
                        problems.append("beat %d lane %d" % (n, l))
            rows = []
            for k in range(32):
                kind, zdeg, row, last, data = beats[2 * beats_per_kind + k]
                if kind != 2 or zdeg != k // 8 or row != k % 8 or last != (k == 31):
                    problems.append("row beat %d tags %d %d %d %d" % (k, kind, zdeg, row, last))
                rows.append(data)
            if normalize(rows, lanes) != normalize(want["rows"], lanes):
                bad = [k for k, (u, v) in enumerate(zip(normalize(rows, lanes), normalize(want["rows"], lanes))) if u != v]
                problems.append("Q differs in rows %s" % bad[:8])
        passes = int(got["info"].get("passes", -1))
        bubbles = int(got["info"].get("bubbles", -1))
        rows_sum = int(got["info"].get("rows", -1))
        constraints_count = int(want["info"]["constraints"])
        # Passes without a point are the final pass and, when the record
        # reads starve, bubbles. Row counts are exact only without bubbles.
        if passes - bubbles != constraints_count:
            problems.append("passes with a point %d, constraints %d" % (passes - bubbles, constraints_count))
        if bubbles == min(1, constraints_count):
            if passes != int(want["info"]["passes"]) or rows_sum != int(want["info"]["rows"]):
                problems.append("passes %d rows %d, expected %s and %s" % (
                    passes, rows_sum, want["info"]["passes"], want["info"]["rows"]))
        cycles = int(got["info"].get("cycles", -1))
        pass_cycles = int(got["info"].get("pass_cycles", -1))
        total_constraints += constraints_count
        total_cycles += cycles
        per = pass_cycles / constraints_count if constraints_count else 0.0
        print("case %d %-7s constraints %3d zero %2d max_x %3d passes %3d bubbles %3d rows %4d pass_cycles %5d "
              "cycles %5d per_constraint %.2f %s" % (
                  index, want["info"]["kind"], constraints_count, int(want["info"]["zero"]),
                  int(want["info"]["max_x"]), passes, bubbles, rows_sum, pass_cycles, cycles, per,
                  "PASS" if not problems else "FAIL " + "; ".join(problems[:4])))
        if problems:
            failures += 1
    print("RESULT %s cases %d failures %d" % ("PASS" if failures == 0 else "FAIL", len(expected), failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["generate", "model", "check"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kinds", default="random,curve,curve,budget,zero,random,empty,curve")
    parser.add_argument("--cases", default="workload,noise,backtoback,framing,asd_beats_hd,failures,budget")
    args = parser.parse_args()
    if args.command == "generate":
        generate(args)
        return 0
    if args.command == "model":
        return model_vectors(args)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
