#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# parent_spef.py -- the block's port nets as nets of its parent
# ----------------------------------------------------------------------------
"""Write the parasitics of the parent's nets that reach a port of asd_top.

Each port net of the block's SPEF becomes the parent net on that port, with
the block's nodes under the instance and the port node taken over by the
parent's pin on the net: the launch flop's output, the capture flop's input,
or the parent's clock input, whose flops join that node. Coupling
capacitance is grounded at the net's own node.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = "u_decoder"
JOIN_OHMS = 0.001


class Fault(Exception):
    pass


def parent_nets(netlist, instance):
    """Net on each port bit of the instance, and the parent's pins on each net."""
    text = Path(netlist).read_text()
    block = re.search(rf"\basd_top\s+{instance}\s*\((.*?)\);", text, re.S)
    if not block:
        raise Fault(f"no asd_top {instance} in {netlist}")
    ports = {}
    for name, value in re.findall(r"\.(\w+)\(([^()]*)\)", block.group(1)):
        value = value.strip()
        if value.startswith("{"):
            bits = [bit.strip() for bit in value.strip("{}").split(",")]
            for index, net in enumerate(reversed(bits)):
                ports[f"{name}[{index}]"] = net
        elif value:
            ports[name] = value
    pins = {}
    rest = text[:block.start()] + text[block.end():]
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\w+)\s*\((.*?)\);", rest, re.S | re.M):
        if cell == "module":
            continue
        for pin, net in re.findall(r"\.(\w+)\(\s*(\w*)\s*\)", body):
            if net:
                direction = "O" if pin in ("Q", "QN") else "I"
                pins.setdefault(net, []).append((f"{name}:{pin}", direction, cell))
    inputs = set(re.findall(r"^\s*input\s+(\w+)\s*;", text, re.M))
    return ports, pins, inputs


def read_spef(path):
    """Header lines, name map, and the D_NET sections by net name."""
    header = []
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "other"
                continue
            if key == "*D_NET":
                section = "net"
                current = {"name": names.get(words[1], words[1]), "index": words[1], "total": words[2],
                           "conn": [], "cap": [], "res": []}
                part = None
                continue
            if section is None:
                header.append(line.rstrip("\n"))
            elif section == "map":
                names[key] = words[1]
            elif section == "net":
                if key in ("*CONN", "*CAP", "*RES"):
                    part = key[1:].lower()
                elif key == "*END":
                    nets[current["name"]] = current
                    section = "done"
                elif part:
                    current[part].append(words)
    return header, names, nets


def node_name(node, names, net, parent_net, port_node, instance):
    if node == port_node:
        return None
    if node.startswith("*"):
        head, _, tail = node[1:].partition(":")
        mapped = names.get(f"*{head}")
        if mapped is None:
            raise Fault(f"net {net['name']}: node {node} not in the name map")
        if f"*{head}" == net["index"]:
            return f"{parent_net}:{tail}"
        return f"{instance}/{mapped}:{tail}"
    raise Fault(f"net {net['name']}: node {node} not understood")


def write_net(out, port, net, parent_net, parent_pins, names, top_inputs, instance):
    port_node = port
    if parent_net in top_inputs:
        anchor = parent_net
        conn = [f"*P {parent_net} I"]
    else:
        drivers = [pin for pin in parent_pins if pin[1] == "O"]
        loads = [pin for pin in parent_pins if pin[1] == "I"]
        chosen = drivers or loads
        if len(chosen) != 1 or len(parent_pins) != 1:
            raise Fault(f"{port}: parent net {parent_net} has pins {parent_pins}, one flop pin expected")
        anchor = chosen[0][0]
        conn = [f"*I {anchor} {chosen[0][1]} *D {chosen[0][2]}"]
    extra = [pin for pin in parent_pins if pin[0] != anchor] if parent_net in top_inputs else []
    for pin, direction, cell in extra:
        conn.append(f"*I {pin} {direction} *D {cell}")

    def rename(node):
        name = node_name(node, names, net, parent_net, port_node, instance)
        return anchor if name is None else name

    for words in net["conn"]:
        if words[0] == "*P":
            if words[1] != port:
                raise Fault(f"{port}: port connection {words[1]}")
            continue
        if words[0] != "*I":
            raise Fault(f"{port}: connection '{' '.join(words)}' not understood")
        conn.append(" ".join([words[0], rename(words[1])] + words[2:]))

    own = set()
    for words in net["conn"]:
        own.add(words[1])
    caps = {}
    for words in net["cap"]:
        if len(words) == 3:
            node, value = words[1], float(words[2])
        elif len(words) == 4:
            first, second, value = words[1], words[2], float(words[3])
            node = first if first == port or first.startswith(f"{net['index']}:") or first in own else second
        else:
            raise Fault(f"{port}: capacitance line '{' '.join(words)}' not understood")
        name = rename(node)
        caps[name] = caps.get(name, 0.0) + value
    resistors = []
    for words in net["res"]:
        if len(words) != 4:
            raise Fault(f"{port}: resistance line '{' '.join(words)}' not understood")
        resistors.append((rename(words[1]), rename(words[2]), words[3]))
    for pin, _, _ in extra:
        resistors.append((anchor, pin, f"{JOIN_OHMS}"))

    total = sum(caps.values())
    out.append(f"*D_NET {parent_net} {total:.6g}")
    out.append("*CONN")
    out.extend(conn)
    out.append("*CAP")
    out.extend(f"{number} {node} {value:.6g}" for number, (node, value) in enumerate(caps.items(), 1))
    out.append("*RES")
    out.extend(f"{number} {a} {b} {value}" for number, (a, b, value) in enumerate(resistors, 1))
    out.append("*END")
    out.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef", help="the block's SPEF")
    parser.add_argument("netlist", help="parent netlist from scripts/parent_netlist.py")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        ports, pins, top_inputs = parent_nets(args.netlist, INSTANCE)
        header, names, nets = read_spef(args.spef)
        out = []
        for line in header:
            if line.startswith("*DESIGN "):
                line = '*DESIGN "asd_parent"'
            elif line.startswith("*DATE") or line.startswith("*PROGRAM") or line.startswith("*VENDOR"):
                continue
            out.append(line)
        out.append("")
        written = 0
        absent = []
        for port, parent_net in sorted(ports.items()):
            if port not in nets:
                absent.append(port)
                continue
            write_net(out, port, nets[port], parent_net, pins.get(parent_net, []), names, top_inputs, INSTANCE)
            written += 1
        Path(args.output).write_text("\n".join(out) + "\n")
    except (Fault, OSError) as error:
        print(f"FAIL  parent SPEF: {error}")
        return 1
    print(f"parent SPEF: {written} port nets of {args.spef} written to {args.output}")
    if absent:
        print(f"parent SPEF: {len(absent)} ports without a net in the SPEF ({', '.join(absent[:8])}"
              f"{', ...' if len(absent) > 8 else ''})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
