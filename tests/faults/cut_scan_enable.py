#!/usr/bin/env python3
# ==============================================================================
# cut_scan_enable.py  deliberate test bug: one scan flop never shifts
# ==============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import scan_sim

path = sys.argv[1] if len(sys.argv) > 1 else "build/kottayam_abd/views/kottayam_abd.v"
chain = 3

# The middle flop of the chain keeps its place in the chain, so the trace
# still passes, but its scan enable is tied low and it loads its functional
# input in every shift cycle.
flops, _ = scan_sim.trace_chain(chain, scan_sim.read_netlist(path))
victim = flops[len(flops) // 2]

with open(path) as handle:
    text = handle.read()
statement = re.compile(r"(\\?" + re.escape(victim) + r"\s*\()([^;]*?)(\.SCE\()\s*[^()]*?\s*(\))")
text, count = statement.subn(r"\1\2\3 1'b0 \4", text, count=1)
if count != 1:
    sys.exit(f"fault: no SCE pin on {victim} in {path}")

with open(path, "w") as handle:
    handle.write(text)
print(f"fault: SCE of {victim}, flop {len(flops) // 2 + 1} of {len(flops)} on chain {chain}, tied low in {path}")
