#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# chains.py -- scan chains of a gate netlist, traced for the bench
# ----------------------------------------------------------------------------
"""Trace every scan chain of a placed netlist and write the bench's views.

A chain runs from scan_in[i] through SDFH flops (SI in, QN out), buffers and
inverters that repair put on its nets, and the chains of hardened partitions,
to scan_out[i]. Every SDFH flop inverts, because it has only QN. A fork, a
dead end, a loop or a scan flop in no chain is a fault.

Written into the output folder: scan_chains.svh (lengths and polarities),
scan_dut.svh (the level's instance, held in shift mode) and cells_vt.v
(models of the LVT and SLVT cells, copied from the RVT models under their own
names, because the kit ships RVT models only).
"""
import argparse
import os
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "defparam"}
HELD_HIGH = {"scan_en", "test_mode", "rst_n", "presetn"}
CLOCKS = {"clk", "pclk"}


class Fault(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================
def identifier(text, position):
    if text[position] == "\\":
        end = position
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[position:end], end
    match = re.compile(r"[A-Za-z_][\w$]*(\s*\[\s*\d+\s*\])?").match(text, position)
    if not match:
        raise Fault(f"cannot read a name at: {text[position:position + 40]!r}")
    return re.sub(r"\s+", "", match.group(0)), match.end()


def expression_bits(text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        bits = []
        for part in split_top(inner):
            bits.extend(expression_bits(part))
        return bits
    if re.match(r"\d+'[bB][01xXzZ]+$", text):
        width, value = text.split("'")
        return [f"1'b{v}" for v in value[1:].rjust(int(width), "0")]
    name, _ = identifier(text, 0)
    return [name]


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = read_module(match.group(3))
    if not modules:
        raise Fault("no module in " + ", ".join(paths))
    return modules


def read_module(body):
    ports = {}
    instances = []
    widths = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind, _, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                name = name.strip()
                width = (int(msb), int(lsb)) if msb is not None else None
                widths[name] = width
                if kind in ("input", "output", "inout"):
                    ports[name] = (kind, width)
            continue
        head = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if head and head.group(1) not in KEYWORDS:
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", head.group(3)):
                pins[pin] = expression_bits(expression)
            instances.append((head.group(1), head.group(2), pins))
        elif statement.startswith("assign"):
            raise Fault(f"assign statements are not traced: {statement[:60]}")
    return {"ports": ports, "instances": instances, "widths": widths}


def port_bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# ============================================================================
# Tracing
# ============================================================================
def trace_module(modules, name, memo):
    """Length and inversion of every chain of a module, by chain index."""
    if name in memo:
        return memo[name]
    module = modules[name]
    if "scan_in" not in module["ports"] or "scan_out" not in module["ports"]:
        raise Fault(f"{name} has no scan_in or scan_out port")

    loads = {}
    flops = set()
    for master, inst, pins in module["instances"]:
        if master.startswith("SDFH"):
            flops.add(inst)
            for net in pins.get("SI", []):
                loads.setdefault(net, []).append(("flop", inst, master, pins))
        elif re.match(r"(BUF|INV|HB)", master):
            for net in pins.get("A", []):
                loads.setdefault(net, []).append(("buffer", inst, master, pins))
        elif master in modules:
            inner = modules[master]["ports"].get("scan_in")
            bits = pins.get("scan_in", [])
            if inner and bits:
                for index, net in zip(range(len(bits) - 1, -1, -1), bits):
                    loads.setdefault(net, []).append(("partition", inst, master, (index, pins)))

    chains = {}
    seen = set()
    out_bits = set(port_bits("scan_out", module["ports"]["scan_out"][1]))
    for bit in port_bits("scan_in", module["ports"]["scan_in"][1]):
        index = int(re.search(r"\[(\d+)\]", bit).group(1)) if "[" in bit else 0
        net, inverted, length, path = bit, 0, 0, []
        while True:
            # nets reachable through buffers and inverters, with their polarity
            reach = {net: inverted}
            order = [net]
            for current in order:
                for kind, inst, master, pins in loads.get(current, []):
                    if kind == "buffer":
                        for out in pins.get("Y", []):
                            if out not in reach:
                                reach[out] = reach[current] ^ master.startswith("INV")
                                order.append(out)
            steps = [(kind, inst, master, pins, reach[n]) for n in order for kind, inst, master, pins in loads.get(n, [])
                     if kind != "buffer"]
            ends = [n for n in order if n in out_bits]
            if len(steps) + len(ends) > 1:
                where = ", ".join(f"{s[1]}" for s in steps[:3]) + (" and a port" if ends else "")
                raise Fault(f"{name} chain {index}: net {net} forks to {where}")
            if ends:
                if ends[0] != f"scan_out[{index}]" and len(out_bits) > 1:
                    raise Fault(f"{name} chain {index}: ends on {ends[0]}")
                chains[index] = (length, reach[ends[0]], path)
                break
            if not steps:
                raise Fault(f"{name} chain {index}: dead end at net {net} after {length} flops")
            kind, inst, master, pins, polarity = steps[0]
            if inst in seen and kind == "flop":
                raise Fault(f"{name} chain {index}: {inst} is reached twice")
            if kind == "flop":
                seen.add(inst)
                length += 1
                inverted = polarity ^ 1
                path.append(inst)
                outputs = pins.get("QN", [])
            else:
                part, connections = pins
                inner_length, inner_inverted, _ = trace_module(modules, master, memo)[part]
                length += inner_length
                inverted = polarity ^ inner_inverted
                path.append(f"{inst}/{part}")
                bits = connections.get("scan_out", [])
                outputs = [bits[len(bits) - 1 - part]] if len(bits) > part else []
            if len(outputs) != 1 or outputs[0].startswith("1'b"):
                raise Fault(f"{name} chain {index}: {inst} drives no net")
            net = outputs[0]
    missing = flops - seen
    if missing:
        raise Fault(f"{name}: {len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    memo[name] = chains
    return chains


# ============================================================================
# Bench views
# ============================================================================
def write_views(modules, top, chains, folder):
    count = max(chains) + 1
    lengths = ", ".join(str(chains[i][0]) for i in range(count))
    inverts = ", ".join(str(int(chains[i][1])) for i in range(count))
    with open(os.path.join(folder, "scan_chains.svh"), "w") as out:
        out.write(f"// Generated by tests/scan/chains.py from the {top} netlist\n")
        out.write(f"`define SCAN_LEVEL \"{top}\"\n")
        out.write(f"`define SCAN_CHAINS {count}\n")
        out.write(f"`define SCAN_LENGTHS '{{{lengths}}}\n")
        out.write(f"`define SCAN_INVERTS '{{{inverts}}}\n")
        out.write(f"`define SCAN_LONGEST {max(length for length, _, _ in chains.values())}\n")

    connections = []
    for port, (kind, width) in sorted(modules[top]["ports"].items()):
        if port in CLOCKS:
            connections.append(f"    .{port}(clock)")
        elif port in HELD_HIGH:
            connections.append(f"    .{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif kind == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    with open(os.path.join(folder, "scan_dut.svh"), "w") as out:
        out.write(f"// Generated by tests/scan/chains.py from the {top} netlist\n")
        out.write(f"{top} dut (\n" + ",\n".join(connections) + "\n);\n")


def write_vt_models(modules, model_files, folder):
    wanted = set()
    for module in modules.values():
        for master, _, _ in module["instances"]:
            match = re.match(r"(\w+_ASAP7_75t_)(L|SL)$", master)
            if match:
                wanted.add((match.group(1) + "R", master))
    sources = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.S | re.M):
            sources.setdefault(match.group(1), match.group(0))
    with open(os.path.join(folder, "cells_vt.v"), "w") as out:
        out.write("// Generated by tests/scan/chains.py: kit RVT models under LVT and SLVT names\n")
        for rvt, other in sorted(wanted):
            if rvt not in sources:
                raise Fault(f"no kit model {rvt} for {other}")
            out.write(re.sub(r"^module\s+" + rvt + r"\b", "module " + other, sources[rvt], flags=re.M) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its partitions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="RVT cell models, the first one of a name wins")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    try:
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise Fault(f"no module {args.top}")
        chains = trace_module(modules, args.top, {})
        if sorted(chains) != list(range(len(chains))):
            raise Fault(f"chain indices {sorted(chains)}")
        write_views(modules, args.top, chains, args.out)
        write_vt_models(modules, args.models, args.out)
    except (OSError, Fault, ValueError) as problem:
        print(f"FAIL  scan {args.top}: {problem}")
        return 1
    for index in sorted(chains):
        length, inverted, _ = chains[index]
        print(f"chain {index}: {length} flops, scan_out {'inverted' if inverted else 'true'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
