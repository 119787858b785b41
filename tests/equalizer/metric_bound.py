#!/usr/bin/env python3
# ============================================================================
# metric_bound.py  path metric bound vectors for the equalizer bench
# ============================================================================

import os
import random
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import abd_model as model  # noqa: E402

FULL_PART = 7421
TAP_PART = 181
CORNERS = ((127, 127), (-128, -128), (127, -128), (-128, 127))
TAP_CORNERS = ((TAP_PART, TAP_PART), (-TAP_PART, -TAP_PART), (TAP_PART, -TAP_PART), (-TAP_PART, TAP_PART))
FIRST_STEP = 39
BOUND_STEP = 43
LAST_STEP = 77
KP_SHIFT = 10
KI_SHIFT = 14
TAIL_SEED = 1

# Branch metric range of the specification, section 4.6
LAMBDA = 2293270 + 65522


class Samples:
    """Raw samples y(n) at m = lag + 2n, read as the model reads a window."""

    def __init__(self, lag, values):
        self.lag = lag
        self.values = values

    def raw(self, m):
        return self.values[(m - self.lag) // 2 - FIRST_STEP]


# ============================================================================
# Step 43
# ============================================================================

# At step 43 the two candidates of a state differ in bit 41 alone, and bits
# 37 to 40 are the forced sync bits, so D is the sum of five branch
# differences that no decision has chosen. D is linear in each tap and in
# each z, so its largest value lies on tap corners (parts at +-181) and on
# corner samples. Lag and seed keep theta inside table entry 0 up to step 43,
# so a corner sample gives a corner z.
def bound_choice(sign):
    choices = np.array(TAP_CORNERS, dtype=np.int64)
    index = np.array(np.meshgrid(*[np.arange(4)] * 5, indexing="ij")).reshape(5, -1).T
    taps = choices[index]
    best = None
    for sequence in range(3):
        for state in range(16):
            bits = {37 + k: model.SYNC[sequence][37 + k] for k in range(4)}
            bits.update({42: (state >> 3) & 1, 43: (state >> 2) & 1, 44: (state >> 1) & 1, 45: state & 1})
            total = np.zeros(len(taps), dtype=np.int64)
            picks = []
            for n in range(FIRST_STEP, BOUND_STEP + 1):
                branch = []
                for bit in (0, 1):
                    bits[41] = bit
                    signs = np.array([1 - 2 * bits[n + 2 - i] for i in range(5)], dtype=np.int64)
                    reference = (taps * signs[None, :, None]).sum(axis=1)
                    values = []
                    for corner in CORNERS:
                        z = model.times_j(*model.rotate(corner[0], corner[1], 0), -n)
                        values.append(2 * (z[0] * reference[:, 0] + z[1] * reference[:, 1])
                                      - (reference ** 2).sum(axis=1))
                    branch.append(np.array(values))
                difference = sign * (branch[1] - branch[0])
                picks.append(difference.argmax(axis=0))
                total += difference.max(axis=0)
            combination = int(total.argmax())
            if best is None or total[combination] > best[0]:
                best = (int(total[combination]), sequence, state,
                        [TAP_CORNERS[k] for k in index[combination]],
                        [CORNERS[int(pick[combination])] for pick in picks])
    return best


def tap_inputs(g):
    """Channel taps H at +-7421 that T and j^(2 - i) turn into g(i)."""
    taps = []
    for i, (real, imag) in enumerate(g):
        part = model.times_j(real, imag, i - 2)
        taps.append(tuple(FULL_PART if value > 0 else -FULL_PART for value in part))
    return taps


# ============================================================================
# Vectors
# ============================================================================

# Steps 44 to 77 take corner samples in a fixed pseudo-random order, which
# keeps every branch metric at its range and turns the loop. The lags are the
# first and the last, and theta(39) = (L + 78) F stays below 4,096 with room
# for four steps of the loop.
LOOP_START = {1: (0, 40), -1: (335, 8)}


def build(sign):
    bound, sequence, state, g, head = bound_choice(sign)
    generator = random.Random(TAIL_SEED)
    tail = [generator.choice(CORNERS) for _ in range(BOUND_STEP + 1, LAST_STEP + 1)]
    lag, seed = LOOP_START[sign]
    vector = {
        "name": "positive" if sign > 0 else "negative",
        "lag": lag,
        "seed": seed,
        "sequence": sequence,
        "kp_shift": KP_SHIFT,
        "ki_shift": KI_SHIFT,
        "taps": tap_inputs(g),
        "g": g,
        "values": head + tail,
        "bound": sign * bound,
        "state": state,
    }
    vector["samples"] = Samples(lag, vector["values"])
    return vector


def outcome(vector, width):
    soft, frequency, trace = model.equalize(vector["samples"], vector["lag"], vector["taps"],
                                            vector["sequence"], vector["seed"], vector["kp_shift"],
                                            vector["ki_shift"], width)
    steps = [(s["n"], s["theta"], s["G"], s["best"], s["error"], tuple(s["decisions"]), tuple(s["margins"]))
             for s in trace["steps"]]
    return {
        "soft": soft,
        "frequency": frequency,
        "final_state": trace["final_state"],
        "final_difference": trace["final_difference"],
        "steps": steps,
        "trace": trace,
    }


def same_outcome(first, second):
    keys = ("soft", "frequency", "final_state", "final_difference", "steps")
    return all(first[key] == second[key] for key in keys)


def differences(trace):
    """Signed D of every state and step, formed again from a wide trace."""
    reference = trace["reference"]
    previous = [0] * 16
    table = {}
    for entry in trace["steps"]:
        z = entry["z"]
        row = []
        for state in range(16):
            candidate = []
            for v in range(2):
                predecessor = (state >> 1) + 8 * v
                r = reference[predecessor, state & 1]
                candidate.append(previous[predecessor] + 2 * (z[0] * r[0] + z[1] * r[1])
                                 - (r[0] * r[0] + r[1] * r[1]))
            row.append(candidate[1] - candidate[0])
        table[entry["n"]] = row
        previous = entry["metrics"]
    return table


def largest_difference(table, first=BOUND_STEP):
    return max((abs(d), n) for n, row in table.items() if n >= first for d in row)


def largest_spread(trace):
    return max(max(step["metrics"]) - min(step["metrics"]) for step in trace["steps"])


def vectors():
    """Both bound vectors, each with its 26-bit and wide model results."""
    built = []
    for sign in (1, -1):
        vector = build(sign)
        result = outcome(vector, model.METRIC_BITS)
        wide = outcome(vector, None)
        table = differences(wide["trace"])
        assert table[BOUND_STEP][vector["state"]] == vector["bound"], "step 43 difference is not the bound"
        assert result["trace"]["g"] == vector["g"], "taps do not scale to the tap corners"
        for n, row in table.items():
            step = wide["trace"]["steps"][n - FIRST_STEP]
            assert [abs(d) for d in row] == step["margins"], n
            if n >= BOUND_STEP:
                assert [1 if d > 0 else 0 for d in row] == step["decisions"], n
        vector["differences"] = table
        built.append((vector, result, wide))
    return built


# ============================================================================
# Vector file
# ============================================================================

def write(path, built):
    lines = [str(len(built))]
    for vector, result, _ in built:
        lines.append("%d %d %d %d %d" % (vector["lag"], vector["seed"], vector["sequence"],
                                         vector["kp_shift"], vector["ki_shift"]))
        lines.append(" ".join(str(part) for part in [g[0] for g in vector["g"]] + [g[1] for g in vector["g"]]))
        lines += ["%d %d" % value for value in vector["values"]]
        for step in result["trace"]["steps"]:
            mask = sum(v << s for s, v in enumerate(step["decisions"]))
            row = " ".join(str(d) for d in vector["differences"][step["n"]])
            lines.append("%d %d %d %d %d %s" % (step["theta"], step["G"], step["best"], step["error"], mask, row))
        lines.append("%d %d %d" % (result["final_difference"], result["final_state"], result["frequency"]))
        lines.append(" ".join(str(value) for value in result["soft"]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "equalizer", "vectors.txt")
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    built = vectors()
    for vector, result, wide in built:
        if not same_outcome(result, wide):
            print("metric_bound: the %s vector differs between 26-bit and wide metrics" % vector["name"])
            return 1
        largest, step = largest_difference(vector["differences"])
        print("metric_bound: %s vector, sequence %d, state %d, largest |D| %d at step %d = %.4f of 2^25"
              % (vector["name"], vector["sequence"], vector["state"], largest, step, largest / (1 << 25)))
    write(out, built)
    print("metric_bound: %d vectors written to %s" % (len(built), out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
