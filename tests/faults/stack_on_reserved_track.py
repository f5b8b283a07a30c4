#!/usr/bin/env python3
# deliberate test bug: moves every M6-M7 via of the power grid one M7 track west, which puts the
# stacks that sit on the first free track of a triplet onto the reserved track beside them
import re
import sys

source, target = sys.argv[1:3]
via = re.compile(r"^(\s+(?:\+ ROUTED|NEW) M6 0 \+ SHAPE \S+ \( )(\d+)( \d+ \) via6_7_\S+)$")
moved = 0
with open(source) as inp, open(target, "w") as out:
    special = False
    for line in inp:
        if line.startswith("SPECIALNETS"):
            special = True
        elif line.startswith("END SPECIALNETS"):
            special = False
        match = via.match(line.rstrip("\n")) if special else None
        if match:
            line = f"{match.group(1)}{int(match.group(2)) - 64}{match.group(3)}\n"
            moved += 1
        out.write(line)
print(f"stack_on_reserved_track: {moved} vias moved")
