#!/bin/sh
# ==============================================================================
# select_duty.sh  SRAM port select duty over the workload test
# ==============================================================================

# Usage: select_duty.sh [OUT]. Exit 2 is a missing tool or file, a build
# failure or a time-out, and exit 1 a bench or count that does not pass.

set -eu

out=${1:-build/select_duty}
jobs=${THREADS:-4}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)

fail() {
    echo "select_duty: $2"
    exit "$1"
}

for tool in python3 verilator timeout; do
    command -v "$tool" > /dev/null || fail 2 "$tool is not installed"
done
mkdir -p "$out" || fail 2 "cannot create $out"
out=$(cd "$out" && pwd)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The macro and the clock gate cell come from the behavioural models of the
# gate-level and proof benches, and the RTL list from design.json.
[ -f "$root/design.json" ] || fail 2 "design.json not found"
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/design.json") || fail 2 "cannot read the file list of design.json"
{
    echo "$root/tb/gate/sram_model.v"
    echo "$root/tests/proofs/proof_cells.sv"
    for file in $rtl; do
        echo "$root/$file"
    done
    echo "$root/tb/kottayam_abd_tb.sv"
    echo "$here/select_duty.sv"
} > "$out/sources.txt"
while read -r file; do
    [ -f "$file" ] || fail 2 "$file not found"
done < "$out/sources.txt"
for file in segments configs stimulus expected; do
    [ -f "$root/tests/cases/workload/$file.hex" ] || fail 2 "tests/cases/workload/$file.hex not found"
done

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

start=$(date +%s)
rm -rf "$out/obj"
if ! timeout 600 verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
        -Mdir "$out/obj" --top-module select_duty \
        -f "$out/sources.txt" \
        > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    fail 2 "build failed"
fi
built=$(date +%s)

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

# The bench reads tests/cases/ relative to the working folder.
status=0
(cd "$root" && timeout 600 "$out/obj/Vselect_duty" +test=workload) > "$out/run.log" 2>&1 || status=$?
finished=$(date +%s)
grep "^DUTY " "$out/run.log" | sed 's/^DUTY //' | grep -v -e "^PASS" -e "^FAIL" || true
grep -E "^(BENCH|FIGURE)" "$out/run.log" || true

echo "select_duty: build $((built - start)) s, run $((finished - built)) s"
[ $status -ne 124 ] || fail 2 "bench timed out"
[ $status -eq 0 ] || fail 1 "bench exited with $status"
grep -qx "BENCH PASS" "$out/run.log" || fail 1 "bench did not pass"
grep -qx "DUTY PASS" "$out/run.log" || fail 1 "select counts did not pass their checks"
