#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff.py -- hand-off folder of the routed levels, with manifest
# ----------------------------------------------------------------------------
import argparse
import csv
import filecmp
import glob
import hashlib
import os
import shutil
import subprocess
import sys
import tempfile

CORNERS = ("ss", "tt", "ff")
TOP = "asd_top"
PARTITIONS = ("asd_bank", "asd_factor")
FLAT_SESSIONS = ("func.ss", "func.ff", "shift.ss", "shift.ff")
REBUDGET_RECORD = ("runs/port_budget_before.csv", "runs/port_budget_after.csv",
                   "runs/flat_timing_rebudget.rst")
ONE_SPEF = "serves SS, TT and FF, since the kit has one extraction rule set"
PARENT_SDC = "tests/parent_views/asd_parent.sdc"


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def source_commit(path):
    commit = git("log", "-1", "--format=%h", "--", path) or "untracked"
    if git("status", "--porcelain", "--", path):
        commit += "-dirty"
    return commit


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(folder, name, label=None):
    label = label or name
    path = os.path.join(folder, f"{name}.stamp")
    if not os.path.exists(path):
        return label
    with open(path) as handle:
        return f"{label} (stamp {handle.read().strip()[:12]})"


def log_has(path, text):
    if not os.path.exists(path):
        return False
    with open(path, errors="replace") as handle:
        return any(line.strip() == text for line in handle)


class Handoff:
    def __init__(self, build, sram_levels):
        self.build = build
        self.left_out = []
        self.sram_levels = set(sram_levels)
        self.entries = []
        self.problems = []
        self.checkout = git("describe", "--always", "--dirty")

    def add(self, source, target, level, content, stage, after=(), corner="", mode="",
            estimate=False, note="", built=True):
        if not os.path.exists(source):
            self.problems.append(f"{source} is missing")
            return
        for older in after:
            if not os.path.exists(older):
                self.problems.append(f"{older}, which {source} describes, is missing")
            elif os.path.getmtime(source) < os.path.getmtime(older):
                self.problems.append(f"{source} is older than {older}")
        commit = self.checkout if built else source_commit(source)
        self.entries.append(dict(source=source, file=target, level=level, content=content,
                                 corner=corner, mode=mode, stage=stage, commit=commit,
                                 estimate="yes" if estimate else "no", note=note))

    def level(self, level, partitions=(), folder=None, prefix=None, release="", build=None, sdc=None,
              parent_section="9.5"):
        build = build or self.build
        folder = folder or os.path.join(build, level)
        prefix = prefix or level
        layout = os.path.join(folder, "final.odb")
        sram = level in self.sram_levels or any(p in self.sram_levels for p in partitions)
        final = stamp(folder, "final")
        views = stamp(folder, "abstract")

        def noted(text):
            return "; ".join(part for part in (release, text) if part)

        if not log_has(os.path.join(folder, "final.log"), f"stage    {level} final"):
            self.problems.append(f"{folder}/final.log shows no final stage of {level}")
        inner = " and ".join(f"{p}/" for p in partitions)
        self.add(os.path.join(folder, "final.v"), f"{prefix}/{level}.v", level, "routed netlist",
                 final, [layout], note=noted(f"partitions as macros, their own in {inner}" if partitions else ""))
        self.add(os.path.join(folder, "final.spef"), f"{prefix}/{level}.spef", level, "parasitics",
                 final, [layout], corner="ss tt ff", note=noted(ONE_SPEF))
        self.add(os.path.join(folder, "final.gds"), f"{prefix}/{level}.gds", level, "GDS", "gds",
                 [layout] + [os.path.join(build, p, "final.gds") for p in partitions],
                 note=noted("partitions merged in" if partitions else ""))

        partition_lefs = [os.path.join(build, p, f"{p}.lef") for p in partitions]
        self.add(os.path.join(folder, f"{level}.lef"), f"{prefix}/{level}.lef", level, "LEF abstract",
                 views, [layout] + partition_lefs, note=noted(""))
        for corner in CORNERS:
            log = os.path.join(folder, f"abstract_{corner}.log")
            if not log_has(log, f"abstract {level} {corner} from final"):
                self.problems.append(f"{log} does not show the {corner} view written from the final stage")
            partition_libs = [os.path.join(build, p, f"{p}_{corner}.lib") for p in partitions]
            note = "session of its own corner, SDC without driving cell"
            if partitions:
                note += ("; the SDC's exceptions with -to (crossing and reset bounds) are not in it,"
                         f" the parent's lines are in the integration notes, section {parent_section}")
            self.add(os.path.join(folder, f"{level}_{corner}.lib"), f"{prefix}/{level}_{corner}.lib",
                     level, "Liberty view", views, [layout] + partition_libs, corner=corner,
                     estimate=sram, note=noted(note))

        placements = "; the one set of all four placements" if level == "asd_bank" else ""
        base = f"layout constraints, sourced by both modes{placements}; needs /opt/signoff/sdc.tcl"
        for mode, suffix, note in (("flow", "", base), ("func", ".func", ""), ("shift", ".shift", "")):
            name = f"{level}{suffix}.sdc"
            if sdc:
                self.add(os.path.join(sdc, name), f"{prefix}/{name}", level, "constraints",
                         stamp(sdc, "inputs", "grade-sources"), mode=mode,
                         note=noted(f"patched copy; {note}" if note else "patched copy"))
            else:
                self.add(os.path.join("constraints", name), f"{prefix}/{name}", level, "constraints",
                         "checkout", mode=mode, note=noted(note), built=False)

    def checks(self, levels, checks=None, prefix="", release="", top_folder=None, build=None, optional=False):
        build = build or self.build
        checks = checks or os.path.join(build, "checks")
        flat = os.path.join(checks, "flat")
        layouts = [os.path.join(top_folder if top_folder and level == TOP else os.path.join(build, level), name)
                   for level in levels for name in ("final.v", "final.spef")]
        sram = bool(self.sram_levels)

        # A grade's build may lack the flat timing and the budget table.
        # What it has is held to the same rules as the release's records.
        if optional and not os.path.isdir(flat):
            self.left_out.append(f"{flat}, no flat timing in the build")
        else:
            names = sorted(os.listdir(flat)) if os.path.isdir(flat) else []
            for required in [f"{session}.summary.csv" for session in FLAT_SESSIONS] + ["flat_timing.log"]:
                if required not in names:
                    self.problems.append(f"{flat}/{required} is missing")
            for name in names:
                mode = name.split(".")[0]
                timing = not name.endswith((".sdc", ".annotation.rpt"))
                self.add(os.path.join(flat, name), f"{prefix}flat/{name}", "flat", "flat timing", "flat-timing",
                         layouts, mode=mode if mode in ("func", "shift", "shift_free") else "",
                         estimate=sram and timing, note=release)

        budget = os.path.join(checks, "budget", "port_budget.csv")
        summaries = [os.path.join(flat, f"{session}.summary.csv") for session in FLAT_SESSIONS]
        if optional and not os.path.exists(budget):
            self.left_out.append(f"{budget}, no port budget table in the build")
        else:
            self.add(budget, f"{prefix}budget/port_budget.csv", "partitions", "port budget table", "port-budget",
                     summaries + [os.path.join(build, p, "final.spef") for p in PARTITIONS],
                     estimate=sram, note=release)
        if prefix:
            return
        for path in REBUDGET_RECORD:
            self.add(path, f"budget/{os.path.basename(path)}", "partitions", "rebudget record",
                     "checkout", estimate=sram, built=False)

    def patched(self, grade, sdc):
        """Refuse a grade's constraints that differ from the checkout's with its patches applied."""
        patches = sorted(glob.glob(os.path.join("grade", grade, "*.patch")))
        if not patches:
            self.problems.append(f"grade/{grade} holds no patch")
            return
        with tempfile.TemporaryDirectory() as scratch:
            copy = os.path.join(scratch, "constraints")
            os.makedirs(copy)
            for source in sorted(glob.glob("constraints/*.sdc")) + [PARENT_SDC]:
                shutil.copy(source, copy)
            for patch in patches:
                with open(patch) as handle:
                    result = subprocess.run(["patch", "-s", "-d", scratch, "-p1"], stdin=handle,
                                            capture_output=True, text=True)
                if result.returncode:
                    self.problems.append(f"{patch} does not apply to the checkout's constraints")
                    return
            for name in sorted(os.listdir(copy)):
                built = os.path.join(sdc, name)
                if os.path.exists(built) and not filecmp.cmp(built, os.path.join(copy, name), shallow=False):
                    self.problems.append(f"{built} differs from the checkout's constraints with the patches "
                                         f"of grade/{grade} applied")

    def grade(self, grade, build, parent_section):
        """A speed grade's levels from its own build, beside the release."""
        if not os.path.isdir(build):
            self.problems.append(f"{build}, the build of the {grade} MHz grade, is missing")
            return
        note = f"{grade} MHz grade, build {build}"
        prefix = f"grade_{grade}"
        sdc = os.path.join(build, "constraints")
        self.patched(grade, sdc)
        for partition in PARTITIONS:
            self.level(partition, prefix=f"{prefix}/{partition}", release=note, build=build, sdc=sdc)
        self.level(TOP, PARTITIONS, prefix=f"{prefix}/{TOP}", release=note, build=build, sdc=sdc,
                   parent_section=parent_section)
        self.checks((TOP,) + PARTITIONS, prefix=f"{prefix}/", release=note, build=build, optional=True)

    def write(self, output):
        if os.path.exists(output):
            shutil.rmtree(output)
        for entry in self.entries:
            target = os.path.join(output, entry["file"])
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(entry["source"], target)
            entry["sha256"] = sha256(target)
        fields = ["file", "level", "content", "corner", "mode", "stage", "commit", "sha256",
                  "estimate", "note"]
        with open(os.path.join(output, "MANIFEST.csv"), "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
            writer.writeheader()
            writer.writerows(self.entries)


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off views of every level.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--output", default="build/handoff")
    parser.add_argument("--sram-levels", nargs="*", default=[],
                        help="levels whose own layout holds an SRAM")
    parser.add_argument("--eco", help="an ECO of the top, as NAME=RELEASE")
    parser.add_argument("--eco-folder", help="the ECO's layout folder")
    parser.add_argument("--eco-checks", help="the ECO's own checks folder")
    parser.add_argument("--eco-start", help="the released database that the ECO starts from")
    parser.add_argument("--grade", action="append", default=[],
                        help="a speed grade as MHZ=BUILD, its patches in grade/MHZ")
    parser.add_argument("--grade-section", action="append", default=[],
                        help="a grade's section of the parent's lines in the integration notes, as MHZ=SECTION")
    args = parser.parse_args()

    handoff = Handoff(args.build, args.sram_levels)
    for partition in PARTITIONS:
        handoff.level(partition)
    handoff.level(TOP, PARTITIONS)
    handoff.checks((TOP,) + PARTITIONS)

    # The ECO's top beside the released one, each file naming the ECO and
    # the database it starts from
    if args.eco:
        name, release = args.eco.split("=", 1)
        if not (args.eco_folder and args.eco_checks and args.eco_start):
            sys.exit("handoff: --eco needs --eco-folder, --eco-checks and --eco-start")
        if os.path.exists(args.eco_start):
            start = f"{args.eco_start} sha256 {sha256(args.eco_start)[:16]}"
        else:
            start = args.eco_start
            handoff.problems.append(f"{args.eco_start}, the ECO's start database, is missing")
        note = f"release {release}, ECO {name} on {start}"
        prefix = f"release_{release}"
        handoff.level(TOP, PARTITIONS, folder=args.eco_folder, prefix=f"{prefix}/{TOP}", release=note)
        handoff.checks((TOP,) + PARTITIONS, checks=args.eco_checks, prefix=f"{prefix}/",
                       release=note, top_folder=args.eco_folder)

    # Each speed grade beside the release, each file naming the grade
    sections = dict(pair.partition("=")[::2] for pair in args.grade_section)
    for grade in args.grade:
        name, _, build = grade.partition("=")
        if not build:
            sys.exit(f"handoff: --grade {grade} is not MHZ=BUILD")
        if not sections.get(name):
            handoff.problems.append(f"the {name} MHz grade has no section of the parent's lines (--grade-section)")
        handoff.grade(name, build, sections.get(name, ""))

    for left in handoff.left_out:
        print(f"handoff: not collected, {left}")
    if handoff.problems:
        for problem in handoff.problems:
            print(f"handoff: {problem}")
        count = len(handoff.problems)
        print(f"FAIL  handoff: {count} problem{'' if count == 1 else 's'}, nothing collected")
        return 1
    handoff.write(args.output)
    print(f"PASS  handoff: {len(handoff.entries)} files in {args.output}, checkout {handoff.checkout}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
