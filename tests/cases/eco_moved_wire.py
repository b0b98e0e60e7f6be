#!/usr/bin/env python3
"""Bad case: one signal wire on a given layer moved by one track"""

import re
import sys

path, layer = sys.argv[1], sys.argv[2]
with open(path) as handle:
    text = handle.read()

# Move the first horizontal segment on the layer 0.84 um north
start = text.index("\nNETS ")
pattern = re.compile(r"(NEW|ROUTED) %s \( (\d+) (\d+) \) \( (\d+) \* \)" % layer)
match = pattern.search(text, start)
if not match:
    sys.exit("eco_moved_wire: no horizontal %s segment in %s" % (layer, path))
y = int(match.group(3)) + 840
moved = "%s %s ( %s %d ) ( %s * )" % (match.group(1), layer, match.group(2), y, match.group(4))
text = text[:match.start()] + moved + text[match.end():]
with open(path, "w") as handle:
    handle.write(text)
print("eco_moved_wire: moved a %s segment at y %s by 0.84 um" % (layer, match.group(3)))
