#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# dump.py -- intermediate values of a case for unit benches
# ----------------------------------------------------------------------------

import argparse
import os

import asd
import stream
from gf import div

LANES = asd.LANES


def lrp_words(result):
    words = []
    for record in result["records"]:
        rel = record["reliability"]
        value = (record["position"]
                 | record["hard"] << 10
                 | record["second"] << 20
                 | rel << 30
                 | record["z_hard"] << 36
                 | record["z_second"] << 46
                 | record["inv_p"] << 56
                 | record["locator"] << 66
                 | record["m_hard"] << 76
                 | record["m_second"] << 78)
        words.append(value)
    return words


def normalized_q(q):
    # Q is defined up to a nonzero factor, so the first nonzero coefficient is made 1
    first = next(c for component in q for c in component if c)
    return [[div(c, first) for c in component] for component in q]


def poly_beats(result):
    beats = []
    beat_count = -(-asd.LRP_COUNT // LANES)
    for kind, field in ((0, "position"), (1, "locator")):
        for n in range(beat_count):
            data = 0
            for lane in range(LANES):
                rank = n * LANES + lane
                if rank < asd.LRP_COUNT:
                    data |= result["records"][rank][field] << (10 * lane)
            beats.append((kind, 0, 0, data))
    q = normalized_q(result["q"])
    for b in range(asd.BANKS):
        for row in range(asd.REGION_ROWS):
            data = 0
            for lane in range(LANES):
                a = LANES * row + lane
                if a < len(q[b]):
                    data |= q[b][a] << (10 * lane)
            beats.append((2, b, row, data))
    lines = []
    for index, (kind, zdeg, row, data) in enumerate(beats):
        last = 1 if index == len(beats) - 1 else 0
        lines.append("%042x" % (last << 167 | kind << 165 | zdeg << 163 | row << 160 | data))
    return lines


def cand_beats(result):
    lines = []

    def beat(kind, index, position, value):
        lines.append("%07x" % (kind << 25 | index << 20 | position << 10 | value))

    for _, (corrections, z_candidate) in result["candidate_list"]:
        for position in sorted(corrections):
            beat(0, 0, position, corrections[position])
        for rank, z in enumerate(z_candidate):
            beat(1, rank, 0, z)
        beat(2, 0, 0, len(corrections))
    beat(3, 0, 0, len(result["candidate_list"]))
    return lines


def trace_lines(hard, second, reliability, config, result):
    records = result["records"]
    interpolator = asd.Interpolator()
    lines = ["# k rank point r s x z pivot wdeg0 wdeg1 wdeg2 wdeg3 G16"]
    k = 0
    for record in records:
        for point, m, z in (("hard", record["m_hard"], record["z_hard"]),
                            ("second", record["m_second"], record["z_second"])):
            for r in range(m):
                for s in range(m - r):
                    before = list(interpolator.wdeg)
                    interpolator.apply(record["locator"], z, r, s)
                    changed = [j for j in range(asd.BANKS) if interpolator.wdeg[j] != before[j]]
                    pivot = str(changed[0]) if changed else "-"
                    lines.append("%3d %2d %-6s %d %d %03x %03x %s %3d %3d %3d %3d %2d" % (
                        k, record["rank"], point, r, s, record["locator"], z, pivot,
                        *interpolator.wdeg, interpolator.rows[16][-1]))
                    k += 1
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="path prefix of a case, e.g. tests/cases/workload")
    parser.add_argument("--out", default="build/model/dump")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    beats = stream.read_input(arguments.case + "_in.hex")
    with open(arguments.case + "_cfg.hex") as handle:
        config = int(handle.read().split()[0], 16)
    name = os.path.basename(arguments.case)

    frame_number = 0
    for kind, data in stream.split_frames(beats):
        if kind == "good":
            hard, second, reliability = stream.unpack_frame(data)
            result = asd.decode(hard, second, reliability, config)
            for record in result["records"]:
                record["reliability"] = reliability[record["position"]]
            prefix = os.path.join(arguments.out, "%s_%d" % (name, frame_number))
            with open(prefix + "_lrp.hex", "w") as handle:
                handle.write("".join("%032x\n" % word for word in lrp_words(result)))
            with open(prefix + "_poly.hex", "w") as handle:
                handle.write("\n".join(poly_beats(result)) + "\n")
            with open(prefix + "_cand.hex", "w") as handle:
                handle.write("\n".join(cand_beats(result)) + "\n")
            with open(prefix + "_trace.txt", "w") as handle:
                handle.write("\n".join(trace_lines(hard, second, reliability, config, result)) + "\n")
            print("%s frame %d: status %02x" % (name, frame_number, result["status"]))
        frame_number += 1


if __name__ == "__main__":
    main()
