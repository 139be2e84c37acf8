#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_arc.py -- copy of a Liberty view with one arc removed or moved
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description="Remove one timing group of one pin from a Liberty view.")
    parser.add_argument("lib")
    parser.add_argument("pin")
    parser.add_argument("timing_type")
    parser.add_argument("output")
    parser.add_argument("--lower", type=float, help="keep the group, with every table value lowered by this")
    args = parser.parse_args()

    text = Path(args.lib).read_text()
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(args.pin), text)
    if not match:
        print(f"FAIL  drop arc: no pin {args.pin} in {args.lib}")
        return 1
    pin_end = group_end(text, match.start())

    removed = []
    position = match.end()
    while True:
        timing = re.compile(r"\btiming\s*\(\s*\)\s*\{").search(text, position, pin_end)
        if not timing:
            break
        end = group_end(text, timing.start())
        kind = re.search(r"timing_type\s*:\s*(\w+)", text[timing.start():end])
        if kind and kind.group(1) == args.timing_type:
            line_start = text.rindex("\n", 0, timing.start()) + 1
            removed.append((line_start, end + (1 if text[end:end + 1] == "\n" else 0)))
        position = end
    if len(removed) != 1:
        print(f"FAIL  drop arc: {len(removed)} {args.timing_type} groups on {args.pin}, expected one")
        return 1

    start, end = removed[0]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    if args.lower is None:
        Path(args.output).write_text(text[:start] + text[end:])
        print(f"drop arc: {args.output} is {args.lib} without the {args.timing_type} arc of {args.pin} "
              f"({text[start:end].count(chr(10))} lines)")
        return 0

    def lower_values(match):
        numbers = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda n: f"{float(n.group(0)) - args.lower:g}", match.group(1))
        return f"values({numbers})"

    group, count = re.subn(r"values\(([^()]*)\)", lower_values, text[start:end])
    if count == 0:
        print(f"FAIL  drop arc: no table in the {args.timing_type} arc of {args.pin}")
        return 1
    Path(args.output).write_text(text[:start] + group + text[end:])
    print(f"drop arc: {args.output} is {args.lib} with the {args.timing_type} arc of {args.pin} "
          f"lowered by {args.lower:g} ps ({count} tables)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
