# deliberate test bug: a timing model that counts a 25 ps port driver into every arc, as one written from the SDC with set_driving_cell would
import re
import sys

source, target = sys.argv[1:3]
shift = {"setup": -25.0, "hold": 25.0}
timing_type = None
lines = []
for line in open(source):
    match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
    if match:
        timing_type = match.group(1).split("_")[0]
    if "values(" in line or re.match(r'\s*"[-\d.,]+"', line):
        offset = shift.get(timing_type, 25.0)
        line = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + offset:g}", line)
    lines.append(line)
open(target, "w").writelines(lines)
