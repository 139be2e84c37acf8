#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tb_score.py -- scorer vectors from the scoring rule
# ----------------------------------------------------------------------------
"""Write buffer images, candidate beats and expected results for tb_score.

Usage: tb_score.py OUTPUT_DIR [SEED]

Each case K gives caseK_buffer.hex (words 0..255 before scoring),
caseK_cand.hex (beats {kind[26:25], index[24:20], position[19:10],
value[9:0]}) and caseK_expect.hex (words 0..135 and 167 after scoring).
cases.txt holds the number of cases. The LRP records carry random z
values, because the scoring rule does not depend on them being consistent.
"""
import pathlib
import random
import sys

POLY = 0x409


def gf_mul(a, b):
    product = 0
    for bit in range(10):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in range(19, 9, -1):
        if (product >> bit) & 1:
            product ^= POLY << (bit - 10)
    return product


def word_of(position):
    index = 543 - position
    return index >> 2, index & 3


def make_received(rng):
    received = []
    for _ in range(544):
        hard = rng.randrange(1024)
        second = hard if rng.random() < 0.05 else rng.randrange(1024)
        received.append([hard, second, rng.randrange(64)])
    return received


def make_records(rng, received):
    positions = rng.sample(range(544), 30)
    records = []
    for position in positions:
        hard, second, reliability = received[543 - position]
        z_hard = rng.randrange(1024)
        if second == hard:
            z_second = z_hard
        else:
            z_second = rng.randrange(1024)
            while z_second == z_hard:
                z_second = rng.randrange(1024)
        inverse = rng.randrange(1, 1024)
        records.append(dict(position=position, hard=hard, second=second, rel=reliability,
                            z_hard=z_hard, z_second=z_second, inv_p=inverse))
    return records


def make_candidate(rng, received, records, errors, style):
    lrp_positions = {r["position"] for r in records}
    reliable = [p for p in range(544) if p not in lrp_positions]
    if style == "same_word":
        base = rng.choice([p for p in reliable if p >= 3 and all(q not in lrp_positions for q in range(p - 3, p + 1))])
        chosen = list(range(base - min(errors, 4) + 1, base + 1))
        chosen += rng.sample([p for p in reliable if p not in chosen], errors - len(chosen))
    else:
        chosen = rng.sample(reliable, errors)
    corrections = []
    for position in chosen:
        hard, second, _ = received[543 - position]
        if style == "single64":
            value = rng.randrange(1, 1024)
            while hard ^ value == second:
                value = rng.randrange(1, 1024)
        elif rng.random() < 0.4 and second != hard:
            value = hard ^ second
        else:
            value = rng.randrange(1, 1024)
        corrections.append((position, value))
    lrp_values = []
    for record in records:
        pick = rng.random()
        if style in ("psi", "single64") or pick < 0.5:
            lrp_values.append(record["z_hard"])
        elif pick < 0.8:
            lrp_values.append(record["z_second"])
        else:
            lrp_values.append(rng.randrange(1024))
    return corrections, lrp_values


def score(received, records, candidate):
    corrections, lrp_values = candidate
    changes = {}
    for position, value in corrections:
        changes[position] = received[543 - position][0] ^ value
    for record, z_cand in zip(records, lrp_values):
        if z_cand == record["z_hard"]:
            symbol = record["hard"]
        elif z_cand == record["z_second"]:
            symbol = record["second"]
        else:
            symbol = record["hard"] ^ gf_mul(record["z_hard"] ^ z_cand, record["inv_p"])
        changes[record["position"]] = symbol
    cost = 0
    changed = 0
    for position, symbol in changes.items():
        hard, second, reliability = received[543 - position]
        if symbol != hard:
            changed += 1
            cost += reliability if symbol == second else 64
    return cost, changed, changes


def buffer_words(rng, received, records):
    words = [0] * 256
    for beat in range(136):
        word = 0
        for symbol in range(4):
            hard, second, reliability = received[4 * beat + symbol]
            word |= (hard | second << 10 | reliability << 20) << (26 * symbol)
        words[beat] = word
    for rank, record in enumerate(records):
        words[136 + rank] = (record["position"] | record["hard"] << 10 | record["second"] << 20
                             | record["rel"] << 30 | record["z_hard"] << 36
                             | record["z_second"] << 46 | record["inv_p"] << 56
                             | rng.randrange(1 << 14) << 66)
    words[166] = 0x7A0
    for address in range(168, 256):
        words[address] = rng.getrandbits(128)
    return words


def beats_of(candidates, rng):
    beats = []
    for corrections, lrp_values in candidates:
        for position, value in corrections:
            beats.append((0, 0, position, value))
        for rank, z_cand in enumerate(lrp_values):
            beats.append((1, rank, rng.randrange(1024), z_cand))
        beats.append((2, 0, 0, len(corrections)))
    beats.append((3, 0, 0, len(candidates)))
    return beats


def main():
    out = pathlib.Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 7
    rng = random.Random(seed)
    plans = [
        [(3, "random")],
        [(6, "random"), (2, "random"), (9, "random")],
        [(1, "single64"), (1, "single64"), (1, "single64")],
        [],
        [(0, "psi")],
        [(15, "same_word"), (1, "random")],
        [(0, "random"), (15, "random"), (7, "same_word")],
        [(15, "same_word")],
        [(14, "random"), (15, "same_word")],
    ]
    for _ in range(9):
        plans.append([(rng.randrange(16), rng.choice(["random", "same_word", "psi"]))
                      for _ in range(rng.randrange(4))])
    for case, plan in enumerate(plans):
        received = make_received(rng)
        records = make_records(rng, received)
        candidates = [make_candidate(rng, received, records, max(errors, 4) if style == "same_word" else errors, style)
                      for errors, style in plan]
        words = buffer_words(rng, received, records)
        scores = [score(received, records, c) for c in candidates]
        best = None
        for number, (cost, _, _) in enumerate(scores):
            if best is None or cost < scores[best][0]:
                best = number
        expect = list(words[:136])
        if best is None:
            result = 0x01
        else:
            _, changed, changes = scores[best]
            for position, symbol in changes.items():
                beat, lane = word_of(position)
                expect[beat] &= ~(0x3FF << (26 * lane))
                expect[beat] |= symbol << (26 * lane)
            status = len(candidates[best][0]) << 4 | len(candidates) << 2
            result = changed << 8 | status
        expect.append(result)
        (out / f"case{case}_buffer.hex").write_text("".join(f"{w:032x}\n" for w in words))
        beats = beats_of(candidates, rng)
        (out / f"case{case}_cand.hex").write_text(
            "".join(f"{k << 25 | i << 20 | p << 10 | v:07x}\n" for k, i, p, v in beats)
            + "7ffffff\n")
        (out / f"case{case}_expect.hex").write_text("".join(f"{w:032x}\n" for w in expect))
        costs = " ".join(str(s[0]) for s in scores)
        print(f"case {case}: candidates {len(candidates)} costs [{costs}] best {best} result {result:05x}")
    (out / "cases.txt").write_text(f"{len(plans):x}\n")


if __name__ == "__main__":
    main()
