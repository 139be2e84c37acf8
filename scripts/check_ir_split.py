#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_ir_split.py -- static IR drop of the levels added per rail
# ----------------------------------------------------------------------------
import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
TOP = "asd_top"
PARTITIONS = ("asd_bank", "asd_factor")
LEVELS = (TOP,) + PARTITIONS

# The top's drop to a partition's pins and the drop inside the partition add
# on the way from the bumps to the partition's cells. Together they may take
# 2% of the supply, which the locked shares of the levels divide.
TOTAL_PCT = 2.0

DROP_TEXT = re.compile(r"^\s*(\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*%")


def level_share(level, limits_dir):
    path = os.path.join(limits_dir, f"{level}.limits.toml")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    share = limits.get("limits", {}).get("ir_drop_pct")
    if isinstance(share, bool) or not isinstance(share, (int, float)):
        raise ValueError(f"{path} gives no [limits] ir_drop_pct")
    return float(share)


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Sign-off gives one figure for the worst rail only, so each rail's drop is
# read from the item drop/RAIL of its ir check, whose text starts with the
# drop in percent.
def rail_drops(report, faults, level, path):
    checks = report.get("checks")
    check = checks.get("ir") if isinstance(checks, dict) else None
    if not isinstance(check, dict):
        faults.append(f"{level}: {path} has no ir check")
        return {}
    if check.get("status") not in ("pass", "fail"):
        faults.append(f"{level}: the ir check in {path} ended as {check.get('status')!r}, so its drops are not taken")
        return {}
    drops = {}
    for item in check.get("items") or []:
        if not isinstance(item, dict):
            continue
        name = str(item.get("name", ""))
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        match = DROP_TEXT.match(str(item.get("text", "")))
        if not match:
            faults.append(f"{level}: item {name} of {path} not read: {item.get('text')!r}")
            continue
        drops[rail] = float(match.group(1))
    for rail in RAILS:
        if rail not in drops:
            faults.append(f"{level}: {path} gives no drop for {rail}")
    return drops


def same_layout(report, level, layout, faults, path):
    inputs = report.get("inputs")
    recorded = inputs.get(layout) if isinstance(inputs, dict) else None
    if recorded is None:
        faults.append(f"{level}: {path} was not made on {layout}")
        return
    if not os.path.exists(layout):
        faults.append(f"{level}: no {layout}")
        return
    if file_digest(layout) != recorded:
        faults.append(f"{level}: {path} was made on another {layout} than the one in the tree")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=JSON",
                        help="sign-off report.json of a level")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=DEF",
                        help="layout that the level's report must have been made on")
    parser.add_argument("--limits-dir", default="signoff")
    args = parser.parse_args()

    reports = dict(entry.split("=", 1) for entry in args.report if "=" in entry)
    layouts = dict(entry.split("=", 1) for entry in args.layout if "=" in entry)
    faults = []

    # Shares and figures
    shares = {}
    drops = {}
    for level in LEVELS:
        try:
            shares[level] = level_share(level, args.limits_dir)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            faults.append(f"{level}: no share: {error}")
        path = reports.get(level)
        if path is None:
            faults.append(f"{level}: no report given")
            continue
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            faults.append(f"{level}: {path} not read: {error}")
            continue
        if not isinstance(report, dict):
            faults.append(f"{level}: {path} is not a sign-off report")
            continue
        drops[level] = rail_drops(report, faults, level, path)
        if level in layouts:
            same_layout(report, level, layouts[level], faults, path)

    if len(shares) == len(LEVELS):
        worst_share = max(shares[level] for level in PARTITIONS)
        if shares[TOP] + worst_share > TOTAL_PCT:
            faults.append(f"the shares, {shares[TOP]} % at the top and {worst_share} % in a partition, "
                          f"exceed {TOTAL_PCT} %")

    # Levels added per rail
    print(f"{'rail':<5} {'level':<11} {'drop %':>8} {'share %':>8}")
    summary = []
    for rail in RAILS:
        for level in LEVELS:
            drop = drops.get(level, {}).get(rail)
            share = shares.get(level)
            print(f"{rail:<5} {level:<11} {'none' if drop is None else f'{drop:.4f}':>8} "
                  f"{'none' if share is None else f'{share:.2f}':>8}")
            if drop is not None and share is not None and drop > share:
                faults.append(f"{rail}: {level} drops {drop:.4f} %, over its share of {share} %")
        top = drops.get(TOP, {}).get(rail)
        inner = [(drops[level][rail], level) for level in PARTITIONS if rail in drops.get(level, {})]
        if top is None or not inner:
            continue
        worst, worst_level = max(inner)
        total = top + worst
        partial = "" if len(inner) == len(PARTITIONS) else ", not every partition read"
        print(f"{rail:<5} {'added':<11} {total:>8.4f} {TOTAL_PCT:>8.2f}   asd_top and {worst_level}{partial}")
        summary.append(f"{rail} {top:.3f} + {worst:.3f} ({worst_level}) = {total:.3f} %")
        if total > TOTAL_PCT:
            faults.append(f"{rail}: asd_top and {worst_level} drop {total:.4f} % together, over {TOTAL_PCT} %")

    unchecked = [level for level in LEVELS if level not in layouts]
    if unchecked:
        print(f"note: reports not compared with a layout: {', '.join(unchecked)}")
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"FAIL  ir split: {len(faults)} faults")
        return 1
    print(f"PASS  ir split: {'; '.join(summary)}, at most {TOTAL_PCT} %, each level within its share")
    return 0


if __name__ == "__main__":
    sys.exit(main())
