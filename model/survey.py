#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# survey.py -- interpolation and factorization figures over many words
# ----------------------------------------------------------------------------

import argparse
import random
import time

import asd
import channel
import rs

SHAPES = [
    ("flagged 16-20 LRP, 0-2 reliable", lambda rng: dict(lrp_errors=rng.randrange(16, 21),
                                                         lrp_second_wrong=rng.randrange(0, 2),
                                                         reliable_errors=rng.randrange(0, 3))),
    ("flagged 20-26 LRP, 0-4 reliable", lambda rng: dict(lrp_errors=rng.randrange(20, 27),
                                                         lrp_second_wrong=rng.randrange(0, 6),
                                                         reliable_errors=rng.randrange(0, 5))),
    ("few errors 0-8", lambda rng: dict(lrp_errors=rng.randrange(0, 9),
                                        reliable_errors=rng.randrange(0, 2))),
]


def edge_words(rng):
    words = []

    # error-free word: every z_hard is zero
    c = channel.random_codeword(rng)
    reliability = [rng.randrange(64) for _ in range(rs.N)]
    second = [(v + 1) % 1024 for v in c]
    words.append(("error-free codeword", c, second, reliability))

    # every reliability equal, ties broken by stream index
    word = channel.flagged_word(rng, 16, 0, 1)
    words.append(("equal reliabilities", word["hard"], word["second"], [0] * rs.N))

    # second choice equal to hard everywhere
    word = channel.flagged_word(rng, 16, 0, 0)
    words.append(("second = hard", word["hard"], list(word["hard"]), word["reliability"]))

    # random symbols, no codeword near
    hard = [rng.randrange(1024) for _ in range(rs.N)]
    second = [rng.randrange(1024) for _ in range(rs.N)]
    words.append(("random symbols", hard, second, [rng.randrange(64) for _ in range(rs.N)]))

    # all reliabilities 63: second points carry the smallest weight
    word = channel.flagged_word(rng, 16, 0, 0)
    words.append(("reliability 63", word["hard"], word["second"], [63] * rs.N))
    return words


def summarize(label, results):
    decoded = sum(1 for r in results if not r["failure"])
    rows = {lanes: max(max(r["stats"]["rows"][lanes]) for r in results) for lanes in asd.LANES_OPTIONS}
    cycles = {lanes: max(asd.interpolation_cycles(r["stats"]["rows"][lanes]) for r in results)
              for lanes in asd.LANES_OPTIONS}
    extent = {lanes: max(asd.interpolation_cycles(r["stats"]["extent"][lanes]) for r in results)
              for lanes in asd.LANES_OPTIONS}
    stats = [r["stats"] for r in results]
    print("%-34s %4d %4d  G %2d/%2d/%2d  cycles %4d/%4d/%4d  extent %4d/%4d/%4d  x-deg %2d  "
          "RR levels %2d paths %d searches %2d shift %2d  cand %d" % (
              label, len(results), decoded,
              rows[12], rows[16], rows[18], cycles[12], cycles[16], cycles[18],
              extent[12], extent[16], extent[18],
              max(s["max_x_degree"] for s in stats), max(s["rr_levels"] for s in stats),
              max(s["rr_paths"] for s in stats), max(s["rr_searches"] for s in stats),
              max(s["rr_max_shift"] for s in stats), max(s["candidates"] for s in stats)))


# ----------------------------------------------------------------------------
# derived bounds
# ----------------------------------------------------------------------------

def multiplicity_sum_bound(budget, max_multiplicity, lrps=30):
    """Largest sum over LRPs of max(m_hard, m_second) within the cost budget."""
    best = [[-1] * (budget + 1) for _ in range(lrps + 1)]
    best[0][0] = 0
    for n in range(lrps):
        for spent in range(budget + 1):
            if best[n][spent] < 0:
                continue
            for mu in range(max_multiplicity + 1):
                cost = spent + mu * (mu + 1) // 2
                if cost <= budget:
                    best[n + 1][cost] = max(best[n + 1][cost], best[n][spent] + mu)
    return max(best[lrps])


def cycle_bound(lanes, budget=160, max_multiplicity=3):
    """Per constraint k, every leading x-degree is at most min(k, sum of mu)."""
    mu_sum = multiplicity_sum_bound(budget, max_multiplicity)
    total = 0
    for k in range(1, budget + 1):
        leading = min(k, mu_sum)
        rows = sum((leading + b) // lanes + 1 for b in range(asd.BANKS))
        total += asd.TURNAROUND + rows - 1 + asd.TAIL
    return mu_sum, total


# ----------------------------------------------------------------------------
# factorization estimate
# ----------------------------------------------------------------------------

LEVEL_LATENCY = 6


def factor_estimate(lanes=16, repeated=False):
    """Cycle estimate for three candidates; the datapath assumptions are the specification's."""
    def rows(columns):
        return asd.BANKS * -(-columns // lanes)

    def window(k):
        # t-columns of Q_k that still reach a_30
        return 3 * (30 - k) + 1 if repeated else 30 - k + 1

    load = 2 * -(-30 // lanes) + 32
    first = rows(window(0) + 2) + LEVEL_LATENCY
    path = sum(rows(window(k + 1)) + LEVEL_LATENCY for k in range(1, 30))
    searches = 2 * (-(-1024 // lanes) + LEVEL_LATENCY)
    berlekamp = 30 * 4
    chien = -(-rs.N // lanes) + LEVEL_LATENCY + 15 * 4
    lrp_values = 2 * -(-30 // lanes) + LEVEL_LATENCY + 30
    candidate = berlekamp + chien + lrp_values
    beats = 3 * (15 + 30 + 1) + 1
    total = load + first + 3 * path + searches + 3 * candidate + beats
    return [("load", load), ("level 0", first), ("levels 1 to 29, per path", path),
            ("root searches, at most two", searches), ("BM, per candidate", berlekamp),
            ("Chien and Forney, per candidate", chien), ("LRP values, per candidate", lrp_values),
            ("candidate beats", beats), ("total, three candidates", total)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--words", type=int, default=60)
    parser.add_argument("--seed", type=int, default=31)
    arguments = parser.parse_args()
    start = time.time()

    print("bounds at budget 160, max multiplicity 3")
    for lanes in asd.LANES_OPTIONS:
        mu_sum, cycles = cycle_bound(lanes)
        print("  lanes %2d  sum of mu %d  x-degree bound %d  region %d  cycle bound %d" % (
            lanes, mu_sum, mu_sum + 2, 8 * lanes - 1, cycles))

    for repeated in (False, True):
        print("factorization estimate, lanes 16, %s" % ("repeated roots" if repeated else "simple roots"))
        for label, cycles in factor_estimate(16, repeated):
            print("  %-34s %5d" % (label, cycles))

    print("%-34s %4s %4s  %-10s  %-20s  %-20s" % ("words", "n", "ok", "G 12/16/18", "cycles 12/16/18",
                                                  "extent 12/16/18"))
    rng = random.Random(arguments.seed)
    everything = []
    for label, shape in SHAPES:
        results = []
        for _ in range(arguments.words):
            word = channel.flagged_word(rng, same_second=rng.randrange(0, 3), **shape(rng))
            results.append(asd.decode(word["hard"], word["second"], word["reliability"]))
        summarize(label, results)
        everything += results

    for label, hard, second, reliability in edge_words(rng):
        result = asd.decode(hard, second, reliability)
        summarize(label, [result])
        everything.append(result)
    summarize("all", everything)
    print("%.1f s" % (time.time() - start))


if __name__ == "__main__":
    main()
