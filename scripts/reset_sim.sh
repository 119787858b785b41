#!/bin/sh
# ==============================================================================
# reset_sim.sh  four-state reset simulation of a netlist
# ==============================================================================

netlist=$1
out=${2:-build/gatesim/reset}
limit=${3:-900}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
    echo "reset-sim: FAIL  $netlist  $1"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

[ -n "$netlist" ] || fail "no netlist given"
[ -f "$netlist" ] || fail "netlist not found"
for file in "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v"; do
    [ -f "$file" ] || fail "cell models not found ($file)"
done
for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not installed"
done
mkdir -p "$out" || fail "cannot create $out"

# ------------------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------------------

# The kit's cell models need FUNCTIONAL and UNIT_DELAY. Every flop then
# switches 1 ns after its clock edge and all gates switch at once, which
# leaves no race between a gated clock and the data it launches.
iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY=#1 -s reset_tb -o "$out/reset.vvp" \
    tb/gate/reset_tb.v tb/gate/sram_model.v \
    "$netlist" "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" \
    > "$out/compile.log" 2>&1 \
    || { tail -n 20 "$out/compile.log"; fail "compile error, see $out/compile.log"; }

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

start=$(date +%s)
timeout "$limit" vvp -n "$out/reset.vvp" > "$out/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

[ $status -eq 124 ] && fail "timed out after $limit s"
grep '^reset_tb: .* is ' "$out/run.log" | sed 's/^reset_tb:/reset-sim:/'
summary=$(grep '^reset_tb: .* cycles' "$out/run.log" | sed 's/^reset_tb: //')
[ $status -eq 0 ] || fail "simulator exit status $status, see $out/run.log"
grep -q '^reset_tb: PASS$' "$out/run.log" || fail "$summary"

echo "reset-sim: PASS  $netlist  $summary  ($seconds s)"
