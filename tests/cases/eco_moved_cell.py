#!/usr/bin/env python3
"""Bad case: one placed cell moved by one site"""

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

# Move the first placed standard cell one site east
pattern = re.compile(r"^(\s*- (\S+) (sg13g2_\S+) \+ PLACED \( )(\d+) (\d+)( \) \S+ ;)", re.M)
match = pattern.search(text)
if not match:
    sys.exit("eco_moved_cell: no placed cell in %s" % path)
moved = "%s%d %s%s" % (match.group(1), int(match.group(4)) + 480, match.group(5), match.group(6))
text = text[:match.start()] + moved + text[match.end():]
with open(path, "w") as handle:
    handle.write(text)
print("eco_moved_cell: moved %s (%s) by 0.48 um" % (match.group(2), match.group(3)))
