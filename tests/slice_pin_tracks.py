#!/usr/bin/env python3
# Slice pins on the top's tracks

import argparse
import re
import sys
from collections import Counter

VERTICAL = ("Metal2", "Metal4")


def read_pins(path):
    pins = {}
    name = layer = None
    for line in open(path):
        match = re.match(r"\s*PIN (\S+)", line)
        if match:
            name = match.group(1)
            continue
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if match and name and layer and layer.startswith("Metal"):
            pins.setdefault(name, []).append((layer, *map(float, match.groups())))
        if name and re.match(rf"\s*END {re.escape(name)}\s*$", line):
            name = None
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the slice's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF")
    args = parser.parse_args()

    # Read the top's tracks and slice placements
    tracks = {}
    slices = {}
    units = None
    for line in open(args.def_file):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"TRACKS (X|Y) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)", line)
        if match:
            tracks[(match.group(4), match.group(1))] = (int(match.group(2)), int(match.group(3)))
        match = re.match(r"\s*- (u_slice\d) vpp_slice \+ \S+ \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            slices[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
    pins = read_pins(args.lef)
    if not units or len(slices) != 4 or not pins:
        sys.exit(f"slice_pin_tracks: FAIL: {len(slices)} slices, {len(pins)} pins, units {units}")

    # Count pin centres on a track of their layer's direction
    for name, (x, y, orient) in sorted(slices.items()):
        if orient != "N":
            sys.exit(f"slice_pin_tracks: FAIL: {name} is turned ({orient})")
        counts = Counter()
        for shapes in pins.values():
            for layer, x0, y0, x1, y1 in shapes:
                if layer in VERTICAL:
                    centre = round((x0 + x1) / 2 * units) + x
                    offset, step = tracks[(layer, "X")]
                else:
                    centre = round((y0 + y1) / 2 * units) + y
                    offset, step = tracks[(layer, "Y")]
                counts[layer, (centre - offset) % step == 0] += 1
        on = sum(count for (layer, on_track), count in counts.items() if on_track)
        total = sum(counts.values())
        layers = ", ".join(f"{layer} {counts[layer, True]} of {counts[layer, True] + counts[layer, False]}"
                           for layer in sorted({layer for layer, _ in counts}))
        print(f"slice_pin_tracks: {name} at {x / units:.2f} {y / units:.2f}: {on} of {total} pins on the top's tracks ({layers})")


if __name__ == "__main__":
    main()
