# Spare cell left loose

# Marks spare_0_nand2 PLACED instead of FIXED, which the spare check must refuse, since a later
# stage could then move it.

import re


def apply(text, settings):
    text, count = re.subn(r"(- spare_0_nand2 \S+ \+ )FIXED", r"\1PLACED", text)
    if count != 1:
        raise SystemExit("floorplan_spare_loose: no fixed spare_0_nand2 in the DEF")
    print("floorplan_spare_loose: spare_0_nand2 marked PLACED")
    return text, settings
