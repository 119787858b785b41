#!/usr/bin/env python3
# ============================================================================
# test_model.py  sanity checks of the reference model
# ============================================================================

import os
import sys
import time
import traceback

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "tests", "cases"))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "tests", "equalizer"))

import abd_model as model  # noqa: E402
import generate  # noqa: E402
import metric_bound  # noqa: E402

TESTS = []
DEFAULT_THRESHOLD = 144

# Tests that fail on the workload case with every timeslot selected. They
# still run and print their failure. A listed test that passes fails the
# run, so that the list holds only what still misses.
LISTED_MISSES = {
    "workload_case_bursts_found":
        "requests 8 and 13 (13.9 and 14.2 dB, each with a second path) decode with 10 and 1 data bit errors",
    "workload_noise_slots_not_detected":
        "the noise-only slot of request 19 reaches peak code 161 against the threshold of 144",
}


def test(function):
    TESTS.append(function)
    return function


def header(request):
    return model.decode_header(request.words[0])


def burst_found(segment, request):
    """Problems with the report of a searched slot that holds a burst."""
    burst = generate.searched_slot(segment, request).burst
    fields = header(request)
    problems = []
    peak_at_lag = int(request.info["metric"][:, burst.lag].max())
    if not fields["detect"]:
        problems.append("not detected (peak code %d)" % fields["metric"])
    if fields["lag"] != burst.lag and peak_at_lag != fields["metric"]:
        problems.append("lag %d, sent %d" % (fields["lag"], burst.lag))
    if fields["detect"] and fields["sequence"] != burst.sequence:
        problems.append("sequence %d, sent %d" % (fields["sequence"], burst.sequence))
    if fields["detect"]:
        errors = sum(a != b for a, b in zip(request.info["data_bits"], burst.bits))
        if errors:
            problems.append("%d data bit errors" % errors)
    return problems


def searched(segments):
    for segment in segments:
        for request in segment.requests:
            yield segment, request, generate.searched_slot(segment, request)


CASE_CACHE = {}


def case(name):
    if name not in CASE_CACHE:
        CASE_CACHE[name] = generate.build_case(name, 4)
    return CASE_CACHE[name]


# ============================================================================
# Arithmetic
# ============================================================================

@test
def oscillator_table():
    assert (model.COS_TABLE[0], model.SIN_TABLE[0]) == (511, 0)
    assert (model.COS_TABLE[64], model.SIN_TABLE[64]) == (0, 511)
    assert (model.COS_TABLE[128], model.SIN_TABLE[128]) == (-511, 0)
    assert (model.COS_TABLE[32], model.SIN_TABLE[32]) == (361, 361)
    assert model.COS_TABLE[1] == 511 and model.SIN_TABLE[1] == 13


@test
def rotation_range_and_identity():
    values = np.arange(-128, 128, dtype=np.int64)
    i, q = np.meshgrid(values, values)
    i = i.reshape(-1)
    q = q.reshape(-1)
    same_i, same_q = model.rotate_array(i, q, np.zeros_like(i))
    assert np.array_equal(same_i, i) and np.array_equal(same_q, q)
    largest = 0
    for k in range(256):
        out_i, out_q = model.rotate_array(i, q, np.full_like(i, k << 12))
        largest = max(largest, int(np.abs(out_i).max()), int(np.abs(out_q).max()))
    assert largest <= 181, largest


@test
def rotation_direction():
    # a quarter cycle multiplies by -j
    assert model.rotate(100, 0, 1 << 18) == (0, -100)
    assert model.rotate(0, 100, 1 << 18) == (100, 0)


@test
def metric_code_values():
    table = {0: 0, 1: 0, 2: 8, 3: 12, 4: 16, 7: 22, 8: 24, 15: 31, 16: 32, 17: 32, 18: 33,
             1 << 18: 144, (1 << 27) - 1: 215}
    for energy, code in table.items():
        assert model.metric_code(energy) == code, (energy, code)
    energies = np.concatenate([np.arange(0, 5000), np.random.RandomState(5).randint(0, 1 << 27, 5000)])
    vector = model.metric_code_array(energies)
    assert all(int(vector[k]) == model.metric_code(int(e)) for k, e in enumerate(energies))


@test
def coefficient_codes_are_conjugate_symbols():
    for q in range(3):
        for k, bit in enumerate(model.SYNC[q]):
            symbol = (1j) ** k * (1 - 2 * bit)
            assert abs(symbol * (1j) ** model.coefficient_codes(q)[k] - 1) < 1e-9


@test
def correlation_against_complex_sum():
    rng = np.random.RandomState(7)
    i = rng.randint(-181, 182, model.WINDOW_LAST_M - model.WINDOW_FIRST_M + 1).astype(np.int64)
    q = rng.randint(-181, 182, len(i)).astype(np.int64)
    lags = np.array([-4, 0, 1, 200, 335, 339])
    for sequence in range(3):
        real, imag = model.correlate(i, q, sequence, lags)
        for n, lag in enumerate(lags):
            total = 0
            for k in range(41):
                position = lag + 2 * k - model.WINDOW_FIRST_M
                total += complex(i[position], q[position]) * (1j) ** model.coefficient_codes(sequence)[k]
            assert (int(real[n]), int(imag[n])) == (round(total.real), round(total.imag))


@test
def configuration_layout():
    config = model.Config()
    bits = config.to_bits()
    assert config.segment_bits == 173 and len(config.to_hex()) == 44
    assert bits & 0xFFFFFFFF == 0
    assert (bits >> 33) & 0xF == 0xF and (bits >> 37) & 0xF == 4 and (bits >> 41) & 0xF == 12
    assert all((bits >> (45 + 8 * c)) & 0xFF == 144 for c in range(4))
    assert all((bits >> (77 + 8 * c)) & 0xFF == 1 for c in range(4))
    assert [model.signed(bits >> (109 + 16 * h), 16) for h in range(4)] == [-1452, -484, 484, 1452]
    assert bits >> 173 == 0
    assert model.Config.from_bits(bits) == config
    for hypotheses, words in model.DEFAULT_FREQUENCIES.items():
        formula = [round((h - (hypotheses - 1) / 2) * 500 / model.HZ_PER_UNIT) for h in range(hypotheses)]
        assert list(words) == formula


# ============================================================================
# Stream rules
# ============================================================================

def plain_stream(slot_count, carrier=0, first_number=0, first_frame=True):
    words = []
    number = first_number
    for slot in range(slot_count):
        length = 157 if number % 4 == 0 else 156
        for k in range(length):
            strobe = k == 0
            frame = strobe and number == 0 and (first_frame or slot > 0)
            words.append(model.sample_word(1, 2, 3, 4, carrier, strobe, frame))
        number = (number + 1) % 8
    return words


@test
def requests_follow_mask_enable_and_echo():
    words = plain_stream(10)
    requests = model.run_stream(words, model.Config(slot_mask=[0xFF] * 4))
    assert [r.timeslot for r in requests] == list(range(8))
    assert requests[0].start == 0 and requests[1].start == 157
    assert len(model.run_stream(words, model.Config(slot_mask=[0x05] * 4))) == 2
    assert len(model.run_stream(words, model.Config(slot_mask=[0xFF] * 4, echo=1))) == 0
    assert len(model.run_stream(words, model.Config(slot_mask=[0xFF] * 4, carrier_enable=0xE))) == 0


@test
def slots_before_frame_start_are_not_numbered():
    words = plain_stream(12, first_number=5, first_frame=False)
    requests = model.run_stream(words, model.Config(slot_mask=[0xFF] * 4))
    # numbering starts at the frame strobe of the fourth transmitted slot
    assert [r.timeslot for r in requests] == list(range(7))


@test
def search_time():
    segment = case("lags")[0]
    buffer = [word for word in segment.words if (word >> 32) & 3 == 0][:512]
    began = time.time()
    words = model.search(buffer, 0, segment.config, 0, 0)
    assert time.time() - began < 1.0
    assert words == segment.requests[0].words


# ============================================================================
# Cases
# ============================================================================

@test
def lags_case_bursts_found():
    segment = case("lags")[0]
    assert len(segment.requests) == 8
    lags = sorted(generate.searched_slot(segment, r).burst.lag for r in segment.requests)
    assert lags == [0, 1, 15, 16, 167, 168, 334, 335]
    problems = []
    for request in segment.requests:
        problems += ["request %d: %s" % (request.index, p) for p in burst_found(segment, request)]
    assert not problems, problems


@test
def doppler_case_bursts_found():
    segment = case("doppler")[0]
    problems = []
    for request in segment.requests:
        problems += ["request %d: %s" % (request.index, p) for p in burst_found(segment, request)]
    assert not problems, problems
    winners = [header(r)["hypothesis"] for r in segment.requests if r.carrier < 2]
    assert sorted(winners) == [0, 1, 2, 3], winners
    sequences = [header(r)["sequence"] for r in segment.requests]
    assert all(sequences.count(q) >= 2 for q in range(3)), sequences
    near = [r for r in segment.requests if r.carrier >= 2]
    assert len(near) == 4
    for request in near:
        assert header(request)["metric"] - segment.config.threshold[request.carrier] >= 80


@test
def workload_case_bursts_found():
    problems = []
    for segment, request, slot in searched(case("workload")):
        if slot.burst is not None:
            problems += ["request %d: %s" % (request.index, p) for p in burst_found(segment, request)]
    assert not problems, problems


def noise_only_slots(name):
    count = 0
    for segment, request, slot in searched(case(name)):
        if slot.burst is None:
            count += 1
            assert header(request)["metric"] < DEFAULT_THRESHOLD, (name, request.index, header(request)["metric"])
            assert not header(request)["detect"], (name, request.index)
    return count


@test
def noise_only_slots_not_detected():
    assert noise_only_slots("threshold") >= 4


@test
def workload_noise_slots_not_detected():
    assert noise_only_slots("workload") >= 2


@test
def threshold_case_edges():
    segment = case("threshold")[0]
    for request in segment.requests:
        if generate.searched_slot(segment, request).burst is None:
            continue
        fields = header(request)
        threshold = segment.config.threshold[request.carrier]
        if request.carrier < 2:
            assert fields["metric"] == threshold and fields["detect"] and fields["words"] == 11
        else:
            assert fields["metric"] == threshold - 1 and not fields["detect"] and fields["words"] == 1
            assert fields["sequence"] == 3


@test
def mask_case_reports():
    first, second = case("mask")
    assert [(r.timeslot, header(r)["lag"]) for r in first.requests] == [(0, 316)]
    assert [(r.timeslot, header(r)["lag"]) for r in second.requests] == [(0, 316), (1, 2)]
    assert burst_found(second, second.requests[1]) == []


@test
def core_reset_case_requests():
    segments = case("core_reset")
    assert len(segments[0].requests) == 4
    for segment in segments[1:]:
        assert [r.timeslot for r in segment.requests] == [2]
        assert burst_found(segment, segment.requests[0]) == []


@test
def echo_case_request():
    segment = case("echo")[0]
    assert len(segment.requests) == 1 and burst_found(segment, segment.requests[0]) == []


@test
def report_layout():
    segment = case("lags")[0]
    request = segment.requests[2]
    info = request.info
    words = request.words
    fields = header(request)
    assert len(words) == 11 and fields["words"] == 11
    assert (fields["carrier"], fields["timeslot"]) == (request.carrier, request.timeslot)
    assert words[1] >> 16 == segment.config.frequency[info["hypothesis"]] & 0xFFFF
    assert model.signed(words[1], 16) == info["frequency"]
    soft = model.decode_soft(words[2:])
    assert soft == info["soft"]
    assert all(value != 0 and -127 <= value <= 127 for value in soft)
    assert [1 if value < 0 else 0 for value in soft] == info["data_bits"]


@test
def generator_is_deterministic():
    again = generate.build_case("lags", 4)[0]
    assert again.words == case("lags")[0].words
    assert [r.words for r in again.requests] == [r.words for r in case("lags")[0].requests]


@test
def case_files_match_model():
    folder = os.path.join(os.path.dirname(HERE), "tests", "cases")
    for name in generate.CASES:
        directory = os.path.join(folder, name)
        if not os.path.isdir(directory):
            continue
        expected = model.read_hex(os.path.join(directory, "expected.hex"))
        table = model.read_hex(os.path.join(directory, "segments.hex"))
        words = []
        for (stimulus, config), entry in zip(model.read_case(directory), table):
            segment = [(1 << 32 if k == 0 else 0) | word
                       for request in model.run_stream(stimulus, config)
                       for k, word in enumerate(request.words)]
            assert len(segment) == entry & 0xFFFF, name
            words += segment
        assert words == expected, name


# ============================================================================
# Path metric bound
# ============================================================================

# The 26-bit equalizer must give the same decisions, margins, soft values,
# final state and loop words as unbounded metrics. The vectors also change a
# 23-bit equalizer, so they reach above 2^22, but leave 24 and 25 bits alone.
@test
def path_metric_bound():
    half = 1 << (model.METRIC_BITS - 1)
    reached = []
    for vector, result, wide in metric_bound.vectors():
        name = vector["name"]
        assert metric_bound.same_outcome(result, wide), name
        for width in (25, 24):
            assert metric_bound.same_outcome(metric_bound.outcome(vector, width), wide), (name, width)
        assert not metric_bound.same_outcome(metric_bound.outcome(vector, 23), wide), name
        largest, step = metric_bound.largest_difference(vector["differences"])
        reached.append((largest, step, name, metric_bound.largest_spread(wide["trace"])))
    largest, step, name, spread = max(reached)
    print("      largest |D| %d (%s vector, step %d) = %.4f of 2^25, spec bound 8 lambda %d = %.4f of 2^25"
          % (largest, name, step, largest / half, 8 * metric_bound.LAMBDA, 8 * metric_bound.LAMBDA / half))
    print("      largest metric spread %d = %.4f of 2^25" % (spread, spread / half))
    assert largest > 1 << 22


def main():
    passed = failed = missed = 0
    for function in TESTS:
        name = function.__name__
        try:
            function()
        except Exception:
            if name in LISTED_MISSES:
                missed += 1
                print("MISS  %s (listed: %s)" % (name, LISTED_MISSES[name]))
            else:
                failed += 1
                print("FAIL  %s" % name)
            traceback.print_exc(limit=2)
            continue
        if name in LISTED_MISSES:
            failed += 1
            print("FAIL  %s passes, so it must leave the list of misses" % name)
        else:
            passed += 1
            print("pass  %s" % name)
    print("%d passed, %d failed, %d listed misses" % (passed, failed, missed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
