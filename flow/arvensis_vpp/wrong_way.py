#!/usr/bin/env python3
"""Wrong-way runs of a routed DEF

Prints each signal net that runs horizontally on a vertical layer for more than the limit, with
its longest such run.
"""
import argparse
import re
import sys

VERTICAL = {"Metal2", "Metal4", "TopMetal2"}


def nets_of(text):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("wrong_way: no NETS section")
    body = text[start:end]
    for block in re.split(r"\n\s*- ", body)[1:]:
        name = block.split(None, 1)[0]
        yield name, block


def horizontal_runs(block, units):
    for match in re.finditer(r"(?:ROUTED|NEW) (\w+)(?: \S+)? \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)", block):
        layer, x1, y1, x2, y2 = match.groups()
        if x2 == "*" or y2 != "*" and int(y2) != int(y1):
            continue
        yield layer, abs(int(x2) - int(x1)) / units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=10.0, help="longest run allowed, um")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units_match:
        sys.exit("wrong_way: no UNITS line")
    units = int(units_match.group(1))

    checked = 0
    found = 0
    for name, block in nets_of(text):
        if "+ USE CLOCK" in block or "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        checked += 1
        worst = (0.0, "")
        for layer, length in horizontal_runs(block, units):
            if layer in VERTICAL and length > worst[0]:
                worst = (length, layer)
        if worst[0] > args.limit:
            found += 1
            print(f"{name} {worst[0]:.1f} {worst[1]}")
    print(f"wrong_way: {found} of {checked} nets run over {args.limit:g} um across a vertical layer",
          file=sys.stderr)


if __name__ == "__main__":
    main()
