# Spare cell off the sites

# Shifts spare_3_buf_4 east by a tenth of a site, off the row's site grid.

import re


def apply(text, settings):
    match = re.search(r"(- spare_3_buf_4 \S+ \+ FIXED \( )(-?\d+)( -?\d+ \))", text)
    if match is None:
        raise SystemExit("floorplan_spare_off_site: no fixed spare_3_buf_4 in the DEF")
    text = text[:match.start()] + match.group(1) + str(int(match.group(2)) + 48) + match.group(3) + text[match.end():]
    print("floorplan_spare_off_site: spare_3_buf_4 moved 0.048 um east")
    return text, settings
