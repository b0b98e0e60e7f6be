# Spare output in use

# Adds the output of spare_1_nand2 to the first net of the design's own, which a spare must not
# drive before an ECO.

import re


def apply(text, settings):
    section = text.index("\nNETS")
    match = re.compile(r"\n\s*- (?!spare_)\S+ (\( (?!PIN)\S+ \S+ \))").search(text, section)
    if match is None:
        raise SystemExit("floorplan_spare_output_used: no net of the design's own")
    text = text[:match.end()] + " ( spare_1_nand2 Y )" + text[match.end():]
    print("floorplan_spare_output_used: spare_1_nand2 Y added to a net of the design")
    return text, settings
