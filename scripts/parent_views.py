#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# parent_views.py -- view slack against flat slack at each port
# ----------------------------------------------------------------------------
"""Compare the port slacks of asd_top in its parent, on the views and flat.

Each corner has a view table and a flat table from scripts/parent_timing.tcl.
A port whose view slack exceeds the flat slack by more than the tolerance
passes only where a cause found on its flat path accounts for the excess to
within RESIDUAL_PS: the flat path's loss to inputs switching together, which
a view characterized port by port cannot hold, and on a port whose bound
ignores clock latency the block's clock arrival at the register, which the
view's check arc takes off. A port also fails where it is missing from a
table, where a value does not parse, or where one side has a path and the
other none. A port without a path on both sides is listed and passes. The
exceptions of the integration notes, section 9.5 or the section of a speed
grade, must stand in the parent's SDC line for line.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

CORNERS = {"ss": "setup", "ff": "hold"}
INSTANCE = "u_decoder"
RESIDUAL_PS = 1.0
MODE = "flow"
FIELDS = ["port", "direction", "clock", "side", "corner", "check", "slack_ps", "startpoint", "endpoint",
          "data_ps", "clock_ps", "apart_slack_ps"]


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
    """{port: slack or None}, the flat path's shares by port, and the unparsed or repeated ports."""
    if not Path(path).is_file():
        raise Fault(f"no table {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            raise Fault(f"{path}: header {reader.fieldnames}, expected {FIELDS}")
        slacks = {}
        extras = {}
        bad = []
        for row in reader:
            port = row["port"]
            extras.setdefault(port, {})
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
                continue
            for field in ("data_ps", "clock_ps", "apart_slack_ps"):
                value = row[field]
                try:
                    extras[port][field] = None if value == "" else float(value)
                except ValueError:
                    bad.append(f"{port} ({side}.{corner}: {field} '{value}' unparsed)")
                    slacks[port] = "unparsed"
                    break
        return slacks, extras, bad


def literal_exceptions(doc, section):
    """Lines of the literal block of one section of the integration notes."""
    text = Path(doc).read_text()
    heading = r"^\d+(?:\.\d+)* [^\n]*\n[-=~]+\n"
    match = re.search(rf"^{re.escape(section)} [^\n]*\n[-=~]+\n(.*?)(?={heading}|\Z)", text, re.S | re.M)
    if not match:
        raise Fault(f"no section {section} in {doc}")
    block = re.search(r"::\n\n((?:    .*\n|\n)+)", match.group(1))
    if not block:
        raise Fault(f"no literal block in section {section} of {doc}")
    lines = [line.strip() for line in block.group(1).splitlines()]
    return [line for line in lines if line and not line.startswith("#")]


def latency_free_ports(path):
    """Ports of the instance under a bound that ignores clock latency."""
    ports = set()
    for line in Path(path).read_text().splitlines():
        if "-ignore_clock_latency" in line and "-through" in line:
            ports.update(re.findall(rf"\b{INSTANCE}/(\w+(?:\[\d+\])?)", line))
    return ports


def explain(port, shares, latency_free):
    """Causes of a view's excess slack on this port, their share and the bound."""
    causes = []
    apart = shares.get("apart_slack_ps")
    flat = shares.get("slack_ps")
    if apart is not None and apart > flat:
        causes.append(("inputs switching together", round(apart - flat, 1)))
    if port in latency_free:
        clock = shares.get("clock_ps")
        if clock is None:
            return causes, None, "no clock arrival at the register of its bound"
        causes.append(("clock latency ignored by the bound", clock))
    bound = round(sum(share for _, share in causes) + RESIDUAL_PS, 1)
    return causes, bound, None


def sdc_lines(path):
    return {re.sub(r"\s+", " ", line.strip()) for line in Path(path).read_text().splitlines()}


def compare(folder, ports, tolerance, latency_free):
    rows = []
    faults = []
    notes = []
    for corner, check in CORNERS.items():
        view, _, view_bad = read_table(folder / f"view.{corner}.csv", "view", corner)
        flat, flat_extras, flat_bad = read_table(folder / f"flat.{corner}.csv", "flat", corner)
        faults.extend(f"{entry}" for entry in view_bad + flat_bad)
        known = {p for p, _, _ in ports}
        for extra in sorted((set(view) | set(flat)) - known):
            faults.append(f"{extra} ({corner}: in a table but not a port of the view)")
        for port, direction, clock in ports:
            row = {"port": port, "direction": direction, "clock": clock, "mode": MODE, "corner": corner,
                   "check": check, "view_slack_ps": "", "flat_slack_ps": "", "difference_ps": "", "result": "",
                   "bound_ps": "", "causes": "", "flat_data_ps": "", "flat_clock_ps": "", "flat_apart_slack_ps": ""}
            missing = [side for side, table in (("view", view), ("flat", flat)) if port not in table]
            if missing:
                row["result"] = "missing"
                faults.append(f"{port} ({corner}: missing from the {' and '.join(missing)} table)")
                rows.append(row)
                continue
            a, b = view[port], flat[port]
            for field in ("data_ps", "clock_ps", "apart_slack_ps"):
                value = flat_extras.get(port, {}).get(field)
                row[f"flat_{field}"] = "" if value is None else value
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
                    shares = dict(flat_extras.get(port, {}), slack_ps=b)
                    causes, bound, missing = explain(port, shares, latency_free)
                    text = " + ".join(f"{name} {share:.1f} ps" for name, share in causes)
                    row["causes"] = "; ".join(f"{name} {share:.1f}" for name, share in causes)
                    head = (f"{port} ({corner} {check}: view {a:.1f} ps, flat {b:.1f} ps, "
                            f"view optimistic by {difference:.1f} ps")
                    if missing:
                        row["result"] = "optimistic"
                        faults.append(f"{head}, {missing})")
                    elif not causes:
                        row["result"] = "optimistic"
                        row["bound_ps"] = f"{bound:.1f}"
                        faults.append(f"{head}, no cause found on the flat path)")
                    elif difference > bound:
                        row["result"] = "optimistic"
                        row["bound_ps"] = f"{bound:.1f}"
                        faults.append(f"{head}, beyond {bound:.1f} ps = {text} + {RESIDUAL_PS:g} ps)")
                    else:
                        row["result"] = "explained"
                        row["bound_ps"] = f"{bound:.1f}"
                        notes.append(f"{head}, within {bound:.1f} ps = {text} + {RESIDUAL_PS:g} ps)")
                elif difference < -tolerance:
                    row["result"] = "pessimistic"
                else:
                    row["result"] = "agrees"
            rows.append(row)
    return rows, faults, notes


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
    parser.add_argument("--doc", help="integration notes whose exceptions the SDC must hold")
    parser.add_argument("--section", default="9.5", help="section of the notes that holds the exceptions")
    parser.add_argument("--sdc", help="parent SDC of the sessions")
    parser.add_argument("--output", help="per-port table to write")
    args = parser.parse_args()
    folder = Path(args.folder)

    try:
        ports = read_ports(folder / "ports.txt")
        latency_free = latency_free_ports(args.sdc) if args.sdc else set()
        rows, faults, notes = compare(folder, ports, args.tolerance, latency_free)
        if args.doc and args.sdc:
            present = sdc_lines(args.sdc)
            for line in literal_exceptions(args.doc, args.section):
                if re.sub(r"\s+", " ", line) not in present:
                    faults.append(f"SDC: '{line}' of {args.doc}, section {args.section}, is not in {args.sdc}")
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
    for note in notes:
        print(f"explained  {note}")
    for fault in faults:
        print(f"FAIL  {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict}  parent views: {len(faults)} faults, table {output}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
