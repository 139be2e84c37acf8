#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# generate.py -- top-level testbench cases from the reference model
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import asd
import channel
import gf
import rs
import stream

DEFAULT = asd.DEFAULT_CONFIG
BUDGET_CONFIG = 100 | (2 << 8) | (1 << 12)
SINGLE_CONFIG = 160 | (1 << 8)
LOW_CONFIG = 62 | (3 << 8) | (1 << 12)
SMALL_CONFIG = 40 | (2 << 8) | (1 << 12)
HARD_ONLY_CONFIG = 160 | (3 << 8)
SIMPLE_CONFIG = 160 | (1 << 8) | (1 << 12)
BANK0_CONFIG = 158 | (3 << 8) | (1 << 12)
DOUBLE_CONFIG = 120 | (2 << 8) | (1 << 12)
COMMAND = "python3 tests/cases/generate.py"


# ----------------------------------------------------------------------------
# word selection
# ----------------------------------------------------------------------------

def decode_word(word, config):
    return asd.decode(word["hard"], word["second"], word["reliability"], config)


def decodes(word, result):
    return (not result["failure"]) and result["word"] == word["codeword"]


def interpolation_cycles(result):
    return asd.interpolation_cycles(result["stats"]["rows"][16])


def pick(rng, config, accept, tries, **shape):
    """Draws words of one shape until one is accepted; keeps the slowest of `tries`."""
    best = None
    attempts = 0
    while True:
        attempts += 1
        if attempts > 200:
            raise RuntimeError("no acceptable word for %r" % (shape,))
        word = channel.flagged_word(rng, **shape)
        result = decode_word(word, config)
        if not accept(word, result):
            continue
        if best is None or interpolation_cycles(result) > interpolation_cycles(best[1]):
            best = (word, result)
        tries -= 1
        if tries == 0:
            return best[0]


def full_cost_decodable(word, result):
    return result["stats"]["cost"] == 160 and decodes(word, result)


def beyond_reach(word, result):
    return result["failure"]


def beats_hard_decision(word, result):
    hard_word, _ = rs.hard_decode(word["hard"])
    return hard_word != word["codeword"] and decodes(word, result)


def nested_branch(word, result):
    # Series come in search order, so the second one is reached only by
    # backtracking to the level-2 branch while the level-1 root still waits.
    series = result["series"]
    accepted = [s for s, _ in result["candidate_list"]]
    return (len(series) == 3 and series[0][0] == series[1][0] != series[2][0]
            and accepted == [series[1]] and decodes(word, result))


def repeated_locator_root(word, result):
    for series in result["series"]:
        connection, length = rs.berlekamp_massey(series)
        roots = sum(1 for i in range(rs.N) if gf.poly_eval(connection, asd.locator_inverse(i)) == 0)
        if 0 < roots < length:
            return decodes(word, result)
    return False


def last_discrepancies(word, config):
    """Discrepancy of each bank at the last constraint, and the weighted degrees before it."""
    budget, max_multiplicity, second_enable = asd.effective_config(config)
    reliability = word["reliability"]
    records, _ = asd.reencode(word["hard"], word["second"], asd.select_lrp(reliability))
    asd.assign_multiplicities(records, reliability, budget, max_multiplicity, second_enable)
    constraints = asd.constraint_list(records)
    interpolator = asd.interpolate(constraints[:-1])
    x, z, r, s = constraints[-1]
    x_powers = [(a * asd.LOG[x]) % asd.ORDER for a in range(asd.CAPACITY)]
    deltas = [interpolator.discrepancy(j, asd.LOG[x], x_powers, z, r, s) for j in range(asd.BANKS)]
    return deltas, list(interpolator.wdeg)


def equal_last_discrepancy(word, result):
    if not (result["failure"] and result["stats"]["q_bank"] == 0):
        return False
    deltas, wdeg = last_discrepancies(word, BANK0_CONFIG)
    active = [j for j in range(asd.BANKS) if deltas[j]]
    if 0 not in active:
        return False
    pivot = min(active, key=lambda j: (wdeg[j], j))
    return pivot != 0 and deltas[pivot] == deltas[0]


def seeded_word(seed, config, accept, reliable_errors):
    """A word from a seed found by a model search, checked against its property."""
    rng = random.Random(seed)
    word = channel.flagged_word(rng, lrp_errors=rng.randrange(2, 12), reliable_errors=reliable_errors)
    if not accept(word, decode_word(word, config)):
        raise RuntimeError("seed %d no longer gives the expected word" % seed)
    return word


# ----------------------------------------------------------------------------
# words built around a chosen Q
# ----------------------------------------------------------------------------

# At each LRP the hard symbol sets z_hard and the second choice sets z_second
# (section 3.3), so the points can be put on chosen curves. With enough points
# on few curves, Q is the product of those curves and nothing of lower order.

def other_symbol(rng, *avoid):
    while True:
        value = rng.randrange(1024)
        if value not in avoid:
            return value


def open_word(rng, error_count, lrp_reliability, error_reliability):
    """A codeword with errors at reliable positions, two in each residue of the
    position mod 8, and the LRP records of the word. place_points sets the LRP symbols."""
    codeword = channel.random_codeword(rng)
    positions = list(range(rs.N))
    rng.shuffle(positions)
    lrp = positions[:asd.LRP_COUNT]
    reliable = positions[asd.LRP_COUNT:]

    reliability = [rng.randrange(40, 64) for _ in range(rs.N)]
    for i in lrp:
        reliability[i] = rng.randrange(*lrp_reliability)
    errors = []
    for residue in range(8):
        errors += rng.sample([i for i in reliable if i % 8 == residue], 2)
    errors = errors[:error_count]

    hard = list(codeword)
    second = [other_symbol(rng, value) for value in codeword]
    for i in errors:
        hard[i] = other_symbol(rng, codeword[i])
        second[i] = codeword[i]
        reliability[i] = rng.randrange(*error_reliability)

    word = {"codeword": codeword, "hard": hard, "second": second, "reliability": reliability,
            "reliable_errors": sorted(errors)}
    records, _ = asd.reencode(hard, second, asd.select_lrp(reliability))
    return word, records


def psi_value(record):
    return record["hard"] ^ gf.mul(record["z_hard"], record["inv_p"])


def sent_z(word, records):
    """z of the sent codeword at each LRP, on the curve w / Lambda of its errors."""
    return [gf.mul(word["codeword"][r["position"]] ^ psi_value(r), r["p_prime"]) for r in records]


def place_points(word, records, hard_z, second_z):
    """Sets the LRP symbols so that the points have these z. None leaves no second point."""
    for record, z_hard, z_second in zip(records, hard_z, second_z):
        i = record["position"]
        word["hard"][i] = psi_value(record) ^ gf.mul(z_hard, record["inv_p"])
        if z_second is None:
            word["second"][i] = word["hard"][i]
        else:
            word["second"][i] = word["hard"][i] ^ gf.mul(z_hard ^ z_second, record["inv_p"])
    return word


def q_degrees(result):
    return [len(component) - 1 for component in result["q"]]


def locator_roots(series):
    connection, _ = rs.berlekamp_massey(series)
    return [i for i in range(rs.N) if gf.poly_eval(connection, asd.locator_inverse(i)) == 0]


def checked(word, config, accept, what):
    if not accept(word, decode_word(word, config)):
        raise RuntimeError("the word with %s no longer has it" % what)
    return word


def linear_top_word(rng):
    # Hard points on the sent codeword's curve, second points on the lines
    # z = A(x) and z = B(x). Q = (L z + W)(z + A)(z + B) has its top x-degree
    # in the z coefficient alone, so zero is a simple root of Qt(0, z).
    word, records = open_word(rng, 1, (1, 21), (24, 40))
    lines = [(rng.randrange(1, 1024), rng.randrange(1024)) for _ in range(2)]
    second_z = []
    for rank, record in enumerate(records):
        slope, offset = lines[rank % 2]
        second_z.append(gf.mul(slope, record["locator"]) ^ offset)
    place_points(word, records, sent_z(word, records), second_z)

    def accept(w, r):
        degrees = q_degrees(r)
        return decodes(w, r) and degrees[1] > max(degrees[0], degrees[2], degrees[3])
    return checked(word, SIMPLE_CONFIG, accept, "the top x-degree in q_1 alone")


def lrp_root_word(rng):
    # Hard points on z = v / (x + X_j) for the LRP j of rank 7 and at z = 0 at
    # j itself, second points at z = 0. Q = z^2 ((x + X_j) z + v), whose series
    # with the locator 1 + X_j t passes the root count and must be rejected.
    word, records = open_word(rng, 0, (1, 21), (24, 40))
    pole = records[7]["locator"]
    value = rng.randrange(1, 1024)
    hard_z = [0 if r["locator"] == pole else gf.div(value, r["locator"] ^ pole) for r in records]
    second_z = [None if r["locator"] == pole else 0 for r in records]
    place_points(word, records, hard_z, second_z)
    lrp = {r["position"] for r in records}

    def accept(w, r):
        rejected = [s for s in r["series"] if any(i in lrp for i in locator_roots(s))]
        return decodes(w, r) and len(rejected) == 1
    return checked(word, SIMPLE_CONFIG, accept, "a locator root at an LRP")


def fifteen_errors_word(rng):
    # 15 reliable errors, in every residue mod 8 so that each lane of the
    # eight-wide zero scan meets a root. Hard points at multiplicity 2 on the
    # sent codeword's curve and second points at z = 0 give Q = z (L z + W)^2,
    # so psi and the sent codeword are both candidates and the cheaper sent
    # codeword goes out.
    word, records = open_word(rng, 15, (15, 21), (21, 24))
    place_points(word, records, sent_z(word, records), [0] * asd.LRP_COUNT)

    def accept(w, r):
        return decodes(w, r) and r["corrected_reliable"] == 15 and r["stats"]["candidates"] == 2
    return checked(word, DOUBLE_CONFIG, accept, "15 reliable errors")


# ----------------------------------------------------------------------------
# cases
# ----------------------------------------------------------------------------

def frame_beats(word):
    data = stream.pack_frame(word["hard"], word["second"], word["reliability"])
    return [(b == len(data) - 1, value) for b, value in enumerate(data)]


def workload():
    rng = random.Random(1001)
    shapes = [(16, 0, 0), (17, 1, 1), (18, 0, 2), (16, 0, 1), (19, 1, 0), (17, 0, 2), (18, 1, 1)]
    words = []
    for lrp_errors, wrong, reliable in shapes:
        words.append(pick(rng, DEFAULT, full_cost_decodable, 3, lrp_errors=lrp_errors,
                          lrp_second_wrong=wrong, reliable_errors=reliable))
    return words, DEFAULT, "seven back-to-back decodable flagged codewords at cost 160"


def noise():
    rng = random.Random(2002)
    words = []
    kinds = [True, False, True, True, False, True, False, True]
    for decodable in kinds:
        while True:
            shape = {
                "lrp_errors": rng.randrange(14, 27),
                "lrp_second_wrong": rng.randrange(0, 6),
                "reliable_errors": rng.randrange(0, 4),
                "same_second": rng.randrange(0, 3),
            }
            shape["lrp_second_wrong"] = min(shape["lrp_second_wrong"], shape["lrp_errors"])
            word = channel.flagged_word(rng, **shape)
            result = decode_word(word, DEFAULT)
            if decodable and decodes(word, result):
                break
            if not decodable and result["failure"]:
                break
        words.append(word)
    return words, DEFAULT, "eight random flagged codewords, five decodable and three beyond reach"


def backtoback():
    rng = random.Random(3003)
    words = [
        pick(rng, DEFAULT, full_cost_decodable, 1, lrp_errors=17, reliable_errors=1),
        pick(rng, DEFAULT, full_cost_decodable, 1, lrp_errors=18, lrp_second_wrong=1),
    ]
    return words, DEFAULT, "two decodable codewords sent back to back from idle"


def asd_beats_hd():
    rng = random.Random(4004)
    words = [
        pick(rng, DEFAULT, beats_hard_decision, 1, lrp_errors=16, reliable_errors=2),
        pick(rng, DEFAULT, beats_hard_decision, 1, lrp_errors=14, reliable_errors=2),
        pick(rng, DEFAULT, beats_hard_decision, 1, lrp_errors=20, reliable_errors=1),
    ]
    return words, DEFAULT, "beyond hard-decision reach, errors at LRPs and at reliable positions"


def failures():
    rng = random.Random(5005)
    words = [
        pick(rng, DEFAULT, beyond_reach, 1, lrp_errors=26, lrp_second_wrong=6, reliable_errors=3),
        pick(rng, DEFAULT, beyond_reach, 1, lrp_errors=18, reliable_errors=6),
    ]

    # With every discrepancy nonzero the four weighted degrees end equal when
    # the cost is 2 mod 4, so Q is bank 0. Its top monomial then has no z, and
    # no series exists (the x-degree of Q(x, z) is that of q_0 for any z of
    # negative degree).
    in_bank0 = lambda w, r: (r["failure"] and r["stats"]["q_bank"] == 0
                             and r["stats"]["series"] == 0)
    words.append(pick(rng, BANK0_CONFIG, in_bank0, 1,
                      lrp_errors=26, lrp_second_wrong=6, reliable_errors=3))

    # Q in bank 0 again, and at the last constraint bank 0 and the pivot have
    # equal discrepancies, so the coefficients of bank 0's last update add up
    # to zero. A row of Q updated once more with them during the read-out
    # would reach the factorization as zero. About one such word in 800 of
    # this shape, so the seed comes from a model search.
    word = channel.flagged_word(random.Random(20564), lrp_errors=26, lrp_second_wrong=6, reliable_errors=3)
    words.append(checked(word, BANK0_CONFIG, equal_last_discrepancy,
                         "equal discrepancies of bank 0 and the pivot at the last constraint"))
    return words, [DEFAULT, DEFAULT, BANK0_CONFIG, BANK0_CONFIG], (
        "beyond reach, answered by failure records, the third and fourth at budget 158 with Q in bank 0")


def budget():
    # Each of the first two frames decodes differently under the other frame's
    # CONFIG, so a frame that took the value written while it was in flight
    # gives another output.
    rng = random.Random(6006)
    only_at_default = lambda w, r: decodes(w, r) and decode_word(w, BUDGET_CONFIG)["failure"]
    not_at_default = lambda w, r: r["failure"] and decodes(w, decode_word(w, DEFAULT))
    words = [
        pick(rng, BUDGET_CONFIG, not_at_default, 1, lrp_errors=18, reliable_errors=4, lrp_second_wrong=3),
        pick(rng, DEFAULT, only_at_default, 1, lrp_errors=18, reliable_errors=4, lrp_second_wrong=3),
        pick(rng, BUDGET_CONFIG, lambda w, r: decodes(w, r), 1, lrp_errors=12, reliable_errors=1),
        pick(rng, SINGLE_CONFIG, lambda w, r: True, 1, lrp_errors=8),
    ]
    configs = [BUDGET_CONFIG, DEFAULT, BUDGET_CONFIG, SINGLE_CONFIG]

    # budget 62 has bit 6 clear, and the word fails at 62 + 64
    not_at_126 = lambda w, r: decodes(w, r) and decode_word(w, LOW_CONFIG | 64)["failure"]
    words.append(pick(rng, LOW_CONFIG, not_at_126, 1, lrp_errors=20, reliable_errors=3, lrp_second_wrong=6))
    configs.append(LOW_CONFIG)

    # a candidate behind a nested branch, and a series whose locator has a repeated root
    words.append(seeded_word(305366, SMALL_CONFIG, nested_branch, 1))
    words.append(seeded_word(200466, SMALL_CONFIG, repeated_locator_root, 1))
    configs += [SMALL_CONFIG, SMALL_CONFIG]

    # 10 to 12 errors at reliable positions, in reach only without second choices
    hard_only = lambda w, r: decodes(w, r) and decode_word(w, DEFAULT)["failure"]
    for lrp_errors, reliable_errors in [(1, 12), (3, 11), (2, 10)]:
        words.append(pick(rng, HARD_ONLY_CONFIG, hard_only, 1,
                          lrp_errors=lrp_errors, reliable_errors=reliable_errors))
        configs.append(HARD_ONLY_CONFIG)

    # points placed on chosen curves
    shapes = random.Random(6106)
    words += [linear_top_word(shapes), lrp_root_word(shapes), fifteen_errors_word(shapes)]
    configs += [SIMPLE_CONFIG, SIMPLE_CONFIG, DOUBLE_CONFIG]
    return words, configs, ("one CONFIG line per frame: budget 100 with multiplicity 2, the default, "
                            "multiplicity 1 without second choices, budget 62, two words at budget 40 "
                            "(nested branch, repeated locator root), 10 to 12 reliable errors "
                            "without second choices, then three words with points placed on chosen "
                            "curves (top x-degree of Q in q_1 alone, a locator root at an LRP, "
                            "15 reliable errors)")


def reset():
    rng = random.Random(6006)
    words = [
        pick(rng, BUDGET_CONFIG, lambda w, r: decodes(w, r), 1, lrp_errors=16),
        pick(rng, BUDGET_CONFIG, lambda w, r: decodes(w, r), 1, lrp_errors=12, reliable_errors=1),
    ]
    return words, BUDGET_CONFIG, "two codewords at one non-default CONFIG (budget 100, multiplicity 2), for the reset runs"


def framing():
    rng = random.Random(7007)
    good = [pick(rng, DEFAULT, full_cost_decodable, 1, lrp_errors=16, reliable_errors=1) for _ in range(4)]
    filler = channel.flagged_word(rng, lrp_errors=16)
    filler_data = stream.pack_frame(filler["hard"], filler["second"], filler["reliability"])

    beats = []
    # short frame, sym_last on beat 60
    beats += [(b == 59, filler_data[b]) for b in range(60)]
    beats += frame_beats(good[0])
    # long frame, sym_last on beat 150; beats 137 to 150 are dropped
    beats += [(b == 149, filler_data[b % 136]) for b in range(150)]
    beats += frame_beats(good[1])
    # missing sym_last; the next frame's sym_last ends the drop
    beats += [(False, value) for value in filler_data]
    beats += frame_beats(good[2])
    beats += frame_beats(good[3])
    description = ("short frame, long frame, missing sym_last, "
                   "each followed by a good codeword (the one after the missing sym_last is dropped)")
    return beats, DEFAULT, description


def short_frames():
    rng = random.Random(8008)
    filler = channel.flagged_word(rng, lrp_errors=16)
    data = stream.pack_frame(filler["hard"], filler["second"], filler["reliability"])
    beats = [(b == 2, data[b]) for b in range(3)]
    beats += [(b == 11, data[b]) for b in range(12)]
    return beats, DEFAULT, "two short frames (sym_last on beats 3 and 12), for the counter reads across a core reset"


CASES = [
    ("workload", workload),
    ("noise", noise),
    ("backtoback", backtoback),
    ("framing", framing),
    ("asd_beats_hd", asd_beats_hd),
    ("failures", failures),
    ("budget", budget),
    ("reset", reset),
    ("short_frames", short_frames),
]


# ----------------------------------------------------------------------------
# output
# ----------------------------------------------------------------------------

def describe(frame):
    if frame["kind"] == "framing":
        return "framing  status 03"
    stats = frame["result"]["stats"]
    cycles = "/".join(str(asd.interpolation_cycles(stats["rows"][lanes])) for lanes in asd.LANES_OPTIONS)
    return ("status %02x  cost %3d  G16 max %2d  cycles 12/16/18 %s  x-degree %2d  "
            "RR levels %2d paths %d searches %d  candidates %d" % (
                frame["status"], stats["cost"], max(stats["rows"][16]), cycles,
                stats["max_x_degree"], stats["rr_levels"], stats["rr_paths"], stats["rr_searches"],
                stats["candidates"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=HERE)
    arguments = parser.parse_args()

    index = [
        "# Testbench cases, generated by '%s' from the reference model in model/." % COMMAND,
        "# Every NAME_in.hex, NAME_out.hex and NAME_cfg.hex in this folder is generated by it as well.",
        "# name          frames  failures  cost per frame                           description",
    ]
    for name, build in CASES:
        content, config, description = build()
        if content and isinstance(content[0], dict):
            beats = []
            for word in content:
                beats += frame_beats(word)
        else:
            beats = content
        output, frames = stream.run(beats, config)

        stream.write_input(os.path.join(arguments.out, name + "_in.hex"), beats)
        stream.write_output(os.path.join(arguments.out, name + "_out.hex"), output)
        stream.write_config(os.path.join(arguments.out, name + "_cfg.hex"), config)

        failures_count = sum(1 for frame in frames if frame["status"] & 1)
        costs = ",".join(str(frame["result"]["stats"]["cost"]) if frame["kind"] == "good" else "-"
                         for frame in frames)
        index.append("%-15s %6d  %8d  %-40s %s" % (name, len(frames), failures_count, costs, description))
        shown = " ".join("%08x" % value for value in ([config] if isinstance(config, int) else config))
        print("%s: %d input beats, %d output beats, CONFIG %s" % (name, len(beats), len(output), shown))
        for number, frame in enumerate(frames):
            print("  frame %d  %s" % (number, describe(frame)))

    with open(os.path.join(arguments.out, "cases.txt"), "w") as handle:
        handle.write("\n".join(index) + "\n")


if __name__ == "__main__":
    main()
