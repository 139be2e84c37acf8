#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spine_crossing.py -- routes across the spine's centre, from route guides
# ----------------------------------------------------------------------------
"""Count the nets whose global routes cross the vertical line through the
spine's centre, per horizontal layer, against the tracks that the spine
offers there.

    spine_crossing.py PLACED.def ROUTE.guide BANK.lef
"""
import re
import sys

PITCH = {"M2": 0.27 / 7, "M4": 0.048, "M6": 0.064}


def main():
    def_file, guide_file, bank_lef = sys.argv[1:4]
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name in ("u_bank0", "u_bank1", "u_bank2"):
        match = re.search(r"-\s+%s\s+\S+.*?\+\s+(?:FIXED|PLACED|FIRM)\s*\(\s*(\S+)\s+(\S+)\s*\)" % name, text, re.S)
        if not match:
            sys.exit(f"spine_crossing: {name} is not placed in {def_file}")
        places[name] = (float(match.group(1)) / units, float(match.group(2)) / units)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", open(bank_lef).read())
    width, height = float(size.group(1)), float(size.group(2))

    centre_x = (places["u_bank0"][0] + width + places["u_bank1"][0]) / 2
    spine_low = places["u_bank2"][1] + height
    spine_high = places["u_bank0"][1]

    crossing = {layer: set() for layer in PITCH}
    net = None
    with open(guide_file) as guides:
        for line in guides:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5 and words[4] in PITCH:
                x1, y1, x2, y2 = (float(v) / units for v in words[:4])
                if x1 < centre_x < x2 and y2 > spine_low and y1 < spine_high:
                    crossing[words[4]].add(net)
    if not any(crossing.values()):
        sys.exit("spine_crossing: no route guide crosses the spine; the guide file may be empty")

    spine = spine_high - spine_low
    print(f"spine    {spine_low:.2f} to {spine_high:.2f} um, centre line x = {centre_x:.2f} um")
    total_nets = set().union(*crossing.values())
    total_tracks = 0
    for layer, nets in crossing.items():
        tracks = int(spine / PITCH[layer])
        total_tracks += tracks
        print(f"{layer:8} {len(nets):5d} nets on {tracks:5d} tracks, {100.0 * len(nets) / tracks:5.1f}%")
    print(f"total    {len(total_nets):5d} nets on {total_tracks:5d} tracks, "
          f"{100.0 * len(total_nets) / total_tracks:5.1f}%")


if __name__ == "__main__":
    main()
