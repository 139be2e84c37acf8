#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rendering_check.py -- a rendering against the sign-off run's mutant
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


def fail(message):
    print("FAIL  rendering check: %s" % message)
    sys.exit(1)


def reading(mutants):
    # The run's own reading of the RTL, so that the design side is elaborated
    # with the options that the run's mutants started from.
    path = os.path.join(mutants, "read_slang.ys")
    if not os.path.isfile(path):
        fail("no %s" % path)
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    slang = [line for line in lines if line.startswith("read_slang ")]
    if len(slang) != 1:
        fail("%d read_slang lines in %s" % (len(slang), path))
    steps = [line for line in lines
             if not line.startswith(("read_", "write_"))]
    return shlex.split(slang[0]), steps


def rendered_reading(words, module, rendering, beside):
    source = "rtl/%s.sv" % module
    if source not in words:
        fail("the run's reading holds no %s" % source)
    if beside:
        return words + [rendering]
    return [rendering if word == source else word for word in words]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--mutants", required=True, help="the sign-off run's mutants folder")
    parser.add_argument("--number", required=True, help="mutant switched on in mutated.v, or none")
    parser.add_argument("--rendering", help="name in module_mutant.py, none for the plain RTL")
    parser.add_argument("--instance", action="append", default=[],
                        help="TYPE:CELL from the level down to the one changed instance")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    output = os.path.abspath(arguments.output)
    mutants = os.path.abspath(arguments.mutants)
    os.makedirs(output, exist_ok=True)
    for name in ("mutated.v", "boxes.v"):
        if not os.path.isfile(os.path.join(mutants, name)):
            fail("no %s in %s" % (name, mutants))

    # mutant side
    selected = os.path.join(output, "mutant.v")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "mutant_select.py"),
                             os.path.join(mutants, "mutated.v"), arguments.number, selected])
    if result.returncode:
        fail("mutant %s not selected" % arguments.number)

    # design side
    words, steps = reading(mutants)
    if arguments.rendering and arguments.rendering != "none":
        sys.path.insert(0, HERE)
        import module_mutant
        if arguments.rendering not in module_mutant.MUTANTS:
            fail("no rendering %s" % arguments.rendering)
        module = module_mutant.MUTANTS[arguments.rendering][0]
        suffix = "_rendered" if arguments.instance else ""
        rendering = os.path.join(output, "rendering.sv")
        result = subprocess.run([sys.executable, os.path.join(HERE, "module_mutant.py"), arguments.rendering,
                                 "--suffix", suffix, "--output", rendering], cwd=ROOT)
        if result.returncode:
            fail("rendering %s not written" % arguments.rendering)
        words = rendered_reading(words, module, rendering, bool(arguments.instance))

        # The changed instance gets its own copy of every module above it.
        parent = arguments.level
        for depth, step in enumerate(arguments.instance):
            kind, cell = step.split(":")
            last = depth == len(arguments.instance) - 1
            target = module + suffix if last else "%s_rendered_%d" % (kind, depth)
            source = os.path.join(ROOT, "rtl", parent + ".sv")
            with open(source) as handle:
                text = handle.read()
            if depth:
                text, count = re.subn(r"^module\s+%s\b" % re.escape(parent), "module %s" % copy, text, flags=re.M)
                if count != 1:
                    fail("%d module headers for %s in %s" % (count, parent, source))
            pattern = r"^(\s*)%s\b(\s*(?:#\s*\([^;]*?\))?\s*)%s\s*\(" % (re.escape(kind), re.escape(cell))
            text, count = re.subn(pattern, lambda found: "%s%s%s%s (" % (found.group(1), target, found.group(2), cell),
                                  text, flags=re.M)
            if count != 1:
                fail("%d instances %s of %s in %s" % (count, cell, kind, source))
            written = os.path.join(output, "%s.path%d.sv" % (parent, depth))
            with open(written, "w") as handle:
                handle.write(text)
            if depth:
                words.append(written)
            else:
                words = [written if word == "rtl/%s.sv" % parent else word for word in words]
            copy, parent = target, kind

    boxes = os.path.join(mutants, "boxes.v")
    box_kinds = re.findall(r"^module\s+(\w+)", open(boxes).read(), re.M)
    evert = "expose -evert %s" % " ".join("t:%s" % kind for kind in box_kinds)
    script = [
        "read_verilog -sv -lib %s" % boxes,
        " ".join(shlex.quote(word) for word in words),
    ] + steps + [
        "rename %s gold" % arguments.level,
        "design -stash gold",
        "",
        "read_verilog -sv -lib %s" % boxes,
        "read_verilog -sv %s" % selected,
        "hierarchy -top %s" % arguments.level,
        "proc",
        "flatten",
        "opt_clean",
        "rename %s gate" % arguments.level,
        "design -stash gate",
        "",
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "read_verilog -sv -lib %s" % boxes,
        # Boxes are cut at their pins, so that each box's inputs are compared
        # and its outputs are shared inputs, which holds for any model.
        evert,
        "memory_map",
        "opt -fast",
        "miter -equiv -flatten gold gate miter",
        "hierarchy -top miter",
        # Every clock, also a box's gated clock, is sampled as a signal, so
        # that a register keeps its own clock in the single-clock model. Both
        # copies start from all registers low, and an x bit is taken as low.
        "clk2fflogic",
        "setundef -zero -init",
        "techmap",
        "opt -fast",
        "aigmap",
        "setundef -zero",
        "opt_clean",
        "write_aiger -zinit %s" % os.path.join(output, "miter.aig"),
    ]
    with open(os.path.join(output, "check.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")

    log = os.path.join(output, "check.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", os.path.join(output, "check.ys")],
                            cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    aiger = os.path.join(output, "miter.aig")
    if result.returncode or not os.path.isfile(aiger):
        print("NOT PROVED %s mutant %s: no miter, yosys ended with %d, see %s" %
              (arguments.level, arguments.number, result.returncode, log))
        return 1

    # The trigger output rises when any output or box pin differs.
    proof = os.path.join(output, "proof.log")
    with open(proof, "w") as handle:
        result = subprocess.run(["yosys-abc", "-c", "read_aiger %s; print_stats; dprove" % aiger],
                                cwd=output, stdout=handle, stderr=subprocess.STDOUT)
    text = open(proof).read()
    size = re.search(r"i/o\s*=\s*(\d+)/\s*(\d+)\s+lat\s*=\s*(\d+)", text)
    verdicts = re.findall(r"^Networks are (equivalent|not equivalent|undecided)", text, re.M | re.I)
    if result.returncode or not size or size.group(2) != "1" or len(verdicts) != 1:
        print("NOT PROVED %s mutant %s: no verdict, see %s" % (arguments.level, arguments.number, proof))
        return 1
    if verdicts[0] == "equivalent":
        print("PROVED   %s mutant %s equal to %s, %s registers in the miter" %
              (arguments.level, arguments.number, arguments.rendering if arguments.rendering not in (None, "none") else "the RTL", size.group(3)))
        return 0
    print("NOT PROVED %s mutant %s: %s, see %s" % (arguments.level, arguments.number, verdicts[0], proof))
    return 1


if __name__ == "__main__":
    sys.exit(main())
