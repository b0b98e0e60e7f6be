# Slice dies 40.28 um apart

# Moves u_slice1 to u_slice3 east by 0.28 um a slice, so that the abstracts keep 40 um channels or
# less but the dies stand 0.28 um further apart. The check of the channels between the dies must
# refuse it.

import re


def apply(text, settings):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    for index in (1, 2, 3):
        pattern = re.compile(rf"(- u_slice{index} \S+ \+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))")
        match = pattern.search(text)
        if not match:
            raise SystemExit(f"floorplan_slice_dies_apart: u_slice{index} is not placed")
        x = int(match.group(2)) + round(0.28 * index * units)
        text = text[:match.start()] + f"{match.group(1)}{x}{match.group(3)}" + text[match.end():]
    print("floorplan_slice_dies_apart: u_slice1 to u_slice3 moved east by 0.28 um a slice")
    return text, settings
