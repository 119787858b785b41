#!/bin/sh
# ============================================================================
# run.sh  build and run of the equalizer bench
# ============================================================================

# Usage: run.sh [OUT] [BITS]. With BITS, the bench runs on a copy of
# abd_equalizer whose path metrics are BITS wide, and must fail on a value
# that differs from the model. A build failure, a missing vector file or a
# hang never counts as that failure.

set -eu

out=${1:-build/equalizer/bound}
bits=${2:-}
jobs=${THREADS:-4}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=$root/rtl

for tool in python3 verilator timeout; do
    command -v "$tool" >/dev/null || { echo "equalizer: $tool is not installed"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"

# Vectors
python3 "$here/metric_bound.py" "$out/vectors.txt"

# Design copy
equalizer=$rtl/abd_equalizer.sv
if [ -n "$bits" ]; then
    equalizer=$out/abd_equalizer.sv
    sed "s/localparam int METRIC_BITS   = 26;/localparam int METRIC_BITS   = $bits;/" \
        "$rtl/abd_equalizer.sv" > "$equalizer"
    grep -qF "localparam int METRIC_BITS   = $bits;" "$equalizer" \
        || { echo "equalizer: METRIC_BITS not found in abd_equalizer.sv"; exit 1; }
fi

# Build. The run itself takes well under a second, so the C++ is compiled
# without optimization, which takes the build from about 30 s to 8 s.
if ! timeout 600 verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        -Mdir "$out/obj" --top-module equalizer_tb \
        "$rtl/abd_prefix_adder.sv" "$rtl/abd_freq_loop.sv" "$equalizer" "$here/equalizer_tb.sv" \
        > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "equalizer: build failed"
    exit 1
fi

# Run
status=0
timeout 60 "$out/obj/Vequalizer_tb" +vectors="$out/vectors.txt" > "$out/run.log" 2>&1 || status=$?
grep -E "^(EQUALIZER|vector|largest)" "$out/run.log" | head -n 30

if [ -z "$bits" ]; then
    if [ $status -ne 0 ] || ! grep -q "^EQUALIZER PASS" "$out/run.log"; then
        echo "equalizer: bench failed (exit $status)"
        exit 1
    fi
    echo "equalizer: bench passed"
    exit 0
fi

if [ $status -ne 0 ] && grep -q "^EQUALIZER FAIL vector .*, model " "$out/run.log"; then
    echo "equalizer: the $bits-bit copy failed, as it must"
    exit 0
fi
echo "equalizer: the $bits-bit copy was not seen to fail (exit $status)"
exit 1
