#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_summary.py -- merged port slacks and verdict of the flat sessions
# ----------------------------------------------------------------------------

import csv
import sys
from pathlib import Path

BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
BANK_GROUPS = ["xo_", "xi_", "others"]
FACTOR_GROUPS = ["poly_", "cand_", "others"]


class Unreadable(Exception):
    pass


def read_rows(path):
    if not path.is_file():
        raise Unreadable(f"no {path}")
    with path.open(newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise Unreadable(f"{path} has no rows")
    return rows


def number(text, where):
    if text == "":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"unparsed figure '{text}' in {where}") from None


def group_of(port, groups):
    for prefix in groups[:-1]:
        if port.startswith(prefix):
            return prefix + "*"
    return "others"


def port_worst(rows, groups, where):
    """{(instance, group): [ports, worst slack, port, memory on path, untimed]}"""
    worst = {}
    for row in rows:
        key = (row["instance"], group_of(row["port"], groups))
        slack = number(row["slack_ps"], where)
        entry = worst.setdefault(key, [0, None, "", False, 0])
        entry[0] += 1
        if slack is None:
            if row["untimed"] not in ("untimed", "constant", "unloaded"):
                raise Unreadable(f"port {row['instance']}/{row['port']} has neither slack nor reason in {where}")
            entry[4] += row["untimed"] == "untimed"
        elif entry[1] is None or slack < entry[1]:
            entry[1:4] = [slack, row["port"], row["memory_on_path"] == "1"]
    return worst


def text(value, estimate=False):
    if value is None:
        return "untimed"
    return f"{value:+.1f}" + (" e" if estimate else "")


def main():
    arguments = sys.argv[1:]
    hold_margin = None
    if arguments[:1] == ["--hold-margin"] and len(arguments) > 1:
        hold_margin = float(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 2:
        sys.exit("usage: flat_summary.py [--hold-margin PS] FOLDER MODE.CORNER ...")
    folder = Path(arguments[0])
    sessions = arguments[1:]
    faults = []
    summaries = {}
    ports = {}
    clocks = []

    for session in sessions:
        try:
            summary = {row["key"]: row["value"] for row in read_rows(folder / f"{session}.summary.csv")}
            if summary.get("verdict") not in ("PASS", "FAIL"):
                raise Unreadable(f"{session}: no verdict in its summary")
            for key in ("worst_slack_ps", "port_slack_ps", "reference_arrival_ps", "top_mean_arrival_ps"):
                number(summary.get(key, "?"), f"{session}.summary.csv")
            summaries[session] = summary
            mode, corner = session.rsplit(".", 1)
            for name, groups in (("bank_ports", BANK_GROUPS), ("factor_ports", FACTOR_GROUPS)):
                path = folder / f"{session}.{name}.csv"
                for key, entry in port_worst(read_rows(path), groups, path).items():
                    ports[(mode, corner) + key] = entry
            for row in read_rows(folder / f"{session}.clock_arrival.csv"):
                for key in ("mean_ps", "min_ps", "max_ps"):
                    number(row[key], f"{session}.clock_arrival.csv")
                clocks.append(row)
        except Unreadable as error:
            faults.append(str(error))
            continue
        if summary["verdict"] != "PASS":
            faults.append(f"{session} failed")

    modes = []
    for session in sessions:
        mode = session.rsplit(".", 1)[0]
        if mode not in modes:
            modes.append(mode)

    def merged(instances, groups, target):
        lines = []
        with (folder / target).open("w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "mode", "group", "ports", "worst_setup_ps", "setup_port",
                             "setup_estimate", "untimed_setup", "worst_hold_ps", "hold_port",
                             "hold_estimate", "untimed_hold"])
            for mode in modes:
                for instance in instances:
                    for group in groups:
                        name = group if group == "others" else group + "*"
                        setup = ports.get((mode, "ss", instance, name))
                        hold = ports.get((mode, "ff", instance, name))
                        if setup is None or hold is None:
                            missing.append(f"{instance} {name} in {mode}")
                            continue
                        writer.writerow([instance, mode, name, setup[0],
                                         "" if setup[1] is None else f"{setup[1]:.1f}", setup[2],
                                         int(setup[3]), setup[4],
                                         "" if hold[1] is None else f"{hold[1]:.1f}", hold[2],
                                         int(hold[3]), hold[4]])
                        lines.append((mode, instance, name, setup, hold))
        return lines

    missing = []
    bank_lines = merged(BANKS, BANK_GROUPS, "bank_ports_summary.csv")
    factor_lines = merged(["u_factor"], FACTOR_GROUPS, "factor_ports_summary.csv")
    if missing:
        faults.append(f"{len(missing)} port groups lack a corner, first {missing[0]}")

    with (folder / "clock_arrival_summary.csv").open("w", newline="") as handle:
        if clocks:
            writer = csv.DictWriter(handle, fieldnames=list(clocks[0].keys()))
            writer.writeheader()
            writer.writerows(clocks)

    # Report
    print("flat timing: worst slack of each session, ps (e: a memory on the path, typical view)")
    for session, summary in summaries.items():
        print(f"  {session:<14} {summary['check']:<5} whole {text(number(summary['worst_slack_ps'], ''), summary['worst_memory'] == '1'):>10}"
              f"  top ports {text(number(summary['port_slack_ps'], ''), summary['port_memory'] == '1'):>10}"
              f"  {summary['unclocked']} unclocked  {summary['verdict']}")
        for port in ("scan_en", "test_mode"):
            if summary[f"{port}_case"] == "X":
                print(f"  {'':<14} {'':<5} from {port:<9} {text(number(summary[f'{port}_slack_ps'], '')):>8}  (left free)")
    print("flat timing: worst port slack by group, setup at SS / hold at FF, ps")
    for mode, instance, name, setup, hold in bank_lines + factor_lines:
        untimed = f"  ({setup[4]}/{hold[4]} of {setup[0]} untimed)" if setup[4] or hold[4] else ""
        print(f"  {mode:<11} {instance:<9} {name:<7} {text(setup[1], setup[3]):>10} / {text(hold[1], hold[3]):<10}{untimed}")
    print("flat timing: clock arrival at registers, mean (min to max), ps")
    for row in clocks:
        if row["mode"] == modes[0]:
            print(f"  {row['corner']} {row['group']:<14} {row['registers']:>6} {row['mean_ps']:>7} "
                  f"({row['min_ps']} to {row['max_ps']})")

    worst = {}
    for summary in summaries.values():
        value = number(summary["worst_slack_ps"], "")
        if summary["check"] not in worst or value < worst[summary["check"]]:
            worst[summary["check"]] = value
    figures = ", ".join(f"worst {check} {value:+.1f} ps" for check, value in sorted(worst.items(), reverse=True))

    # An ECO must leave flat hold at the repair margin, not only positive
    if hold_margin is not None:
        if "hold" not in worst:
            faults.append("no hold session to hold to the margin")
        elif worst["hold"] < hold_margin:
            faults.append(f"worst hold {worst['hold']:+.1f} ps under the {hold_margin:.1f} ps margin")
    parasitics = {summary["parasitics"] for summary in summaries.values()}
    verdict = "FAIL" if faults or len(summaries) != len(sessions) else "PASS"
    print(f"{verdict}  flat timing: {len(summaries)} of {len(sessions)} sessions, {figures or 'no figures'}, "
          f"{' and '.join(sorted(parasitics)) or 'no'} parasitics, memories by typical view"
          + (": " + "; ".join(faults) if faults else ""))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
