#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_netlist.py -- netlist copies with one broken scan chain
# ----------------------------------------------------------------------------
"""Two faulty copies of a placed netlist for the scan check.

si_moved.v: the SI pin of the second scan flop in the file is moved onto the
net of the first one's SI, so one chain forks and another ends early.

se_low.v: the SE pin of the tenth scan flop in the file is tied low. The chains
still trace, and only the shift simulation can find that the flop takes its
functional input instead.
"""
import re
import sys


def main():
    source, folder = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    scan_inputs = list(re.finditer(r"\.SI\(([^()]*)\)", text))
    if len(scan_inputs) < 2:
        print(f"break_netlist: fewer than two SI pins in {source}")
        return 1
    first, second = scan_inputs[0], scan_inputs[1]
    moved = text[:second.start()] + f".SI({first.group(1)})" + text[second.end():]
    with open(f"{folder}/si_moved.v", "w") as out:
        out.write(moved)

    enables = list(re.finditer(r"\.SE\(([^()]*)\)", text))
    if len(enables) < 10:
        print(f"break_netlist: fewer than ten SE pins in {source}")
        return 1
    target = enables[9]
    tied = text[:target.start()] + ".SE(1'b0)" + text[target.end():]
    with open(f"{folder}/se_low.v", "w") as out:
        out.write(tied)
    print("break_netlist: SI of the second flop moved, SE of the tenth flop tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
