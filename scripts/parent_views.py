#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# parent_views.py -- view slack against flat slack at each port
# ----------------------------------------------------------------------------
"""Compare the port slacks of asd_top in its parent, on the views and flat.

Each corner has a view table and a flat table from scripts/parent_timing.tcl.
A port fails where the view's slack exceeds the flat slack by more than the
tolerance, where it is missing from a table, where its slack does not parse,
or where one side has a path and the other none. A port without a path on
both sides is listed and passes. The exceptions of doc/integration.rst,
section 9.5, must stand in the parent's SDC line for line.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

CORNERS = {"ss": "setup", "ff": "hold"}
MODE = "flow"
FIELDS = ["port", "direction", "clock", "side", "corner", "check", "slack_ps", "startpoint", "endpoint"]


class Fault(Exception):
    pass


def read_ports(path):
    ports = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3 or words[1] not in ("input", "output"):
            raise Fault(f"{path}:{number}: unparsed port line '{line}'")
        ports.append(words)
    if not ports:
        raise Fault(f"no ports in {path}")
    return ports


def read_table(path, side, corner):
    """{port: slack or None}, and the unparsed or repeated ports."""
    if not Path(path).is_file():
        raise Fault(f"no table {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            raise Fault(f"{path}: header {reader.fieldnames}, expected {FIELDS}")
        slacks = {}
        bad = []
        for row in reader:
            port = row["port"]
            if row["side"] != side or row["corner"] != corner or row["check"] != CORNERS[corner]:
                bad.append(f"{port} ({side}.{corner}: row says {row['side']}.{row['corner']} {row['check']})")
                continue
            if port in slacks:
                bad.append(f"{port} ({side}.{corner}: listed twice)")
                continue
            text = row["slack_ps"]
            if text == "":
                slacks[port] = None
                continue
            try:
                slacks[port] = float(text)
            except ValueError:
                bad.append(f"{port} ({side}.{corner}: slack '{text}' unparsed)")
                slacks[port] = "unparsed"
        return slacks, bad


def literal_exceptions(doc):
    """Lines of the literal block of section 9.5 of the integration notes."""
    text = Path(doc).read_text()
    match = re.search(r"^9\.5 .*?\n-+\n(.*?)(?=^\d+(\.\d+)? \S)", text, re.S | re.M)
    if not match:
        raise Fault(f"no section 9.5 in {doc}")
    block = re.search(r"::\n\n((?:    .*\n|\n)+)", match.group(1))
    if not block:
        raise Fault(f"no literal block in section 9.5 of {doc}")
    lines = [line.strip() for line in block.group(1).splitlines()]
    return [line for line in lines if line and not line.startswith("#")]


def sdc_lines(path):
    return {re.sub(r"\s+", " ", line.strip()) for line in Path(path).read_text().splitlines()}


def compare(folder, ports, tolerance):
    rows = []
    faults = []
    for corner, check in CORNERS.items():
        view, view_bad = read_table(folder / f"view.{corner}.csv", "view", corner)
        flat, flat_bad = read_table(folder / f"flat.{corner}.csv", "flat", corner)
        faults.extend(f"{entry}" for entry in view_bad + flat_bad)
        known = {p for p, _, _ in ports}
        for extra in sorted((set(view) | set(flat)) - known):
            faults.append(f"{extra} ({corner}: in a table but not a port of the view)")
        for port, direction, clock in ports:
            row = {"port": port, "direction": direction, "clock": clock, "mode": MODE, "corner": corner,
                   "check": check, "view_slack_ps": "", "flat_slack_ps": "", "difference_ps": "", "result": ""}
            missing = [side for side, table in (("view", view), ("flat", flat)) if port not in table]
            if missing:
                row["result"] = "missing"
                faults.append(f"{port} ({corner}: missing from the {' and '.join(missing)} table)")
                rows.append(row)
                continue
            a, b = view[port], flat[port]
            row["view_slack_ps"] = "" if a is None else a
            row["flat_slack_ps"] = "" if b is None else b
            if "unparsed" in (a, b):
                row["result"] = "unparsed"
            elif a is None and b is None:
                row["result"] = "untimed"
            elif a is None or b is None:
                row["result"] = "view only" if b is None else "flat only"
                faults.append(f"{port} ({corner} {check}: a path on the {row['result'].split()[0]} side alone, "
                              f"view {a if a is not None else 'none'}, flat {b if b is not None else 'none'})")
            else:
                difference = round(a - b, 1)
                row["difference_ps"] = f"{difference:.1f}"
                if difference > tolerance:
                    row["result"] = "optimistic"
                    faults.append(f"{port} ({corner} {check}: view {a:.1f} ps, flat {b:.1f} ps, "
                                  f"view optimistic by {difference:.1f} ps)")
                elif difference < -tolerance:
                    row["result"] = "pessimistic"
                else:
                    row["result"] = "agrees"
            rows.append(row)
    return rows, faults


def summary(rows, tolerance):
    lines = []
    for corner, check in CORNERS.items():
        part = [r for r in rows if r["corner"] == corner]
        counts = {}
        for r in part:
            counts[r["result"]] = counts.get(r["result"], 0) + 1
        compared = [r for r in part if r["difference_ps"] != ""]
        text = ", ".join(f"{counts[k]} {k}" for k in sorted(counts))
        lines.append(f"parent views {corner} {check}: {len(part)} port bits, {text}")
        if compared:
            high = max(compared, key=lambda r: float(r["difference_ps"]))
            low = min(compared, key=lambda r: float(r["difference_ps"]))
            lines.append(f"parent views {corner} {check}: difference from {low['difference_ps']} ps ({low['port']}) "
                         f"to {high['difference_ps']} ps ({high['port']}), tolerance {tolerance:g} ps")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="folder of the parent sessions' tables")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--doc", help="integration notes whose section 9.5 the SDC must hold")
    parser.add_argument("--sdc", help="parent SDC of the sessions")
    parser.add_argument("--output", help="per-port table to write")
    args = parser.parse_args()
    folder = Path(args.folder)

    try:
        ports = read_ports(folder / "ports.txt")
        rows, faults = compare(folder, ports, args.tolerance)
        if args.doc and args.sdc:
            present = sdc_lines(args.sdc)
            for line in literal_exceptions(args.doc):
                if re.sub(r"\s+", " ", line) not in present:
                    faults.append(f"SDC: '{line}' of {args.doc} is not in {args.sdc}")
    except (Fault, OSError) as error:
        print(f"FAIL  parent views: {error}")
        return 1

    output = Path(args.output) if args.output else folder / "parent_views.csv"
    with open(output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    for line in summary(rows, args.tolerance):
        print(line)
    for row in rows:
        if row["result"] == "pessimistic":
            print(f"pessimistic  {row['port']} ({row['corner']} {row['check']}): view {row['view_slack_ps']} ps, "
                  f"flat {row['flat_slack_ps']} ps, {row['difference_ps']} ps")
    for fault in faults:
        print(f"FAIL  {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict}  parent views: {len(faults)} faults, table {output}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
