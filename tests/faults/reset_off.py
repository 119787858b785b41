#!/usr/bin/env python3
# ==============================================================================
# reset_off.py  deliberate test bug: core reset synchronizer never reset
# ==============================================================================

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/kottayam_abd/views/kottayam_abd.v"
with open(path) as handle:
    text = handle.read()

# Both synchronizer stages get their asynchronous reset tied inactive. The
# core's reset then leaves the unknown state straight for released, so no
# core register is ever cleared. A single control flop without reset is not
# enough, because most of them load a known value during the reset cycles.
statement = re.compile(r"(\\?u_core_reset_sync\.stage_[12]\b\S*\s*\()([^;]*?)(\.RESET_B\()\s*[^()]*?\s*(\))")
text, count = statement.subn(r"\1\2\3 1'b1 \4", text)
if count != 2:
    sys.exit(f"fault: {count} core reset synchronizer flops with RESET_B in {path}, expected 2")

with open(path, "w") as handle:
    handle.write(text)
print(f"fault: RESET_B of both u_core_reset_sync stages tied high in {path}")
