# East port-register area without spares

# Removes every spare group that stands in the top's east margin, which leaves the rows beside the
# last slice's lane pins out of reach.

import re


def apply(text, settings):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_x1 = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)", text).group(1)) / units
    east = die_x1 - settings["east_margin"]
    groups = {int(match.group(1)) for match in re.finditer(r"^\s*- spare_(\d+)_\w+ \S+ \+ \w+ \( (-?\d+) ", text, re.M)
              if int(match.group(2)) / units >= east}
    if not groups:
        raise SystemExit("floorplan_spare_top_east_bare: no spare group in the east margin")
    text = re.sub(r"^\s*- spare_(\d+)_\w+ [^;]*;\n",
                  lambda match: "" if int(match.group(1)) in groups else match.group(0), text, flags=re.M)
    print(f"floorplan_spare_top_east_bare: removed {len(groups)} spare groups east of {east:.2f} um")
    return text, settings
