#!/bin/sh
# ============================================================================
# run.sh  build and run of the ring reset bench
# ============================================================================

# Usage: run.sh [OUT] [RING]. With RING, the bench runs on that file in place
# of rtl/abd_ring.sv. Exit 1 is a mismatch in the bench. A build failure, a
# missing tool or file or a hang exits 2, and only a RING_RESET PASS line
# passes the run.

set -eu

out=${1:-build/ring_reset}
ring=${2:-}
jobs=${THREADS:-4}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

for tool in python3 verilator timeout; do
    command -v "$tool" >/dev/null || { echo "ring_reset: $tool is not installed"; exit 2; }
done

if [ -n "$ring" ]; then
    [ -f "$ring" ] || { echo "ring_reset: $ring not found"; exit 2; }
    ring=$(cd "$(dirname "$ring")" && pwd)/$(basename "$ring")
fi

rm -rf "$out"
mkdir -p "$out"

# Sources
# The macro and the clock gate cell come from the behavioural models of the
# gate-level and proof benches, and the RTL list from design.json.
models="$root/tb/gate/sram_model.v $root/tests/proofs/proof_cells.sv"
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
echo "$rtl" | grep -qx rtl/abd_ring.sv || { echo "ring_reset: rtl/abd_ring.sv not in design.json"; exit 2; }
: > "$out/sources.txt"
for file in $models; do
    echo "$file" >> "$out/sources.txt"
done
for file in $rtl; do
    if [ "$file" = rtl/abd_ring.sv ] && [ -n "$ring" ]; then
        echo "$ring" >> "$out/sources.txt"
    else
        echo "$root/$file" >> "$out/sources.txt"
    fi
done
echo "$here/ring_reset_tb.sv" >> "$out/sources.txt"
while read -r file; do
    [ -f "$file" ] || { echo "ring_reset: $file not found"; exit 2; }
done < "$out/sources.txt"

# Case 3 holds the first stage of the core's ring reset synchronizer, which
# a ring unit from before that synchronizer does not have
defines=""
if ! grep -q u_running_sync "${ring:-$root/rtl/abd_ring.sv}"; then
    defines="+define+RING_RESET_WITHOUT_RUNNING_SYNC"
    echo "ring_reset: case 3 left out, the ring unit has no u_running_sync"
fi

# Build. Only the model's hot code is optimized (-O1), which runs the 2.5 ms
# of simulated time in about a second and builds about as fast as -O0.
start=$(date +%s)
if ! timeout 600 verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
        -Mdir "$out/obj" --top-module ring_reset_tb $defines \
        -f "$out/sources.txt" \
        > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "ring_reset: build failed"
    exit 2
fi
built=$(date +%s)

# Run
status=0
timeout 120 "$out/obj/Vring_reset_tb" > "$out/run.log" 2>&1 || status=$?
finished=$(date +%s)
grep -E "RING_RESET|case " "$out/run.log" | head -n 60

echo "ring_reset: build $((built - start)) s, run $((finished - built)) s"
if [ $status -eq 124 ]; then
    echo "ring_reset: bench timed out"
    exit 2
fi
if [ $status -ne 0 ] || ! grep -q "^RING_RESET PASS" "$out/run.log"; then
    echo "ring_reset: bench failed (exit $status)"
    exit 1
fi
echo "ring_reset: bench passed"
