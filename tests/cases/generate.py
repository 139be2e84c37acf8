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


def seeded_word(seed, config, accept, reliable_errors):
    """A word from a seed found by a model search, checked against its property."""
    rng = random.Random(seed)
    word = channel.flagged_word(rng, lrp_errors=rng.randrange(2, 12), reliable_errors=reliable_errors)
    if not accept(word, decode_word(word, config)):
        raise RuntimeError("seed %d no longer gives the expected word" % seed)
    return word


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
    return words, DEFAULT, "beyond reach, answered by failure records"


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
    return words, configs, ("one CONFIG line per frame: budget 100 with multiplicity 2, the default, "
                            "multiplicity 1 without second choices, budget 62, two words at budget 40 "
                            "(nested branch, repeated locator root), then 10 to 12 reliable errors "
                            "without second choices")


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


CASES = [
    ("workload", workload),
    ("noise", noise),
    ("backtoback", backtoback),
    ("framing", framing),
    ("asd_beats_hd", asd_beats_hd),
    ("failures", failures),
    ("budget", budget),
    ("reset", reset),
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
