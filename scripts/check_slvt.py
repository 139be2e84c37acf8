#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_slvt.py -- SLVT share of the standard cells of a level
# ----------------------------------------------------------------------------
"""SLVT share of one level, from its placed DEF or its gate netlist.

Counted are the instances whose master the kit's LEF gives as CORE, TIEHIGH
or TIELOW. Taps (WELLTAP), fill and decaps (SPACER), macros (BLOCK) and the
instances of hardened partitions are left out. A master that is in none of
these classes, or an input without a single standard cell, fails the check.
"""
import argparse
import glob
import os
import re
import sys

COUNTED = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
NOT_COUNTED = {"CORE WELLTAP": "taps", "CORE SPACER": "fill and decaps", "BLOCK": "macros"}
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
                 "supply1", "tri", "parameter", "localparam", "defparam", "specify", "endspecify"}


def lef_classes():
    classes = {}
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                    macro = None
    return classes


# ============================================================================
# Instance masters
# ============================================================================
def def_masters(text):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), re.M)
    if len(masters) != int(match.group(1)):
        raise ValueError(f"COMPONENTS declares {match.group(1)} instances, {len(masters)} read")
    return masters


def netlist_masters(text, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
        instances = []
        for statement in body.split(";"):
            match = re.match(r"\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*(\[[^\]]*\]\s*)?\(", statement, re.S)
            if match and match.group(1) not in VERILOG_WORDS:
                instances.append(match.group(1))
        modules[name] = instances
    if not modules:
        raise ValueError("no module")
    if top is None:
        used = {master for instances in modules.values() for master in instances}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise ValueError(f"cannot tell the top module among {', '.join(roots) or 'none'}")
        top = roots[0]
    if top not in modules:
        raise ValueError(f"no module {top}")

    # Submodules of the level are expanded, hardened partitions are not
    masters = []
    pending = [top]
    while pending:
        for master in modules[pending.pop()]:
            if master in modules:
                pending.append(master)
            else:
                masters.append(master)
    return masters


def read_masters(path, top):
    with open(path) as handle:
        text = handle.read()
    if re.search(r"^DESIGN\s+\S+\s*;", text, re.M):
        return "DEF", def_masters(text)
    return "netlist", netlist_masters(text, top)


# ============================================================================
# Share
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("file")
    parser.add_argument("--limit", type=float, default=0.32)
    parser.add_argument("--top", help="top module of a netlist, if not the only root")
    parser.add_argument("--hierarchy", nargs="*", default=["asd_bank", "asd_factor"],
                        help="hardened partitions, not counted at the level above them")
    args = parser.parse_args()

    try:
        kind, masters = read_masters(args.file, args.top)
    except (OSError, ValueError, UnicodeDecodeError) as problem:
        print(f"FAIL  slvt {args.level}: cannot read {args.file}: {problem}")
        return 1
    classes = lef_classes()
    if not classes:
        print("FAIL  slvt: no cell LEF found under $FLOW_HOME/platforms/asap7/lef")
        return 1

    counted = 0
    slvt = 0
    left_out = {}
    unknown = set()
    for master in masters:
        kind_of = classes.get(master)
        if kind_of in COUNTED:
            counted += 1
            if master.endswith("_SL"):
                slvt += 1
        elif kind_of in NOT_COUNTED:
            left_out[NOT_COUNTED[kind_of]] = left_out.get(NOT_COUNTED[kind_of], 0) + 1
        elif master in args.hierarchy:
            left_out["partitions"] = left_out.get("partitions", 0) + 1
        else:
            unknown.add(master)

    if unknown:
        print(f"FAIL  slvt {args.level}: masters of no known class: {', '.join(sorted(unknown)[:5])}")
        return 1
    if counted == 0:
        print(f"FAIL  slvt {args.level}: no standard cell in {args.file}")
        return 1

    share = slvt / counted
    skipped = ", ".join(f"{count} {name}" for name, count in sorted(left_out.items()))
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict}  slvt {args.level} {100 * share:.1f}% ({slvt} of {counted} standard cells, limit "
          f"{100 * args.limit:.0f}%) from the {kind} {args.file}; not counted: {skipped or 'nothing'}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
