#!/usr/bin/env python3
# ==============================================================================
# lower_setup_arc.py  deliberate test bug: one input's setup arc too small
# ==============================================================================

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/kottayam_abd/views/kottayam_abd.ss.lib"
port = "sample_valid"
step = 0.1

with open(path) as handle:
    lines = handle.read().split("\n")

# The rise and fall setup constraints of the port both drop by the step, so
# the model asks the chip for 0.1 ns less than the block needs.
inside = False
kind = ""
lowered = 0
for index, line in enumerate(lines):
    if re.match(r"\s*pin\(", line):
        inside = line.strip() == f'pin("{port}") {{'
    elif re.match(r"\s*timing\(\)", line):
        kind = ""
    elif inside and (match := re.search(r"timing_type\s*:\s*(\w+)", line)):
        kind = match.group(1)
    elif inside and kind == "setup_rising" and (match := re.match(r'(\s*values\(")([^",]+)("\).*)$', line)):
        lines[index] = f"{match.group(1)}{float(match.group(2)) - step:.5f}{match.group(3)}"
        lowered += 1
if lowered != 2:
    sys.exit(f"fault: {lowered} setup constraints of {port} in {path}, expected 2")

with open(path, "w") as handle:
    handle.write("\n".join(lines))
print(f"fault: setup arc of {port} lowered by {step} ns in {path}")
