# East lane pin on the west edge

# Moves fte_valid[0] of the slice from the east edge to the west edge, which the pin-side check
# must refuse.

import re


def apply(text, settings):
    start = text.index("- fte_valid[0] ")
    end = text.index(";", start)
    block = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ (-?\d+) \) (\w+)", r"+ \1 ( 0 \2 ) \3", text[start:end])
    if block == text[start:end]:
        raise SystemExit("floorplan_slice_lane_west: fte_valid[0] has no placed pin to move")
    print("floorplan_slice_lane_west: fte_valid[0] moved to the west edge")
    return text[:start] + block + text[end:], settings
