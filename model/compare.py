#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare.py -- case file against a fresh model run
# ----------------------------------------------------------------------------

import argparse
import sys

import stream


def compare(prefix):
    beats = stream.read_input(prefix + "_in.hex")
    with open(prefix + "_cfg.hex") as handle:
        config = [int(word, 16) for word in handle.read().split()]
    expected = stream.read_output(prefix + "_out.hex")
    output, frames = stream.run(beats, config)
    for index, (got, want) in enumerate(zip(output, expected)):
        if got != want:
            return "beat %d: model %d %012x, file %d %012x" % (index, got[0], got[1], want[0], want[1])
    if len(output) != len(expected):
        return "model gives %d beats, file holds %d" % (len(output), len(expected))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+", help="path prefixes, e.g. tests/cases/noise")
    arguments = parser.parse_args()
    failed = 0
    for prefix in arguments.cases:
        try:
            problem = compare(prefix)
        except (OSError, ValueError) as error:
            problem = str(error)
        print("%s  %s%s" % ("FAIL" if problem else "PASS", prefix, ": " + problem if problem else ""))
        failed += 1 if problem else 0
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
