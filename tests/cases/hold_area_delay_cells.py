# Slice with too many hold delay cells

# Adds hold repair delay cells to the slice DEF until they take 12% of its cell area, which the
# 10% limit must refuse.

import math
import re

DELAY_CELL = "sg13g2_dlygate4sd3_1"
SHARE = 0.12


def apply(text, areas):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    count = int(re.match(r"\nCOMPONENTS (\d+)", text[start:]).group(1))
    cell_area = sum(areas[master] for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.M)
                    if master in areas and not re.match(r"sg13g2_(fill|decap)", master))
    added = math.ceil(SHARE * cell_area / ((1 - SHARE) * areas[DELAY_CELL]))
    lines = "".join(f"\n    - hold{900000 + k} {DELAY_CELL} + SOURCE TIMING + PLACED ( 0 0 ) N ;"
                    for k in range(added))
    print(f"hold_area_delay_cells: added {added} {DELAY_CELL} cells")
    head = text[:start] + f"\nCOMPONENTS {count + added} ;" + text[start:end].split(";", 1)[1]
    return head + lines + text[end:]
