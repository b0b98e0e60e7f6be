# Egress pin on the west edge

# Moves eg0_valid from the east edge to the west edge of the top, which the pin-side check must refuse.

import re


def apply(text, settings):
    start = text.index("- eg0_valid ")
    end = text.index(";", start)
    block = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ (-?\d+) \) (\w+)", r"+ \1 ( 360 \2 ) \3", text[start:end])
    if block == text[start:end]:
        raise SystemExit("floorplan_pin_wrong_side: eg0_valid has no placed pin to move")
    print("floorplan_pin_wrong_side: eg0_valid moved to the west edge")
    return text[:start] + block + text[end:], settings
