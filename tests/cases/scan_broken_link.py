#!/usr/bin/env python3
"""Broken scan link"""

# Ties the scan input of the middle flop of the first chain low, which must stop the flush.

import re
import sys


def main():
    netlist, report = sys.argv[1], sys.argv[2]
    chain = []
    with open(report) as handle:
        for line in handle:
            if line.startswith("chain"):
                if chain:
                    break
                continue
            chain.append(line.strip().replace("\\", ""))
    if len(chain) < 3:
        sys.exit("scan_broken_link: the first chain is too short")
    victim = chain[len(chain) // 2]

    with open(netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(\s(?:\\" + re.escape(victim) + r" |" + re.escape(victim) + r")\s*\()(.*?)(\);)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"scan_broken_link: {victim} is not in {netlist}")
    pins, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", match.group(2))
    if count != 1:
        sys.exit(f"scan_broken_link: {victim} has no SCD pin")
    text = text[:match.start(2)] + pins + text[match.end(2):]
    with open(netlist, "w") as handle:
        handle.write(text)
    print(f"scan_broken_link: tied SCD of {victim} low")


if __name__ == "__main__":
    main()
