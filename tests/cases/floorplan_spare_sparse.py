# Too few spare groups

# Removes every third spare group with its tie nets, which leaves rows out of the groups' reach
# and the slice short of spares.

import re


def apply(text, settings):
    removed = set()

    def drop(match):
        if int(match.group(1)) % 3:
            return match.group(0)
        removed.add(int(match.group(1)))
        return ""

    text = re.sub(r"^\s*- spare_(\d+)_\w+ [^;]*;\n", drop, text, flags=re.M)
    if not removed:
        raise SystemExit("floorplan_spare_sparse: no spare group in the DEF")
    print(f"floorplan_spare_sparse: removed {len(removed)} spare groups")
    return text, settings
