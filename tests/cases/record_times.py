#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# record_times.py -- record end cycles of every testbench run
# ----------------------------------------------------------------------------
"""Build the testbench on the RTL in Verilator, as the sign-off bench check
does, run every plusargs entry of design.json (or those of the tests named)
from an all-ones start, and write tests/cases/cycles/TEST_SEED.hex with the
cycle on which each timed record ended, and TEST_SEED_PART.hex for each part
that the bench times after a run's own part. The testbench then holds every
later run to these cycles.
"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
COMMAND = "python3 tests/cases/record_times.py"
RULE = "-" * 76
RUN_LINE = re.compile(r"^RUN test=(\S+) case=\S+ seed=(\d+)")
RECORD_LINE = re.compile(r"^RECORD (\d+) cycle (\d+)$")
PART_LINE = re.compile(r"^PART (\S+)$")


def sources(design):
    files = []
    for pattern in design["files"] + design["bench"]["files"]:
        files += sorted(glob.glob(os.path.join(ROOT, pattern)))
    files += sorted(glob.glob(os.path.join(ROOT, "models", "*.v")))
    return files


def build(design, folder, jobs):
    obj = os.path.join(folder, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--top-module", design["bench"]["top"], "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(jobs), "--Mdir", obj, "-o", "bench", "-CFLAGS", "-O1"] + sources(design)
    with open(os.path.join(folder, "build.log"), "w") as log:
        if subprocess.call(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT) != 0:
            raise RuntimeError("the bench did not build (%s/build.log)" % folder)
    return os.path.join(obj, "bench")


def run(binary, plusargs, period, log_path):
    command = [binary, "+verilator+seed+1", "+verilator+rand+reset+1", "+no_times"] + plusargs.split() + \
              ["+period_ns=%s" % period]
    with open(log_path, "w") as log:
        subprocess.call(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=600)


def read_log(path):
    """Returns the test, the seed and (part, cycles) for the run's own part
    and for each part that the bench timed after it."""
    test = seed = None
    parts = [("", [])]
    passed = False
    closed = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = RUN_LINE.match(line)
            if match:
                test, seed = match.group(1), int(match.group(2))
                continue
            match = PART_LINE.match(line)
            if match:
                parts.append((match.group(1), []))
                closed = False
                continue
            match = RECORD_LINE.match(line)
            if match and not closed:
                index = int(match.group(1))
                cycles = parts[-1][1]
                # Records numbered from 0 again with no PART line are those
                # of a sequence that the bench does not time.
                if index == 0 and cycles:
                    closed = True
                    continue
                if index != len(cycles):
                    raise RuntimeError("%s: record %s out of order" % (path, match.group(1)))
                cycles.append(int(match.group(2)))
                continue
            if line == "BENCH PASS":
                passed = True
    if test is None:
        raise RuntimeError("%s: no RUN line" % path)
    if not passed:
        raise RuntimeError("%s: the run did not pass" % path)
    for part, cycles in parts:
        if not cycles:
            raise RuntimeError("%s: no record ended%s" % (path, " in part " + part if part else ""))
    return test, seed, parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "bench", "times"))
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "cycles"))
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("tests", nargs="*", help="test names of the runs to time, every run by default")
    arguments = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    os.makedirs(arguments.work, exist_ok=True)
    os.makedirs(arguments.out, exist_ok=True)

    runs = design["bench"]["plusargs"]
    if arguments.tests:
        runs = [plusargs for plusargs in runs if plusargs.split()[0][len("+test="):] in arguments.tests]
        unknown = set(arguments.tests) - set(plusargs.split()[0][len("+test="):] for plusargs in runs)
        if unknown:
            print("FAIL  record times: no run of test %s in design.json" % ", ".join(sorted(unknown)))
            return 1

    try:
        binary = build(design, arguments.work, arguments.jobs)
        for plusargs in runs:
            name = plusargs.replace("+", "").replace(" ", ",")
            log_path = os.path.join(arguments.work, name + ".log")
            run(binary, plusargs, period, log_path)
            test, seed, parts = read_log(log_path)
            for part, cycles in parts:
                file_name = "%s_%d%s.hex" % (test, seed, "_" + part if part else "")
                with open(os.path.join(arguments.out, file_name), "w") as handle:
                    handle.write("// %s\n" % RULE)
                    handle.write("// %s -- record end cycles, generated by %s\n" % (file_name, COMMAND))
                    handle.write("// %s\n" % RULE)
                    for cycle in cycles:
                        handle.write("%08x\n" % cycle)
                print("%-32s %3d records, the last at cycle %d" % (file_name, len(cycles), cycles[-1]))
    except (RuntimeError, subprocess.TimeoutExpired) as problem:
        print("FAIL  record times: %s" % problem)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
