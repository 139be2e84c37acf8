#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# filelist.py -- RTL source list of one level for synthesis
# ----------------------------------------------------------------------------
"""Print the RTL files of a level, one a line.

The list comes from the level's design JSON. Macro models are left out,
because synthesis takes the macros from their Liberty views.
"""
import glob
import json
import pathlib
import re
import sys


def main():
    design_json = pathlib.Path(sys.argv[1])
    if not design_json.exists():
        sys.exit(f"filelist: {design_json} is missing")
    files = json.loads(design_json.read_text())["files"]
    macro = re.compile(r"^(fakeram|fakeregfile)\w*\.s?v$")
    for entry in files:
        names = sorted(glob.glob(entry)) if glob.has_magic(entry) else [entry]
        if not names:
            sys.exit(f"filelist: {entry} from {design_json} matches no file")
        for name in names:
            if macro.match(pathlib.Path(name).name):
                continue
            if not pathlib.Path(name).exists():
                sys.exit(f"filelist: {name} from {design_json} is missing")
            print(name)


if __name__ == "__main__":
    main()
