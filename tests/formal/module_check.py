#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# module_check.py -- RTL harness as one netlist for property proofs
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from prepare import Netlist, cut_boxes, fail, identifier, ungate  # noqa: E402
from module_miter import read_module  # noqa: E402


# ============================================================================
# Internal nets as outputs
# ============================================================================
# A property reads a net of the flattened harness by its hierarchical name,
# so each named net becomes an output port of the netlist.
def expose(module, names):
    for name in names:
        net = module["netnames"].get(name)
        if net is None:
            near = sorted(key for key in module["netnames"] if key.endswith(name.split(".")[-1]))
            fail("no net %s in the harness, near: %s" % (name, ", ".join(near[:8])))
        port = "x_" + identifier(name)
        if port in module["ports"]:
            fail("two exposed nets named %s" % port)
        module["ports"][port] = {"direction": "output", "bits": net["bits"]}
        print("expose   %-40s %3d bits as %s" % (name, len(net["bits"]), port))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the harness module")
    parser.add_argument("--harness", required=True, help="file of the harness module")
    parser.add_argument("--source", action="append", default=[], help="RTL files below the harness")
    parser.add_argument("--cells", required=True, help="gating cell stub")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--expose", action="append", default=[], help="hierarchical net names")
    parser.add_argument("--cut", action="append", default=[],
                        help="submodules whose outputs become free inputs of the netlist")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)

    work = os.path.join(arguments.output, "design")
    os.makedirs(work, exist_ok=True)
    module = read_module(arguments, arguments.top, [arguments.harness] + arguments.source, work,
                         boxes=arguments.cut)
    expose(module, arguments.expose)
    net = Netlist(module)
    root = module["ports"][arguments.clock]["bits"][0]
    converted, resolve = ungate(net, [root], {})
    kinds = set(cell["type"] for cell in module["cells"].values()
                if cell["type"].split("$")[0] in arguments.cut)
    if set(kind.split("$")[0] for kind in kinds) != set(arguments.cut):
        fail("cut modules found: %s" % ", ".join(sorted(kinds)))
    boxes = cut_boxes(module, net, resolve, kinds, root)
    for name, (direction, width) in sorted(boxes.items()):
        if direction == "input":
            print("cut      %-60s %3d bits free" % (name, width))
    for cell in module["cells"].values():
        cell.pop("gates", None)
    print("design   %s, %d cells, %d registers behind gates" % (arguments.top, len(module["cells"]), converted))

    with open(os.path.join(arguments.output, "design.json"), "w") as handle:
        json.dump({"creator": "module_check.py", "modules": {"design": module}}, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main())
