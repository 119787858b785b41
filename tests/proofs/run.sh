#!/bin/sh
# ============================================================================
# run.sh  equivalence proofs of surviving mutants
# ============================================================================

# Usage: run.sh [OUT] [bad]. With bad, each harness is given a mutant known
# to change an output, and every proof must fail. A proof still running
# after PROOF_SECONDS (300) is stopped and counts as failed.

set -eu

out=${1:-build/proofs}
mode=${2:-good}
limit=${PROOF_SECONDS:-300}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=$root/rtl
failed=""

# Replace one exact text in a copy, and stop when the RTL no longer holds it
edit() {
    file=$1
    old=$2
    new=$3
    grep -qF -- "$old" "$file" || { echo "proofs: '$old' not found in $file"; exit 1; }
    python3 -c 'import sys; p, a, b = sys.argv[1:]; s = open(p).read(); open(p, "w").write(s.replace(a, b, 1))' \
        "$file" "$old" "$new"
}

prove() {
    name=$1
    start=$(date +%s)
    if (cd "$out/$name" && timeout "$limit" sby -f "$name.sby") > "$out/$name.log" 2>&1; then
        verdict=PASS
    else
        verdict=FAIL
    fi
    grep -q "DONE (PASS" "$out/$name.log" || verdict=FAIL
    echo "proofs: $name $verdict in $(( $(date +%s) - start )) s"
    if [ "$mode" = good ] && [ $verdict != PASS ]; then
        failed="$failed $name"
    fi
    if [ "$mode" = bad ] && [ $verdict = PASS ]; then
        failed="$failed $name"
    fi
}

rm -rf "$out"
mkdir -p "$out"

# ------------------------------------------------------------------------------
# Estimator clock gate held open
# ------------------------------------------------------------------------------

mkdir -p "$out/estimator_gate"
cd "$out/estimator_gate"
cp "$rtl/abd_pkg.sv" "$rtl/abd_channel_est.sv" "$here/proof_cells.sv" "$here/estimator_gate.sv" \
   "$here/estimator_gate.sby" .
cp "$rtl/abd_clock_gate.sv" abd_clock_gate_proof.sv
edit abd_clock_gate_proof.sv "module abd_clock_gate (" "module abd_clock_gate_proof #(
  parameter bit STUCK = 1'b0
) ("
edit abd_clock_gate_proof.sv ".GATE (enable)" ".GATE (STUCK ? 1'b1 : enable)"

# The harness repeats the enable of the top level
grep -qF "assign estimator_clock_enable = estimation_start | lane_result_estimation[0] | estimator_busy;" \
    "$rtl/kottayam_abd.sv" || { echo "proofs: estimator clock enable changed in kottayam_abd.sv"; exit 1; }

if [ "$mode" = bad ]; then
    edit abd_channel_est.sv "assign busy = loading | scale_start | scaling | choice_valid;" \
        "assign busy = loading | scaling | choice_valid;"
fi
cd "$root"
prove estimator_gate

# ------------------------------------------------------------------------------
# Energy table writes from setup count 3
# ------------------------------------------------------------------------------

mkdir -p "$out/energy_table"
cd "$out/energy_table"
cp "$rtl/abd_prefix_adder.sv" "$rtl/abd_freq_loop.sv" "$here/energy_table.sv" "$here/energy_table.sby" .
cp "$rtl/abd_equalizer.sv" abd_equalizer_proof.sv
edit abd_equalizer_proof.sv "module abd_equalizer (" "module abd_equalizer_proof #(
  parameter logic [5:0] FIRST_WRITE = 6'd7
) ("
edit abd_equalizer_proof.sv "(setup_count >= 6'd7)" "(setup_count >= FIRST_WRITE)"

# Writes from count 9 leave one entry short. The base case finds the first
# written entry missing at setup count 8.
if [ "$mode" = bad ]; then
    edit energy_table.sv ".FIRST_WRITE (6'd3)" ".FIRST_WRITE (6'd9)"
fi
cd "$root"
prove energy_table

# ------------------------------------------------------------------------------
# Lane code_valid held through reset
# ------------------------------------------------------------------------------

mkdir -p "$out/lane_code_valid"
cd "$out/lane_code_valid"
cp "$rtl/abd_pkg.sv" "$rtl/abd_search_ctrl.sv" "$rtl/abd_correlator.sv" "$rtl/abd_clock_gate.sv" \
   "$here/proof_cells.sv" "$here/lane_code_valid.sv" "$here/lane_code_valid.sby" .
cp "$rtl/abd_metric.sv" abd_metric_proof.sv
edit abd_metric_proof.sv "module abd_metric" "module abd_metric_proof"
edit abd_metric_proof.sv "  import abd_pkg::*;" "  import abd_pkg::*;
#(
  parameter bit CLEAR_VALID = 1'b1
)"
edit abd_metric_proof.sv "      code_valid    <= 1'b0;" "      if (CLEAR_VALID) begin
        code_valid    <= 1'b0;
      end"

# The harness repeats the lane clock gate of the top level
grep -qF ".enable      (lane_clock_enable[h])," "$rtl/kottayam_abd.sv" \
    || { echo "proofs: lane clock enable changed in kottayam_abd.sv"; exit 1; }

# Sequence numbers one higher make the first pass after reset compare its
# codes against the line, which changes the metric words. The base case
# fails while the search is still idle after reset, because the address
# register already holds sequence 1.
if [ "$mode" = bad ]; then
    edit abd_search_ctrl.sv "      address_sequence      <= sequence_number;" \
        "      address_sequence      <= sequence_number + 2'd1;"
fi
cd "$root"
prove lane_code_valid

if [ -n "$failed" ]; then
    echo "proofs: failed ($mode):$failed"
    exit 1
fi
echo "proofs: all $mode runs as expected"
