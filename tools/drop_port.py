#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_port.py -- turn an output port of a netlist into a wire
# ----------------------------------------------------------------------------
"""Copy a flat netlist from stdin to stdout with the named output ports made
into inner wires, for an equivalence check against a reference without them.
"""
import re
import sys


def main():
    names = set(sys.argv[1:])
    text = sys.stdin.read()
    header_end = text.index(";", text.index("module "))
    header, body = text[:header_end], text[header_end:]
    for name in names:
        header, removed = re.subn(r"\s*\b%s\b\s*,?" % re.escape(name), "", header, count=1)
        if not removed:
            sys.exit(f"drop_port: {name} is not in the module header")
        body, changed = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(name),
                                lambda match: "wire%s %s;" % (match.group(1) or "", name),
                                body, count=1)
        if not changed:
            sys.exit(f"drop_port: no output declaration of {name}")
    header = re.sub(r",\s*\)", ")", header)
    sys.stdout.write(header + body)


if __name__ == "__main__":
    main()
