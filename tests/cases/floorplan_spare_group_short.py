# Spare group without its mux

# Removes spare_5_mux2 from the components, which leaves group 5 incomplete.

import re


def apply(text, settings):
    text, count = re.subn(r"^\s*- spare_5_mux2 [^;]*;\n", "", text, flags=re.M)
    if count != 1:
        raise SystemExit("floorplan_spare_group_short: no spare_5_mux2 in the DEF")
    print("floorplan_spare_group_short: spare_5_mux2 removed")
    return text, settings
