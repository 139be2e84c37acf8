#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# module_miter.py -- RTL module and its mutant as a miter
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from prepare import FLOPS, Netlist, fail, identifier, register_key, share, ungate, write_miter  # noqa: E402


def expose(module, names):
    for name in names:
        net = module["netnames"].get(name)
        if net is None:
            fail("no net %s in %s" % (name, module.get("attributes", {}).get("top", "the copy")))
        module["ports"]["x_" + identifier(name)] = {"direction": "output", "bits": net["bits"]}


# ============================================================================
# Netlist of one copy
# ============================================================================
# Assertions of the RTL are dropped, as the sign-off mutants check drops
# them. Undefined values are taken as 0 in both copies.
def read_module(arguments, top, files, work, boxes=()):
    script = os.path.join(work, "read.ys")
    output = os.path.join(work, "read.json")
    lines = ["read_verilog -lib %s" % arguments.cells,
             "read_slang --ignore-assertions %s--top %s %s" % ("--keep-hierarchy " if boxes else "", top, " ".join(files)),
             "hierarchy -top %s" % top]
    # Cut submodules stay as boxes through the flattening.
    lines += ["blackbox %s$*" % box for box in boxes]
    lines += ["proc",
             "flatten",
             "memory -nomap",
             "memory_map",
             "opt_clean",
             "setundef -undriven -zero",
             "setundef -zero",
             "dffunmap",
             "write_json %s" % output]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(work, "read.log"), "w") as log:
        status = subprocess.call(["yosys", "-q", "-s", script], stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        fail("yosys stopped on %s, see %s/read.log" % (top, work))
    with open(output) as handle:
        return json.load(handle)["modules"][top]


# ============================================================================
# Wrapper around the module
# ============================================================================
# The mutant's copy of the wrapper gets the suffix on its own name and on the
# module that it instantiates.
def wrap(arguments, reads):
    with open(arguments.wrapper) as handle:
        text = handle.read()
    names = re.findall(r"^module\s+(\w+)", text, re.MULTILINE)
    if len(names) != 1:
        fail("%d module headers in %s" % (len(names), arguments.wrapper))
    if len(re.findall(r"^\s*%s\b" % re.escape(arguments.top), text, re.MULTILINE)) != 1:
        fail("%s is not instantiated once in %s" % (arguments.top, arguments.wrapper))
    wrapper = names[0]
    renamed = re.sub(r"^module\s+%s\b" % wrapper, "module %s%s" % (wrapper, arguments.suffix), text, flags=re.MULTILINE)
    renamed = re.sub(r"^(\s*)%s\b" % re.escape(arguments.top), r"\g<1>%s%s" % (arguments.top, arguments.suffix),
                     renamed, flags=re.MULTILINE)
    os.makedirs(os.path.join(arguments.output, "gate"), exist_ok=True)
    gate_wrapper = os.path.join(arguments.output, "gate", "wrapper.sv")
    with open(gate_wrapper, "w") as handle:
        handle.write(renamed)
    return (("gold", wrapper, [arguments.wrapper] + reads[0][2]),
            ("gate", wrapper + arguments.suffix, [gate_wrapper] + reads[1][2]))


# ============================================================================
# Reset pulse length
# ============================================================================
# A reset that falls stays low for the next reset_hold - 1 cycles too. The
# history starts low, because the first cycles are in reset.
def hold_resets(arguments, path):
    depth = arguments.reset_hold
    lines = []
    for name in arguments.reset:
        history = "%s_history" % name
        lines.append("  reg [%d:0] %s = '0;" % (depth - 1, history))
        lines.append("  always @(posedge %s) %s <= {%s[%d:0], %s};" % (arguments.clock[0], history, history, depth - 2, name)
                     if depth > 1 else "")
        lines.append("  always @(*) begin")
        for age in range(1, depth):
            lines.append("    if (%s[%d] && !%s[%d]) assume (!%s);" % (history, age, history, age - 1, name))
        lines.append("  end")
    with open(path) as handle:
        text = handle.read()
    end = text.rindex("endmodule")
    with open(path, "w") as handle:
        handle.write(text[:end] + "\n".join(lines) + "\n\n" + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the design's module")
    parser.add_argument("--suffix", required=True, help="of the mutant module's name")
    parser.add_argument("--mutant", required=True, help="file of the mutant module")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--source", action="append", default=[], help="submodules, read by both copies")
    parser.add_argument("--wrapper", help="file of a module around the design's module, the miter's top")
    parser.add_argument("--cells", required=True, help="gating cell stub")
    parser.add_argument("--output", required=True)
    parser.add_argument("--clock", action="append", default=[], help="root clocks, the first ticks every step")
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--reset-hold", type=int, default=1,
                        help="every later reset pulse stays low for at least this many cycles")
    parser.add_argument("--property", action="append", default=[],
                        help="text added to the miter, over its inputs and the gold_ outputs")
    parser.add_argument("--low", action="append", default=[], help="inputs held at 0")
    parser.add_argument("--equal", action="append", default=[],
                        help="registers kept once and proved equal by induction, regular expressions")
    parser.add_argument("--loose", action="append", default=[], help="registers kept in both copies all the same")
    parser.add_argument("--harness", help="file of a harness module named by --top that holds the mutated module")
    parser.add_argument("--mutated", help="the mutated module below the harness")
    parser.add_argument("--expose", action="append", default=[], help="internal nets as outputs, never compared")
    parser.add_argument("--guard", action="append", default=[], help="PORT=EXPR, PORT compared only while EXPR")
    parser.add_argument("--ignore", action="append", default=[], help="outputs not compared")
    arguments = parser.parse_args()
    arguments.tick_names = ["%s_tick" % c for c in arguments.clock[1:]]
    os.makedirs(arguments.output, exist_ok=True)

    # both copies, clocks ungated
    design_file = os.path.join(arguments.rtl, arguments.top + ".sv")
    reads = (("gold", arguments.top, [design_file] + arguments.source),
             ("gate", arguments.top + arguments.suffix, [arguments.mutant] + arguments.source))
    if arguments.wrapper:
        reads = wrap(arguments, reads)
    # A harness reads the mutated module under its own name in the mutant copy.
    if arguments.harness:
        if not arguments.mutated or arguments.suffix:
            fail("a harness needs --mutated and an empty suffix")
        design_file = os.path.join(arguments.rtl, arguments.mutated + ".sv")
        reads = (("gold", arguments.top, [arguments.harness, design_file] + arguments.source),
                 ("gate", arguments.top, [arguments.harness, arguments.mutant] + arguments.source))
    copies = {}
    for side, top, files in reads:
        work = os.path.join(arguments.output, side)
        os.makedirs(work, exist_ok=True)
        module = read_module(arguments, top, files, work)
        expose(module, arguments.expose)
        net = Netlist(module)
        for name in arguments.clock + arguments.reset + arguments.low:
            if name not in module["ports"]:
                fail("%s is no port of %s" % (name, top))
        roots = [module["ports"][c]["bits"][0] for c in arguments.clock]
        ticks = {}
        for clock, tick in zip(roots[1:], arguments.tick_names):
            bits = net.new_bits(1)
            module["ports"][tick] = {"direction": "input", "bits": bits}
            ticks[clock] = bits[0]
        converted, _ = ungate(net, roots, ticks)
        registers = {}
        for name, cell in net.cells.items():
            if cell["type"] in FLOPS:
                key = register_key(net, cell["connections"]["Q"])
                if key in registers:
                    fail("two registers named %s" % key)
                registers[key] = name
        copies[side] = (module, net, registers)
        width = sum(len(net.cells[name]["connections"]["Q"]) for name in registers.values())
        print("copy     %-4s %5d registers, %6d bits, %4d behind gates or ticks" % (side, len(registers), width, converted))
    if sorted(copies["gold"][2]) != sorted(copies["gate"][2]):
        missing = sorted(set(copies["gold"][2]) ^ set(copies["gate"][2]))
        fail("registers differ between the copies: %s" % ", ".join(missing[:5]))
    gold_ports = {name: (port["direction"], len(port["bits"])) for name, port in copies["gold"][0]["ports"].items()}
    gate_ports = {name: (port["direction"], len(port["bits"])) for name, port in copies["gate"][0]["ports"].items()}
    if gold_ports != gate_ports:
        fail("ports differ between the copies")
    ports = {name: port for name, port in copies["gold"][0]["ports"].items() if name not in arguments.tick_names}

    # registers held equal and kept apart
    labels = {}
    for key in sorted(copies["gold"][2]):
        label = identifier(key)[:100]
        while label in labels.values():
            label += "_"
        labels[key] = label
    widths = {labels[key]: len(copies["gold"][1].cells[name]["connections"]["Q"]) for key, name in copies["gold"][2].items()}
    equal = set()
    for pattern in arguments.equal:
        matched = [key for key in labels if re.search(pattern, key)]
        if not matched:
            fail("no register matches %s" % pattern)
        equal.update(labels[key] for key in matched)
    for pattern in arguments.loose:
        matched = [key for key in labels if re.search(pattern, key)]
        if not matched:
            fail("no register matches %s" % pattern)
        equal.difference_update(labels[key] for key in matched)
    loose = set(labels.values()) - equal
    with open(os.path.join(arguments.output, "registers.txt"), "w") as handle:
        for key, label in sorted(labels.items(), key=lambda item: item[1]):
            handle.write("%-6s %-80s %s\n" % ("loose" if label in loose else "equal", label, key))
    print("loose    %d registers, %d bits" % (len(loose), sum(widths[label] for label in loose)))
    print("equal    %d registers, %d bits" % (len(equal), sum(widths[label] for label in equal)))

    # shared registers, then the miter
    design = {"creator": "module_miter.py", "modules": {}}
    for side in ("gold", "gate"):
        module, net, registers = copies[side]
        share(module, net, {key: (labels[key], name) for key, name in registers.items()}, loose, side)
        for cell in module["cells"].values():
            cell.pop("gates", None)
        design["modules"][side] = module
    with open(os.path.join(arguments.output, "copies.json"), "w") as handle:
        json.dump(design, handle)
    # Registers start unreset, so the outputs are compared from the end of
    # the first reset. Later resets are free and compared throughout.
    guards = {"x_" + identifier(name): None for name in arguments.expose}
    guards.update({name: None for name in arguments.ignore})
    for item in arguments.guard:
        name, _, condition = item.partition("=")
        guards[name] = condition
    for name in guards:
        if name not in ports or ports[name]["direction"] != "output":
            fail("%s is no output" % name)
    text = ""
    for name in arguments.property:
        with open(name) as handle:
            text += handle.read() + "\n"
    write_miter(arguments, ports, {}, {key: (labels[key], name) for key, name in copies["gold"][2].items()},
                widths, loose, set(), os.path.join(arguments.output, "miter.sv"), settle=arguments.reset_cycles,
                guards=guards, text=text)
    if arguments.reset_hold > 1:
        hold_resets(arguments, os.path.join(arguments.output, "miter.sv"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
