# Timing misses in a sign-off report

import json
import sys

TIMING_CHECKS = ("slack", "electrical", "clocks")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: timing_misses.py REPORT_JSON")
    try:
        with open(sys.argv[1]) as handle:
            checks = json.load(handle)["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"timing_misses: cannot read {sys.argv[1]}: {error}")
        sys.exit(2)

    # Every timing check must have run, or the report says nothing about misses
    missing = [name for name in TIMING_CHECKS if name not in checks]
    if missing:
        print(f"timing_misses: {sys.argv[1]} has no result for {', '.join(missing)}")
        sys.exit(2)

    misses = []
    for name in TIMING_CHECKS:
        for item in checks[name].get("items", []):
            if item.get("status") != "pass":
                misses.append(f"{name}/{item['name']}: {item.get('text', item.get('status'))}")
        if checks[name].get("status") != "pass" and not misses:
            misses.append(f"{name}: {checks[name].get('status')}")
    for line in misses:
        print(f"timing_misses: {line}")
    print(f"timing_misses: {len(misses)} timing items fail in {sys.argv[1]}")
    sys.exit(0 if misses else 1)


if __name__ == "__main__":
    main()
