#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# every early clock-to-output delay of the view becomes 30 ps slower
source, target = Path(sys.argv[1]), Path(sys.argv[2])
lines = source.read_text().split("\n")
early = False
delay = False
planted = 0
for index, line in enumerate(lines):
    if line.strip() == 'sdf_cond : "early";':
        early = True
    elif line.strip() == "timing() {":
        early = False
    if early and re.match(r"^\s*cell_(rise|fall)\(", line):
        delay = True
    elif early and re.match(r"^\s*\w+_transition\(", line):
        delay = False
    if early and delay and '"' in line and "index_" not in line:
        lines[index] = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + 30:.5f}", line)
        planted += 1
if not planted:
    sys.exit(f"{source} has no early arc")
target.write_text("\n".join(lines))
print(f"{planted} rows of early delay 30 ps slower in {target}")
