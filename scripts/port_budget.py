#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_budget.py -- partition port budgets against alone and flat slack
# ----------------------------------------------------------------------------
"""Join each partition port's budget with its slack alone and in every flat
placement, and estimate the share of the period used outside the partition.

For a setup path through a port, the time used outside the partition is the
budget plus the slack alone minus the flat slack. A row whose figure cannot
be read fails the run."""

import argparse
import csv
import re
import sys
from pathlib import Path

PERIOD_PS = 1204.8
INSTANCES = {
    "asd_bank": ["u_bank0", "u_bank1", "u_bank2", "u_bank3"],
    "asd_factor": ["u_factor"],
}
FLAT_FILES = {"asd_bank": "bank_ports.csv", "asd_factor": "factor_ports.csv"}

# Port groups and the SDC share that budgets them
GROUPS = {
    "asd_bank": [
        ("xo_", "exchange_out_share"),
        ("xi_", "exchange_in_share"),
        ("rst_n", "reset_share"),
        ("scan_in", "scan_share"),
        ("scan_out", "scan_share"),
        ("scan_en", "test_share"),
        ("test_mode", "test_share"),
    ],
    "asd_factor": [
        ("poly_", "poly_share"),
        ("cand_", "cand_share"),
        ("rst_n", "reset_share"),
        ("scan_in", "scan_share"),
        ("scan_out", "scan_share"),
        ("scan_en", "test_share"),
        ("test_mode", "test_share"),
    ],
}


def fail(message):
    print(f"FAIL  port budget: {message}")
    sys.exit(1)


def read_shares(path):
    shares = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+_share)\s+([0-9.]+)\s*$", line)
        if match:
            shares[match.group(1)] = float(match.group(2))
    if not shares:
        fail(f"no port shares in {path}")
    return shares


def share_of(level, port, shares):
    for prefix, name in GROUPS[level]:
        if port.startswith(prefix):
            if name not in shares:
                fail(f"{name} is not set for {level}")
            return prefix, shares[name]
    fail(f"{level} port {port} belongs to no budget group")


def read_slack(path, key_columns):
    if not path.exists():
        fail(f"no {path}")
    table = {}
    with path.open() as handle:
        for row in csv.DictReader(handle):
            key = tuple(row[column] for column in key_columns)
            value = row["slack_ps"]
            table[key] = float(value) if value not in ("", None) else None
    if not table:
        fail(f"{path} is empty")
    return table


def number(value):
    return "" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc-dir", type=Path, required=True)
    parser.add_argument("--alone", type=Path, required=True)
    parser.add_argument("--flat", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    rows = []
    worst = {}
    for level, instances in INSTANCES.items():
        shares = read_shares(arguments.sdc_dir / f"{level}.sdc")
        alone_setup = read_slack(arguments.alone / f"{level}_ss.csv", ["port"])
        alone_hold = read_slack(arguments.alone / f"{level}_ff.csv", ["port"])
        flat_setup = read_slack(arguments.flat / f"func.ss.{FLAT_FILES[level]}", ["instance", "port"])
        flat_hold = read_slack(arguments.flat / f"func.ff.{FLAT_FILES[level]}", ["instance", "port"])

        for (port,) in sorted(alone_setup):
            group, share = share_of(level, port, shares)
            budget = share * PERIOD_PS
            row = {
                "level": level, "port": port, "group": group,
                "budget_pct": f"{100 * share:.0f}", "budget_ps": f"{budget:.1f}",
                "alone_setup_ps": number(alone_setup[(port,)]),
                "alone_hold_ps": number(alone_hold.get((port,))),
            }
            outside = []
            for instance in instances:
                if (instance, port) not in flat_setup:
                    fail(f"{instance}/{port} is missing from the flat timing")
                setup = flat_setup[(instance, port)]
                hold = flat_hold.get((instance, port))
                row[f"{instance}_setup_ps"] = number(setup)
                row[f"{instance}_hold_ps"] = number(hold)
                if setup is not None and alone_setup[(port,)] is not None:
                    outside.append(budget + alone_setup[(port,)] - setup)
                key = (level, group, instance)
                current = worst.setdefault(key, [None, None, None])
                if setup is not None and (current[0] is None or setup < current[0]):
                    current[0] = setup
                if hold is not None and (current[1] is None or hold < current[1]):
                    current[1] = hold
                if outside and (current[2] is None or outside[-1] > current[2]):
                    current[2] = outside[-1]
            row["outside_used_ps"] = number(max(outside) if outside else None)
            rows.append(row)

    columns = ["level", "port", "group", "budget_pct", "budget_ps", "alone_setup_ps", "alone_hold_ps"]
    for instances in INSTANCES.values():
        for instance in instances:
            columns += [f"{instance}_setup_ps", f"{instance}_hold_ps"]
    columns.append("outside_used_ps")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    with arguments.output.open("w", newline="") as handle:
        handle.write("# Generated by scripts/port_budget.py (make port-budget); not to be edited.\n")
        writer = csv.DictWriter(handle, fieldnames=columns, restval="")
        writer.writeheader()
        writer.writerows(rows)

    print("port budget: worst flat slack by group, setup at SS / hold at FF, and the most used outside, ps")
    for (level, group, instance), (setup, hold, outside) in sorted(worst.items()):
        print(f"  {level:10s} {group:9s} {instance:8s} {number(setup):>8s} / {number(hold):>7s}"
              f"   outside {number(outside):>7s}")
    print(f"port budget: {len(rows)} ports, {arguments.output}")


if __name__ == "__main__":
    main()
