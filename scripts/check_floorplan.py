#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py -- placed layout against floorplan and scan targets
# ----------------------------------------------------------------------------
"""Check a placed DEF of one level, and the level's flow settings, against
the floorplan and scan targets of the plan.

    check_floorplan.py LEVEL DEF [--setup flow/LEVEL/setup.tcl]

Every fault is printed, and the exit code is 1 if there is any. A DEF that
cannot be read, or a section that is missing, is a fault too.
"""
import argparse
import glob
import os
import re
import sys

# ============================================================================
# Targets
# ============================================================================
# utilization: share of the free core (macros with their halos taken out),
# held between the target and the target plus what placement repair adds.
TARGETS = {
    "asd_bank": {
        "utilization": 0.54,
        "utilization_growth": 0.06,
        "top_layer": "M6",
        "macros": {"fakeregfile_32x46": (4, {"MY"})},
        "pin_sides": {r"^(xo_|xi_)": "S", r"^clk$": "S"},
        "chains": 4,
        "balanced": 4,
    },
    "asd_factor": {
        "utilization": 0.52,
        "utilization_growth": 0.06,
        "top_layer": "M6",
        "macros": {"fakeregfile_128x64": (2, {"R0"}), "fakeram_256x64": (1, {"R0"})},
        "pin_sides": {r"^(poly_|cand_)": "W", r"^clk$": "W"},
        "chains": 4,
        "balanced": 4,
    },
    "asd_top": {
        "utilization": None,
        "utilization_growth": None,
        "top_layer": "M7",
        "macros": {"fakeram_256x128": (2, {"MY", "R0"})},
        "west_to_east": {"fakeram_256x128": ["MY", "R0"]},
        "pin_sides": {r"^(sym_|cw_)": "W", r"^(psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)": "S",
                      r"^(scan_|test_mode)": "S"},
        "chains": 9,
        "balanced": 8,
        "partitions": {"u_bank0": "R0", "u_bank1": "MY", "u_bank2": "MX", "u_bank3": "R180",
                       "u_factor": "R0"},
    },
}
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
              "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CHAIN_BALANCE = 0.10
SYNCHRONIZER = re.compile(r"(first|second)_stage")


class Report:
    def __init__(self):
        self.faults = 0

    def fault(self, text):
        print(f"FAIL  {text}")
        self.faults += 1

    def passed(self, text):
        print(f"ok    {text}")


# ============================================================================
# Reading
# ============================================================================
def lef_sizes():
    sizes = {}
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    for path in glob.glob(os.path.join(kit, "*.lef")):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise ValueError(f"DEF has no {name} section")
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, status, float(x) / units, float(y) / units,
                                                    DEF_ORIENT.get(orient, orient))

    pins = {}
    for entry in section(text, "PINS").split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        if name and layer and place and not special:
            pins[name.group(1).replace("\\", "")] = (layer.group(1), float(place.group(1)) / units,
                                                       float(place.group(2)) / units)

    nets = {}
    for entry in section(text, "NETS").split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        nets[name.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in
                                                 re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    blockages = [tuple(float(v) / units for v in box) for box in
                 re.findall(r"PLACEMENT\s*(?:\+\s*\S+\s*)*RECT\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text)]
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)", text, re.M)
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "blockages": blockages, "rows": rows, "units": units}


def read_setup(path):
    values = {}
    with open(path) as setup:
        for line in setup:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
    return values


def box_of(component, sizes):
    master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in ("R90", "R270", "MXR90", "MYR90", "E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ============================================================================
# Checks
# ============================================================================
def check_utilization(layout, sizes, target, setup, report):
    if target["utilization"] is None:
        report.passed("utilization not judged at this level")
        return
    die = layout["die"]
    halo = float(setup.get("macro_halo", 0))
    margin = float(setup.get("core_margin", 0))
    core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    macro_area = 0.0
    cell_area = 0.0
    for name, component in layout["components"].items():
        master = component[0]
        if master not in sizes:
            report.fault(f"no LEF size for {master}")
            continue
        width, height = sizes[master]
        if master.startswith(("fakeram", "fakeregfile")):
            macro_area += (width + 2 * halo) * (height + 2 * halo)
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += width * height
    share = cell_area / (core - macro_area)
    low, high = target["utilization"], target["utilization"] + target["utilization_growth"]
    text = f"utilization {100 * share:.1f}% of the free core, target {100 * low:.0f}% to {100 * high:.0f}%"
    if low - 0.01 <= share <= high:
        report.passed(text)
    else:
        report.fault(text)
    if abs(float(setup.get("utilization", -1)) - low) > 1e-6:
        report.fault(f"flow setting utilization {setup.get('utilization')} is not the target {low}")


def check_macros(layout, sizes, target, report):
    found = {}
    for name, component in layout["components"].items():
        master, status, _, _, orient = component
        if master in target["macros"] or master.startswith(("fakeram", "fakeregfile")):
            found.setdefault(master, []).append((name, status, orient, component))
    for master, (count, orients) in target["macros"].items():
        placed = found.get(master, [])
        if len(placed) != count:
            report.fault(f"{len(placed)} {master}, expected {count}")
        for name, status, orient, component in placed:
            if status not in ("FIXED", "FIRM", "COVER"):
                report.fault(f"macro {name} is {status}, not fixed")
            if orient not in orients:
                report.fault(f"macro {name} has orientation {orient}, expected {sorted(orients)}")
    for master in found:
        if master not in target["macros"]:
            report.fault(f"unexpected macro {master}")
    # Buffers that face each other: the western one MY, the eastern one R0
    for master, orients in target.get("west_to_east", {}).items():
        placed = sorted(found.get(master, []), key=lambda entry: entry[3][2])
        if [entry[2] for entry in placed] != orients:
            report.fault(f"{master} from west to east is {[entry[2] for entry in placed]}, expected {orients}")
        else:
            report.passed(f"{master} from west to east: {', '.join(orients)}")
    for name, orient in target.get("partitions", {}).items():
        component = layout["components"].get(name)
        if component is None:
            report.fault(f"partition {name} is missing")
        elif component[1] not in ("FIXED", "FIRM", "COVER"):
            report.fault(f"partition {name} is {component[1]}, not fixed")
        elif component[4] != orient:
            report.fault(f"partition {name} has orientation {component[4]}, expected {orient}")
        else:
            report.passed(f"partition {name} fixed in {orient}")
    report.passed(f"macros checked: {sum(len(v) for v in found.values())}")


def check_keepouts(layout, sizes, setup, report):
    halo = float(setup.get("macro_halo", 0))
    macros = [box_of(c, sizes) for c in layout["components"].values()
              if c[0].startswith(("fakeram", "fakeregfile"))]
    for box in macros:
        wanted = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        covered = any(b[0] <= wanted[0] + 1e-3 and b[1] <= wanted[1] + 1e-3 and
                      b[2] >= wanted[2] - 1e-3 and b[3] >= wanted[3] - 1e-3 for b in layout["blockages"])
        if not covered:
            report.fault(f"macro at ({box[0]:.2f}, {box[1]:.2f}) has no keep-out of {halo} um")
    intruders = 0
    for name, component in layout["components"].items():
        if component[0] not in sizes or component[0].startswith(("fakeram", "fakeregfile")):
            continue
        cell = box_of(component, sizes)
        for box in macros:
            if cell[0] < box[2] + halo - 1e-3 and box[0] - halo + 1e-3 < cell[2] and \
               cell[1] < box[3] + halo - 1e-3 and box[1] - halo + 1e-3 < cell[3]:
                intruders += 1
                break
    if intruders:
        report.fault(f"{intruders} cells inside macro keep-outs")
    report.passed(f"keep-outs checked around {len(macros)} macros")


def check_pins(layout, target, report):
    die = layout["die"]
    for pattern, side in target["pin_sides"].items():
        names = [name for name in layout["pins"] if re.search(pattern, name)]
        if not names:
            report.fault(f"no pin matches {pattern}")
            continue
        wrong = []
        for name in names:
            _, x, y = layout["pins"][name]
            edge = min((abs(y - die[1]), "S"), (abs(y - die[3]), "N"),
                       (abs(x - die[0]), "W"), (abs(x - die[2]), "E"))[1]
            if edge != side:
                wrong.append(f"{name} ({edge})")
        if wrong:
            report.fault(f"{len(wrong)} pins of {pattern} off the {side} edge: {', '.join(wrong[:4])}")
        else:
            report.passed(f"{len(names)} pins of {pattern} on the {side} edge")


def check_layers(layout, target, setup, report):
    top = LAYER_ORDER.index(target["top_layer"])
    high = [name for name, (layer, _, _) in layout["pins"].items()
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top]
    if high:
        report.fault(f"{len(high)} signal pins above {target['top_layer']}: {', '.join(high[:4])}")
    signal = setup.get("signal_layers", "")
    match = re.match(r"(M\d)-(M\d)", signal)
    if not match:
        report.fault(f"flow setting signal_layers '{signal}' cannot be read")
    elif LAYER_ORDER.index(match.group(2)) > top:
        report.fault(f"flow routes signals up to {match.group(2)}, above {target['top_layer']}")
    else:
        report.passed(f"signal layers {signal}, pins within {target['top_layer']}")


def read_partition_chains(paths):
    lengths = {}
    for path in paths:
        with open(path) as chains:
            master = chains.readline().strip()
            for line in chains:
                index, length = line.split()
                lengths[(master, int(index))] = int(length)
    return lengths


def check_chains(layout, target, report, partition_chains):
    nets = layout["nets"]
    driver_of = {}
    loads_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin == "QN":
                driver_of[inst] = net
            loads_of.setdefault(net, []).append((inst, pin))
    output_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin == "Y":
                output_of[inst] = net

    # Repair may have put buffers or inverters on a chain's nets
    def buffered(start):
        found = [start]
        for net in found:
            for inst, pin in loads_of.get(net, []):
                master = layout["components"].get(inst, ("",))[0]
                if pin == "A" and master.startswith(("BUF", "INV")) and output_of.get(inst) not in found:
                    found.append(output_of[inst])
        return [n for n in found if n]

    flops = {name for name, c in layout["components"].items() if c[0].startswith("SDFH")}
    plain = [name for name, c in layout["components"].items()
             if re.match(r"DFF|DHL|DLL", c[0]) and not SYNCHRONIZER.search(name)]
    if plain:
        report.fault(f"{len(plain)} functional flops without scan: {', '.join(plain[:3])}")
    lengths = []
    seen = set()
    for index in range(target["chains"]):
        port = f"scan_in[{index}]"
        net = next((n for n, pins in nets.items() if ("PIN", port) in pins), None)
        if net is None:
            report.fault(f"chain {index}: no net on {port}")
            continue
        length = 0
        while True:
            reach = buffered(net)
            segment = [(inst, pin) for n in reach for inst, pin in loads_of.get(n, [])
                       if pin.startswith("scan_in[") and inst != "PIN"]
            if segment:
                inst, pin = segment[0]
                master = layout["components"][inst][0]
                part = int(pin[len("scan_in["):-1])
                if (master, part) not in partition_chains:
                    report.fault(f"chain {index}: no chain length of {master} chain {part}")
                    break
                length += partition_chains[(master, part)]
                net = next((n for n, pins in nets.items() if (inst, f"scan_out[{part}]") in pins), None)
                if net is None:
                    break
                continue
            following = [inst for n in reach for inst, pin in loads_of.get(n, []) if pin == "SI"]
            if not following:
                break
            inst = following[0]
            if inst in seen:
                report.fault(f"chain {index}: {inst} twice")
                break
            seen.add(inst)
            length += 1
            net = driver_of.get(inst)
            if net is None:
                break
        end = f"scan_out[{index}]"
        end_net = next((n for n, pins in nets.items() if ("PIN", end) in pins), None)
        end_driver = [inst for inst, pin in nets.get(end_net, []) if pin == "Y"]
        reach = buffered(net) if net else []
        reaches = end_net in reach or any((inst, "A") in nets.get(n, []) for n in reach for inst in end_driver)
        if not reaches:
            report.fault(f"chain {index}: does not reach {end}")
        elif end_driver and SYNCHRONIZER.search(end_driver[0]):
            report.fault(f"chain {index}: ends on a synchronizer")
        lengths.append(length)
    missing = flops - seen
    if missing:
        report.fault(f"{len(missing)} scan flops in no chain")
    synchronizers = [name for name in seen if SYNCHRONIZER.search(name)]
    if synchronizers:
        report.fault(f"synchronizer flops in chains: {', '.join(synchronizers[:3])}")
    balanced = lengths[:target["balanced"]]
    if len(lengths) > len(balanced):
        report.passed(f"{len(lengths) - len(balanced)} chains of their own clock: {lengths[len(balanced):]} flops")
    lengths = balanced
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        text = f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.1f}%"
        if spread > CHAIN_BALANCE:
            report.fault(text)
        else:
            report.passed(text)
    elif lengths:
        report.fault(f"empty chain among lengths {lengths}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--setup")
    parser.add_argument("--partition-chains", nargs="*", default=[],
                        help="scan_chains.txt of each hardened partition")
    args = parser.parse_args()
    target = TARGETS[args.level]
    report = Report()
    setup_path = args.setup or os.path.join("flow", args.level, "setup.tcl")
    try:
        layout = read_def(args.def_file)
        setup = read_setup(setup_path)
    except (OSError, ValueError, AttributeError) as problem:
        print(f"FAIL  cannot read the inputs: {problem}")
        return 1
    sizes = lef_sizes()
    if not sizes:
        print("FAIL  no LEF sizes found under $FLOW_HOME")
        return 1
    check_utilization(layout, sizes, target, setup, report)
    check_macros(layout, sizes, target, report)
    check_keepouts(layout, sizes, setup, report)
    check_pins(layout, target, report)
    check_layers(layout, target, setup, report)
    try:
        partition_chains = read_partition_chains(args.partition_chains)
    except (OSError, ValueError) as problem:
        print(f"FAIL  cannot read the partition chains: {problem}")
        return 1
    check_chains(layout, target, report, partition_chains)
    print(f"{'FAIL' if report.faults else 'PASS'}  {args.level} {args.def_file}: {report.faults} faults")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
