#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prepare.py -- golden and mutant miter for a model checker
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

FLOPS = {"$dff", "$adff", "$dffsr", "$aldff"}
GATE_CELL = "ICGx1_ASAP7_75t_R"
ANONYMOUS = re.compile(r"^_\d+_$")


def fail(message):
    print("FAIL  formal prepare: %s" % message)
    sys.exit(1)


# ============================================================================
# Netlist of one copy
# ============================================================================
# Undefined values, such as a read past the end of a memory, are taken as 0
# in both copies, so that they cannot differ between them.
def read_copy(arguments, rendering, work, boxed=False):
    script = os.path.join(work, "read.ys")
    output = os.path.join(work, "read.json")
    lines = ["read_verilog -sv -lib %s" % arguments.cells]
    lines += ["read_verilog -sv %s" % model for model in arguments.model]
    lines += ["read_verilog -sv -lib %s" % box for box in arguments.box]
    lines += ["read_verilog -sv %s" % rendering]
    if boxed:
        lines += ["blackbox signoff_select"]
    lines += ["hierarchy -top %s" % arguments.top,
              "proc",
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
        fail("yosys stopped on %s, see %s/read.log" % (rendering, work))
    with open(output) as handle:
        return json.load(handle)["modules"][arguments.top]


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.next_bit = 2 + max(b for bits in self.all_bits() for b in bits if isinstance(b, int))
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for b in bits:
                        self.driver[b] = (name, port)
        self.behind = []
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], bool(ANONYMOUS.match(item[0])), len(item[0]), item[0])):
            for index, b in enumerate(net["bits"]):
                if isinstance(b, int) and b not in self.names:
                    offset = net.get("offset", 0)
                    self.names[b] = (name, index + offset, net["hide_name"])

    def all_bits(self):
        for port in self.module["ports"].values():
            yield port["bits"]
        for cell in self.module["cells"].values():
            for bits in cell["connections"].values():
                yield bits
        for net in self.module["netnames"].values():
            yield net["bits"]

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_cell(self, kind, connections, outputs, parameters):
        name = "$formal$%d" % len(self.cells)
        directions = {port: ("output" if port in outputs else "input") for port in connections}
        self.cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters,
                            "attributes": {}, "port_directions": directions, "connections": connections}
        return name

    def gate2(self, kind, a, b):
        y = self.new_bits(1)
        self.add_cell(kind, {"A": [a], "B": [b], "Y": y}, {"Y"},
                      {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1})
        return y[0]

    def bit_name(self, b):
        if b in ("0", "1", "x", "z"):
            return b
        name, index, _ = self.names.get(b, ("$%d" % b, 0, 1))
        return "%s[%d]" % (name, index)


# ============================================================================
# Gated clocks to enables
# ============================================================================
# Every register ticks on each step of the proof. A register behind a gating
# cell gets a hold multiplexer instead, on the cell's enable or scan enable,
# which the cell's latch holds from the falling edge to the rising one.
# Registers on a secondary clock hold unless its tick input is high.
def ungate(net, roots, ticks):
    gates = {}
    for name, cell in list(net.cells.items()):
        if cell["type"] == GATE_CELL:
            connections = cell["connections"]
            gates[connections["GCLK"][0]] = (connections["CLK"][0], connections["ENA"][0], connections["SE"][0], name)
            del net.cells[name]

    def resolve(bit):
        if bit in roots:
            return bit, []
        if bit in gates:
            clock, enable, scan, gate = gates[bit]
            root, enables = resolve(clock)
            net.behind[-1].append(gate)
            return root, enables + [net.gate2("$or", enable, scan)]
        if bit in ("0", "1"):
            return bit, []
        # constant mutant selects left in front of a clock
        if bit in net.driver:
            cell = net.cells[net.driver[bit][0]]
            if cell["type"] in ("$or", "$and", "$logic_or", "$logic_and") and len(cell["connections"]["Y"]) == 1:
                a, b = cell["connections"]["A"], cell["connections"]["B"]
                if len(a) == 1 and len(b) == 1:
                    neutral = "0" if "or" in cell["type"] else "1"
                    for this, other in ((a[0], b[0]), (b[0], a[0])):
                        if other == neutral:
                            return resolve(this)
                        if other in ("0", "1"):
                            return other, []
        fail("register clock %s is neither a root clock nor a gating cell output" % net.bit_name(bit))

    root_bit = roots[0]
    converted = 0
    for name, cell in list(net.cells.items()):
        kind = cell["type"]
        if kind in ("$dlatch", "$adlatch", "$dlatchsr", "$sr"):
            fail("latch %s outside a gating cell" % name)
        if kind not in FLOPS:
            if kind.startswith("$") and ("dff" in kind or kind.startswith("$_")):
                fail("register %s of kind %s left after dffunmap" % (name, kind))
            continue
        parameters = cell["parameters"]
        if int(str(parameters.get("CLK_POLARITY", "1")), 2) != 1:
            fail("register %s on a falling edge" % name)
        net.behind.append([])
        root, enables = resolve(cell["connections"]["CLK"][0])
        cell["gates"] = net.behind.pop()
        if root in ("0", "1"):
            hold = "1"
        else:
            if root != root_bit:
                enables = enables + [ticks[root]]
            hold = None
        if hold is None and not enables:
            continue
        if hold is None:
            enable = enables[0]
            for other in enables[1:]:
                enable = net.gate2("$and", enable, other)
        width = len(cell["connections"]["Q"])
        data = net.new_bits(width)
        select = [enable] if hold is None else ["0"]
        net.add_cell("$mux", {"A": cell["connections"]["Q"], "B": cell["connections"]["D"],
                                     "S": select, "Y": data}, {"Y"}, {"WIDTH": width})
        cell["connections"]["D"] = data
        cell["connections"]["CLK"] = [root_bit]
        converted += 1
    return converted, resolve


# ============================================================================
# Memory boxes
# ============================================================================
# A box is cut out. Its outputs become inputs of the miter that both copies
# share, and its inputs, with each clock pin taken as its enable, become
# outputs that the miter compares, so equal pins keep equal read data.
CLOCK_PINS = {"clk", "rclk", "wclk"}


def cut_boxes(module, net, resolve, kinds, root_bit):
    boxes = {}
    for name, cell in list(net.cells.items()):
        if cell["type"] not in kinds:
            continue
        label = "box_" + identifier(name)
        for port, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][port] == "output":
                module["ports"]["%s_%s" % (label, port)] = {"direction": "input", "bits": bits}
                boxes["%s_%s" % (label, port)] = ("input", len(bits))
            else:
                if port in CLOCK_PINS:
                    net.behind.append([])
                    root, enables = resolve(bits[0])
                    net.behind.pop()
                    if root in ("0", "1"):
                        bits = ["0"]
                    elif root != root_bit:
                        fail("box %s clocked by a secondary clock" % name)
                    else:
                        enable = "1"
                        for other in enables:
                            enable = other if enable == "1" else net.gate2("$and", enable, other)
                        bits = [enable]
                module["ports"]["%s_%s" % (label, port)] = {"direction": "output", "bits": bits}
                boxes["%s_%s" % (label, port)] = ("output", len(bits))
        del net.cells[name]
    return boxes


# ============================================================================
# Registers as ports
# ============================================================================
def register_key(net, bits):
    groups = []
    for b in bits:
        name, index, _ = net.names.get(b, ("$bit%d" % b, 0, 1))
        if groups and groups[-1][0] == name and groups[-1][2] + 1 == index:
            groups[-1][2] = index
        else:
            groups.append([name, index, index])
    return " ".join("%s[%d:%d]" % (name, high, low) if high != low else "%s[%d]" % (name, low)
                    for name, low, high in groups)


# ============================================================================
# Registers that the mutant changes directly
# ============================================================================
# The select is kept as a box, and its mutant bit is followed through logic,
# gating cells and memory ports up to the first registers.
def direct_fanout(net, number, follow):
    select = [cell for cell in net.cells.values() if cell["type"] == "signoff_select"]
    if len(select) != 1:
        fail("no signoff_select box in the analysis copy")
    starts = [select[0]["connections"]["on"][number]]
    for cell in net.cells.values():
        if cell["type"] in FLOPS and any(re.search(p, register_key(net, cell["connections"]["Q"])) for p in follow):
            starts += cell["connections"]["Q"]
    readers = {}
    for name, cell in net.cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                for b in bits:
                    readers.setdefault(b, []).append(name)
    reached = set()
    frontier = list(starts)
    seen = set(starts)
    while frontier:
        bit = frontier.pop()
        for name in readers.get(bit, []):
            cell = net.cells[name]
            if cell["type"] in FLOPS:
                reached.add(register_key(net, cell["connections"]["Q"]))
                continue
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for b in bits:
                        if b not in seen:
                            seen.add(b)
                            frontier.append(b)
    return reached


# ============================================================================
# Reset pipeline
# ============================================================================
# Registers fed only by the reset pins, scan controls and each other carry
# the reset to the logic. With --reset-start they start as if the reset pins
# had been low for long, so that no cycle runs before the reset arrives.
def reset_tree(net, module, pins):
    sources = set()
    for name in pins:
        sources.update(module["ports"][name]["bits"])
    flops = {name: cell for name, cell in net.cells.items() if cell["type"] in FLOPS}
    leaves = {}
    for name, cell in flops.items():
        found = set()
        stack = list(cell["connections"]["D"])
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or not isinstance(bit, int):
                continue
            seen.add(bit)
            driver = net.driver.get(bit)
            if driver is None or driver[0] not in net.cells or net.cells[driver[0]]["type"] in FLOPS:
                found.add(bit)
                continue
            cell_driver = net.cells[driver[0]]
            for port, bits in cell_driver["connections"].items():
                if cell_driver["port_directions"].get(port) == "input":
                    stack.extend(bits)
            if len(seen) > 200:
                found.add(None)
                break
        leaves[name] = found
    tree = set()
    changed = True
    while changed:
        changed = False
        known = set(sources)
        for name in tree:
            known.update(flops[name]["connections"]["Q"])
        for name, found in leaves.items():
            if name not in tree and found and found <= known and found & known:
                tree.add(name)
                changed = True
    return tree


def identifier(text):
    return re.sub(r"_+", "_", re.sub(r"[^A-Za-z0-9_]", "_", text)).strip("_")


# ============================================================================
# Miter
# ============================================================================
# Registers held equal are kept once, in the golden copy, and the mutant's
# copy reads them. Each step then asserts that both copies compute the same
# next value for them, which proves them equal by induction from an equal
# start and lets the checker merge the logic that the copies share. With a
# settle count the outputs are compared only from that cycle on.
def share(module, net, registers, loose, side):
    for key, (label, name) in registers.items():
        cell = net.cells[name]
        q = cell["connections"]["Q"]
        d = cell["connections"]["D"]
        if label in loose:
            module["ports"]["q_" + label] = {"direction": "output", "bits": q}
        elif side == "gold":
            module["ports"]["q_" + label] = {"direction": "output", "bits": q}
            module["ports"]["d_" + label] = {"direction": "output", "bits": d}
        else:
            del net.cells[name]
            module["ports"]["q_" + label] = {"direction": "input", "bits": q}
            module["ports"]["d_" + label] = {"direction": "output", "bits": d}


def write_miter(arguments, ports, boxes, registers, widths, loose, start, path, settle=0, guards=None, text=""):
    guards = guards or {}
    inputs = [(name, port) for name, port in ports.items() if port["direction"] == "input"]
    inputs += [(name, {"bits": [0] * width}) for name, (direction, width) in sorted(boxes.items()) if direction == "input"]
    pins = [(name, width) for name, (direction, width) in sorted(boxes.items()) if direction == "output"]
    outputs = [(name, port) for name, port in ports.items() if port["direction"] == "output"]
    lines = ["module formal_miter ("]
    lines.append(",\n".join("  input wire [%d:0] %s" % (len(port["bits"]) - 1, name)
                            for name, port in inputs + [(t, {"bits": [0]}) for t in arguments.tick_names]))
    lines.append(");")
    lines.append("")

    connections = {"gold": [], "gate": []}
    for side in ("gold", "gate"):
        for name, port in inputs:
            connections[side].append(".%s(%s)" % (name, name))
        for tick in arguments.tick_names:
            connections[side].append(".%s(%s)" % (tick, tick))
        for name, port in outputs:
            lines.append("  wire [%d:0] %s_%s;" % (len(port["bits"]) - 1, side, name))
            connections[side].append(".%s(%s_%s)" % (name, side, name))
        for name, width in pins:
            lines.append("  wire [%d:0] %s_%s;" % (width - 1, side, name))
            connections[side].append(".%s(%s_%s)" % (name, side, name))
    for key, (label, name) in sorted(registers.items()):
        width = widths[label] - 1
        if label in loose:
            lines.append("  wire [%d:0] gold_%s, gate_%s;" % (width, label, label))
            connections["gold"].append(".q_%s(gold_%s)" % (label, label))
            connections["gate"].append(".q_%s(gate_%s)" % (label, label))
        else:
            lines.append("  wire [%d:0] gold_%s, gold_next_%s, gate_next_%s;" % (width, label, label, label))
            connections["gold"].append(".q_%s(gold_%s)" % (label, label))
            connections["gold"].append(".d_%s(gold_next_%s)" % (label, label))
            connections["gate"].append(".q_%s(gold_%s)" % (label, label))
            connections["gate"].append(".d_%s(gate_next_%s)" % (label, label))
    lines.append("")
    for side in ("gold", "gate"):
        lines.append("  %s %s (\n    %s\n  );" % (side, side, ",\n    ".join(connections[side])))
        lines.append("")

    lines.append("  reg [7:0] cycle = 8'd0;")
    lines.append("  always @(posedge %s) if (cycle != 8'hff) cycle <= cycle + 8'd1;" % arguments.clock[0])
    lines.append("")
    if text:
        lines.append(text)
    lines.append("  always @(*) begin")
    for name in arguments.reset:
        lines.append("    if (cycle < 8'd%d) assume (!%s);" % (arguments.reset_cycles, name))
    for name in arguments.low:
        lines.append("    assume (%s == '0);" % name)
    for name in arguments.tick_names:
        lines.append("    if (cycle < 8'd%d) assume (%s);" % (arguments.reset_cycles, name))
    if start:
        lines.append("    if (cycle == 8'd0) begin")
        for label in sorted(start):
            lines.append("      assume (gold_%s == gold_next_%s);" % (label, label))
        lines.append("    end")
    lines.append("    if (cycle == 8'd0) begin")
    for label in sorted(loose):
        lines.append("      assume (gold_%s == gate_%s);" % (label, label))
    lines.append("    end")
    guard = "if (cycle >= 8'd%d) " % settle if settle else ""
    for name, port in outputs:
        if name not in guards:
            lines.append("    %sassert (gold_%s == gate_%s);" % (guard, name, name))
        elif guards[name] is not None:
            terms = (["cycle >= 8'd%d" % settle] if settle else []) + ["(%s)" % guards[name]]
            lines.append("    if (%s) assert (gold_%s == gate_%s);" % (" && ".join(terms), name, name))
    for name, width in pins:
        lines.append("    %sassert (gold_%s == gate_%s);" % (guard, name, name))
    for key, (label, name) in sorted(registers.items()):
        if label not in loose:
            lines.append("    assert (gold_next_%s == gate_next_%s);" % (label, label))
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--mutant", required=True)
    parser.add_argument("--number", type=int, required=True, help="the mutant's number in the draw")
    parser.add_argument("--output", required=True)
    parser.add_argument("--cells", required=True, help="gating cell stub")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--box", action="append", default=[], help="files of boxes kept out of the proof")
    parser.add_argument("--box-kind", action="append", default=[], help="module names of those boxes")
    parser.add_argument("--clock", action="append", default=[], help="root clocks, the first ticks every step")
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--low", action="append", default=[], help="inputs held at 0")
    parser.add_argument("--loose", action="append", default=[], help="registers not held equal, regular expressions")
    parser.add_argument("--loose-gate", action="append", default=[], help="registers behind these gating cells are not held equal")
    parser.add_argument("--follow", action="append", default=[], help="registers whose own fanout is also loose")
    parser.add_argument("--reset-start", action="store_true", help="the reset pipeline starts asserted")
    arguments = parser.parse_args()
    arguments.tick_names = ["%s_tick" % c for c in arguments.clock[1:]]
    os.makedirs(arguments.output, exist_ok=True)

    # both copies, clocks ungated
    copies = {}
    for side, rendering in (("gold", arguments.golden), ("gate", arguments.mutant)):
        work = os.path.join(arguments.output, side)
        os.makedirs(work, exist_ok=True)
        module = read_copy(arguments, rendering, work)
        net = Netlist(module)
        roots = [module["ports"][c]["bits"][0] for c in arguments.clock]
        ticks = {}
        for clock, tick in zip(roots[1:], arguments.tick_names):
            bits = net.new_bits(1)
            module["ports"][tick] = {"direction": "input", "bits": bits}
            ticks[clock] = bits[0]
        converted, resolve = ungate(net, roots, ticks)
        boxes = cut_boxes(module, net, resolve, set(arguments.box_kind), roots[0])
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
    ports = {name: port for name, port in copies["gold"][0]["ports"].items()
             if name not in arguments.tick_names and name not in boxes}

    # registers that the mutant reaches first
    labels = {}
    for key in sorted(copies["gold"][2]):
        label = identifier(key)[:100]
        while label in labels.values():
            label += "_"
        labels[key] = label
    widths = {labels[key]: len(copies["gold"][1].cells[name]["connections"]["Q"]) for key, name in copies["gold"][2].items()}
    gated = set()
    for pattern in arguments.loose_gate:
        matched = [key for key, name in copies["gold"][2].items()
                   if any(re.search(pattern, gate) for gate in copies["gold"][1].cells[name].get("gates", []))]
        if not matched:
            fail("no register behind a gating cell matching %s" % pattern)
        gated.update(labels[key] for key in matched)
        arguments.follow += ["^%s$" % re.escape(key) for key in matched]
    work = os.path.join(arguments.output, "select")
    os.makedirs(work, exist_ok=True)
    direct = direct_fanout(Netlist(read_copy(arguments, arguments.golden, work, boxed=True)), arguments.number,
                           arguments.follow)
    unknown = direct - set(labels)
    if unknown:
        fail("registers of the mutant's fanout not found in the copies: %s" % ", ".join(sorted(unknown)[:5]))
    print("direct   %d registers: %s" % (len(direct), "; ".join(sorted(direct))[:400]))
    loose = set(labels[key] for key in direct) | gated
    for pattern in arguments.loose:
        matched = [key for key in labels if re.search(pattern, key)]
        if not matched:
            fail("no register matches %s" % pattern)
        loose.update(labels[key] for key in matched)
    with open(os.path.join(arguments.output, "registers.txt"), "w") as handle:
        for key, label in sorted(labels.items(), key=lambda item: item[1]):
            handle.write("%-6s %-80s %s\n" % ("loose" if label in loose else "equal", label, key))
    print("loose    %d registers, %d bits" % (len(loose), sum(widths[label] for label in loose)))

    start = set()
    if arguments.reset_start:
        module, net, registers = copies["gold"]
        tree = reset_tree(net, module, arguments.reset + arguments.low)
        start = set(labels[key] for key, name in registers.items() if name in tree)
        print("reset    %d pipeline registers: %s" % (len(start), " ".join(sorted(start))[:300]))
        if start & loose:
            fail("a reset pipeline register is loose")

    # shared registers, then the miter
    design = {"creator": "prepare.py", "modules": {}}
    for side in ("gold", "gate"):
        module, net, registers = copies[side]
        share(module, net, {key: (labels[key], name) for key, name in registers.items()}, loose, side)
        for cell in module["cells"].values():
            cell.pop("gates", None)
        design["modules"][side] = module
    with open(os.path.join(arguments.output, "copies.json"), "w") as handle:
        json.dump(design, handle)
    write_miter(arguments, ports, boxes, {key: (labels[key], name) for key, name in copies["gold"][2].items()},
                widths, loose, start, os.path.join(arguments.output, "miter.sv"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
