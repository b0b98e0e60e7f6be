#!/usr/bin/env python3
"""ECO design description"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the released level's design description")
    parser.add_argument("--rtl", required=True, help="folder that holds the patched copy of rtl/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Point the RTL at the patched copy
    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [os.path.join(args.rtl, name) if name.startswith("rtl/") else name for name in design["files"]]
    for name in design["files"]:
        if not os.path.isfile(name):
            raise SystemExit("eco_design: FAIL: %s is missing" % name)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("eco_design: wrote %s with %d files from %s" % (args.out, len(design["files"]), args.rtl))


if __name__ == "__main__":
    main()
