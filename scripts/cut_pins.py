#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cut_pins.py -- netlist copy with chosen instance pins left open
# ----------------------------------------------------------------------------
"""Copy a netlist from stdin to stdout with the connection of PIN removed
from every instance whose cell is one of CELLS.

The top's equivalence uses it for the partitions' scan_in pins, which the
RTL ties to the scan_in ports and the layout's chain stitching rewires.
They reach only scan inputs that scan_en = 0 deselects, so both sides leave
them open."""

import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cut_pins.py PIN CELL ... < NETLIST > NETLIST")
    pin = sys.argv[1]
    cells = sys.argv[2:]
    text = sys.stdin.read()
    connection = re.compile(r"\.\s*%s\s*\((?:\{[^}]*\}|[^()]*)\)\s*,?" % re.escape(pin))
    cut = 0

    def instance(match):
        nonlocal cut
        body, count = connection.subn("", match.group(0))
        cut += count
        return re.sub(r",\s*\)\s*;$", ");", body)

    for cell in cells:
        pattern = re.compile(r"^\s*%s\s+\S+\s*\(.*?\)\s*;" % re.escape(cell), re.M | re.S)
        text = pattern.sub(instance, text)
    if cut == 0:
        sys.exit(f"cut_pins: no {pin} connection of {' '.join(cells)} found")
    sys.stderr.write(f"cut_pins: {cut} {pin} connections removed\n")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
