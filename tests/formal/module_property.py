#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# module_property.py -- one RTL module with clocks ungated, for properties
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from module_miter import read_module  # noqa: E402
from prepare import Netlist, fail, ungate  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the design's module")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--source", action="append", default=[], help="submodules")
    parser.add_argument("--cells", required=True, help="gating cell stub")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)

    # one copy, gated registers as hold multiplexers
    work = os.path.join(arguments.output, "copy")
    os.makedirs(work, exist_ok=True)
    module = read_module(arguments, arguments.top, [os.path.join(arguments.rtl, arguments.top + ".sv")] + arguments.source, work)
    if arguments.clock not in module["ports"]:
        fail("%s is no port of %s" % (arguments.clock, arguments.top))
    net = Netlist(module)
    converted, _ = ungate(net, [module["ports"][arguments.clock]["bits"][0]], {})
    for cell in module["cells"].values():
        cell.pop("gates", None)
    with open(os.path.join(arguments.output, "copy.json"), "w") as handle:
        json.dump({"creator": "module_property.py", "modules": {arguments.top: module}}, handle)
    print("copy     %s, %d registers behind gates" % (arguments.top, converted))
    return 0


if __name__ == "__main__":
    sys.exit(main())
