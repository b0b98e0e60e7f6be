#!/usr/bin/env python3
"""ECO start check against a release manifest"""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--entry", action="append", required=True, help="MANIFEST_NAME=BUILT_FILE")
    args = parser.parse_args()

    # Read the release's sizes and checksums
    listed = {}
    with open(args.manifest) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("#") or not fields:
                continue
            if len(fields) != 3:
                sys.exit("check_start: FAIL: %s: unread line %r" % (args.manifest, line.strip()))
            listed[fields[0]] = (int(fields[1]), fields[2])

    # Compare each rebuilt file with its entry
    faults = 0
    for entry in args.entry:
        name, _, path = entry.partition("=")
        if name not in listed:
            print("check_start: FAIL: %s is not in %s" % (name, args.manifest))
            faults += 1
            continue
        if not os.path.isfile(path):
            print("check_start: FAIL: %s is missing" % path)
            faults += 1
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        size = os.path.getsize(path)
        if (size, digest.hexdigest()) != listed[name]:
            print("check_start: FAIL: %s differs from %s in the manifest" % (path, name))
            faults += 1
        else:
            print("check_start: %s equals %s (%d bytes)" % (path, name, size))
    if faults:
        print("check_start: FAIL: %d files differ from the release" % faults)
        return 1
    print("check_start: PASS, the rebuilt layout is the release's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
