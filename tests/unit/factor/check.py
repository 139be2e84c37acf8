#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check.py -- compare dumped cand_ beats with the expected ones
# ----------------------------------------------------------------------------
"""Kind 0 beats of a candidate are compared as a set; the rest in order."""

import sys


def load(path):
    beats = {}
    cycles = {}
    with open(path) as f:
        for line in f:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields[0] == "C":
                cycles[int(fields[1])] = (int(fields[2]), int(fields[3]))
                continue
            poly, kind, index, position, value = (int(x) for x in fields)
            beats.setdefault(poly, []).append((kind, index, position, value))
    return beats, cycles


def canonical(beats):
    result = []
    corrections = []
    for beat in beats:
        if beat[0] == 0:
            corrections.append(beat)
        else:
            if corrections or beat[0] == 2:
                result.append(tuple(sorted(corrections)))
                corrections = []
            result.append(beat)
    return result


def main():
    expected, _ = load(sys.argv[1])
    actual, cycles = load(sys.argv[2])
    failures = 0
    for poly in sorted(expected):
        want = canonical(expected[poly])
        got = canonical(actual.get(poly, []))
        if want != got:
            failures += 1
            print("MISMATCH poly %d" % poly)
            print("  expected %s" % (want[-8:],))
            print("  actual   %s" % (got[-8:],))
        else:
            total, after = cycles.get(poly, (-1, -1))
            print("ok poly %2d  candidates %d  cycles %5d (after last beat %5d)"
                  % (poly, expected[poly][-1][3], total, after))
    extra = set(actual) - set(expected)
    if extra:
        failures += 1
        print("MISMATCH unexpected polys %s" % sorted(extra))
    if cycles:
        print("largest cycle count %d (after last beat %d)"
              % (max(c[0] for c in cycles.values()), max(c[1] for c in cycles.values())))
    if failures:
        print("FAIL %d of %d polynomials mismatch" % (failures, len(expected)))
    else:
        print("PASS %d of %d polynomials match" % (len(expected), len(expected)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
