# ============================================================================
# abd_model.py  bit-accurate reference model of kottayam_abd
# ============================================================================

import os
from dataclasses import dataclass, field

import numpy as np

# ============================================================================
# Constants
# ============================================================================

BUFFER_WORDS = 512
LAGS = 336
SYNC_BITS = 41
PHASE_BITS = 20
PHASE_MODULUS = 1 << PHASE_BITS
METRIC_BITS = 26
METRIC_MODULUS = 1 << METRIC_BITS

SEQUENCES = (
    "01001011011111111001100110101010001111000",
    "01010100111110001000011000101111001001101",
    "11101111001001110101011000001101101110111",
)
SYNC = [[int(bit) for bit in text] for text in SEQUENCES]

# first and last half-sample index that a search reads, words S + 6 to S + 252
WINDOW_FIRST_M = -4
WINDOW_LAST_M = 2 * 244 + 1

HEADER_WORDS_DETECT = 11
NO_SEQUENCE = 3

DEFAULT_FREQUENCIES = {
    3: (-968, 0, 968),
    4: (-1452, -484, 484, 1452),
    5: (-1936, -968, 0, 968, 1936),
}

SAMPLE_RATE_HZ = 13e6 / 24
HZ_PER_UNIT = SAMPLE_RATE_HZ / PHASE_MODULUS


# ============================================================================
# Integer helpers
# ============================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def signed_metric(value):
    return signed(value, METRIC_BITS)


def saturate16(value):
    return max(-32768, min(32767, value))


def times_j(i, q, power):
    power %= 4
    if power == 0:
        return i, q
    if power == 1:
        return -q, i
    if power == 2:
        return -i, -q
    return q, -i


def frequency_word_default(h, hypotheses):
    if hypotheses in DEFAULT_FREQUENCIES:
        return DEFAULT_FREQUENCIES[hypotheses][h]
    return round((h - (hypotheses - 1) / 2) * 500.0 / HZ_PER_UNIT)


# ============================================================================
# Oscillator table and rotation
# ============================================================================

COS_TABLE = np.array([round(511 * np.cos(2 * np.pi * k / 256)) for k in range(256)], dtype=np.int64)
SIN_TABLE = np.array([round(511 * np.sin(2 * np.pi * k / 256)) for k in range(256)], dtype=np.int64)


def rotate(i, q, theta):
    k = (theta % PHASE_MODULUS) >> 12
    cos_value = int(COS_TABLE[k])
    sin_value = int(SIN_TABLE[k])
    return ((i * cos_value + q * sin_value + 256) >> 9,
            (q * cos_value - i * sin_value + 256) >> 9)


def rotate_array(i, q, theta):
    k = (theta % PHASE_MODULUS) >> 12
    cos_value = COS_TABLE[k]
    sin_value = SIN_TABLE[k]
    return ((i * cos_value + q * sin_value + 256) >> 9,
            (q * cos_value - i * sin_value + 256) >> 9)


# ============================================================================
# Metric code
# ============================================================================

def metric_code(energy):
    if energy == 0:
        return 0
    power = energy.bit_length() - 1
    return 8 * power + ((8 * energy) >> power) - 8


def metric_code_array(energy):
    energy = np.asarray(energy, dtype=np.int64)
    _, exponent = np.frexp(energy.astype(np.float64))
    power = np.maximum(exponent.astype(np.int64) - 1, 0)
    code = 8 * power + ((8 * energy) >> power) - 8
    return np.where(energy == 0, 0, code)


# ============================================================================
# Sample words
# ============================================================================

def sample_word(i0, q0, i1, q1, carrier=0, slot_start=0, frame_start=0):
    return ((i0 & 0xFF) | (q0 & 0xFF) << 8 | (i1 & 0xFF) << 16 | (q1 & 0xFF) << 24
            | (carrier & 3) << 32 | (slot_start & 1) << 34 | (frame_start & 1) << 35)


def word_samples(word):
    return (signed(word, 8), signed(word >> 8, 8), signed(word >> 16, 8), signed(word >> 24, 8))


class Window:
    """Raw half-symbol samples x0(m) of one search, m = WINDOW_FIRST_M .. WINDOW_LAST_M."""

    def __init__(self, buffer, start):
        base = start + 8
        count = WINDOW_LAST_M - WINDOW_FIRST_M + 1
        self.i = np.zeros(count, dtype=np.int64)
        self.q = np.zeros(count, dtype=np.int64)
        for position in range(count):
            m = WINDOW_FIRST_M + position
            word = int(buffer[(base + (m >> 1)) % BUFFER_WORDS])
            shift = 16 * (m & 1)
            self.i[position] = signed(word >> shift, 8)
            self.q[position] = signed(word >> (shift + 8), 8)

    def index(self, m):
        position = np.asarray(m) - WINDOW_FIRST_M
        if np.any(position < 0) or np.any(position >= len(self.i)):
            raise IndexError("half-sample index outside the search window")
        return position

    def raw(self, m):
        position = self.index(m)
        return int(self.i[position]), int(self.q[position])

    def rotated(self, frequency):
        m = np.arange(WINDOW_FIRST_M, WINDOW_LAST_M + 1, dtype=np.int64)
        return rotate_array(self.i, self.q, m * frequency)


# ============================================================================
# Correlation
# ============================================================================

def coefficient_codes(sequence):
    return [(2 * bit - k) % 4 for k, bit in enumerate(SYNC[sequence])]


COEFFICIENTS = [np.array(coefficient_codes(q), dtype=np.int64) for q in range(3)]

# x * j^e as (I, Q) weights of (I, Q), e = 0..3
WEIGHT_II = np.array([1, 0, -1, 0], dtype=np.int64)
WEIGHT_IQ = np.array([0, -1, 0, 1], dtype=np.int64)
WEIGHT_QI = np.array([0, 1, 0, -1], dtype=np.int64)
WEIGHT_QQ = np.array([1, 0, -1, 0], dtype=np.int64)


def correlate(rotated_i, rotated_q, sequence, lags):
    lags = np.asarray(lags, dtype=np.int64)
    taps = np.arange(SYNC_BITS, dtype=np.int64)
    position = lags[:, None] + 2 * taps[None, :] - WINDOW_FIRST_M
    if position.min() < 0 or position.max() >= len(rotated_i):
        raise IndexError("correlation reaches outside the search window")
    sample_i = rotated_i[position]
    sample_q = rotated_q[position]
    code = COEFFICIENTS[sequence]
    real = (sample_i * WEIGHT_II[code] + sample_q * WEIGHT_IQ[code]).sum(axis=1)
    imag = (sample_i * WEIGHT_QI[code] + sample_q * WEIGHT_QQ[code]).sum(axis=1)
    return real, imag


# ============================================================================
# Configuration
# ============================================================================

@dataclass
class Config:
    hypotheses: int = 4
    echo: int = 0
    carrier_enable: int = 0b1111
    kp_shift: int = 4
    ki_shift: int = 12
    threshold: list = field(default_factory=lambda: [144] * 4)
    slot_mask: list = field(default_factory=lambda: [0x01] * 4)
    frequency: list = None

    def __post_init__(self):
        if self.frequency is None:
            self.frequency = [frequency_word_default(h, self.hypotheses) for h in range(self.hypotheses)]
        if len(self.frequency) != self.hypotheses:
            raise ValueError("one frequency word per hypothesis")

    @property
    def segment_bits(self):
        return 109 + 16 * self.hypotheses

    def to_bits(self):
        bits = (self.echo & 1) << 32
        bits |= (self.carrier_enable & 0xF) << 33
        bits |= (self.kp_shift & 0xF) << 37
        bits |= (self.ki_shift & 0xF) << 41
        for carrier in range(4):
            bits |= (self.threshold[carrier] & 0xFF) << (45 + 8 * carrier)
            bits |= (self.slot_mask[carrier] & 0xFF) << (77 + 8 * carrier)
        for h in range(self.hypotheses):
            bits |= (self.frequency[h] & 0xFFFF) << (109 + 16 * h)
        return bits

    def to_hex(self):
        return format(self.to_bits(), "0%dx" % ((self.segment_bits + 3) // 4))

    @classmethod
    def from_bits(cls, bits, hypotheses=4):
        return cls(
            hypotheses=hypotheses,
            echo=(bits >> 32) & 1,
            carrier_enable=(bits >> 33) & 0xF,
            kp_shift=(bits >> 37) & 0xF,
            ki_shift=(bits >> 41) & 0xF,
            threshold=[(bits >> (45 + 8 * c)) & 0xFF for c in range(4)],
            slot_mask=[(bits >> (77 + 8 * c)) & 0xFF for c in range(4)],
            frequency=[signed(bits >> (109 + 16 * h), 16) for h in range(hypotheses)],
        )


# ============================================================================
# Search of one window
# ============================================================================

def equalize(window, lag, taps, sequence, frequency, kp_shift, ki_shift, width=METRIC_BITS):
    # width None keeps the path metrics as unbounded integers
    def wrap(value):
        return value if width is None else value % (1 << width)

    def metric_difference(value):
        return value if width is None else signed(value, width)

    scaled = [((25 * re + 512) >> 10, (25 * im + 512) >> 10) for re, im in taps]
    g = [times_j(*scaled[i], 2 - i) for i in range(5)]

    sign = (1, -1)
    reference = {}
    for state in range(16):
        for new_bit in range(2):
            bits = (new_bit, state & 1, (state >> 1) & 1, (state >> 2) & 1, (state >> 3) & 1)
            reference[state, new_bit] = (sum(sign[b] * g[i][0] for i, b in enumerate(bits)),
                                         sum(sign[b] * g[i][1] for i, b in enumerate(bits)))

    metrics = [0] * 16
    theta = ((lag + 78) * frequency) % PHASE_MODULUS
    loop_frequency = frequency
    trace = {"g": g, "reference": reference, "steps": []}
    decisions = {}
    margins = {}

    for n in range(39, 78):
        y = window.raw(lag + 2 * n)
        z = times_j(*rotate(y[0], y[1], theta), -n)

        # add-compare-select
        new_metrics = [0] * 16
        step_decisions = [0] * 16
        step_margins = [0] * 16
        for state in range(16):
            candidate = []
            for v in range(2):
                previous = (state >> 1) + 8 * v
                r = reference[previous, state & 1]
                branch = 2 * (z[0] * r[0] + z[1] * r[1]) - (r[0] * r[0] + r[1] * r[1])
                candidate.append(wrap(metrics[previous] + branch))
            difference = metric_difference(candidate[1] - candidate[0])
            if 39 <= n <= 42:
                v = SYNC[sequence][n - 2]
            else:
                v = 1 if difference > 0 else 0
            new_metrics[state] = candidate[v]
            step_decisions[state] = v
            step_margins[state] = abs(difference)
        metrics = new_metrics
        decisions[n] = step_decisions
        margins[n] = step_margins

        # frequency loop
        best = 0
        for state in range(1, 16):
            if metric_difference(metrics[state] - metrics[best]) > 0:
                best = state
        v_best = step_decisions[best]
        r_best = reference[(best >> 1) + 8 * v_best, best & 1]
        error = z[1] * r_best[0] - z[0] * r_best[1]
        trace["steps"].append({
            "n": n, "y": y, "theta": theta, "G": loop_frequency, "z": z,
            "metrics": list(metrics), "decisions": list(step_decisions),
            "margins": list(step_margins), "best": best, "error": error,
        })
        loop_frequency = saturate16(loop_frequency + ((64 * error) >> ki_shift))
        theta = (theta + 2 * loop_frequency + ((64 * error) >> kp_shift)) % PHASE_MODULUS

    # traceback
    final_difference = metric_difference(metrics[8] - metrics[0])
    final_state = 8 if final_difference > 0 else 0
    bits = {76: final_state >> 3}
    path = {}
    state = final_state
    for n in range(77, 38, -1):
        path[n] = state
        v = decisions[n][state]
        bits[n - 2] = v
        state = (state >> 1) + 8 * v

    # soft values
    soft = []
    for n in range(41, 77):
        if n == 76:
            margin = abs(final_difference)
        else:
            margin = margins[n + 2][path[n + 2]]
        magnitude = min(margin >> 8, 126) + 1
        soft.append(-magnitude if bits[n] else magnitude)

    trace.update(final_state=final_state, final_difference=final_difference,
                 path=path, bits=bits, theta_end=theta, G_end=loop_frequency)
    return soft, loop_frequency, trace


def search_window(buffer, start, frequencies, threshold, kp_shift, ki_shift, timeslot, carrier,
                  debug=False):
    """Report words of one search; with debug, also a dict of intermediate values."""
    window = Window(buffer, start)
    hypotheses = len(frequencies)
    lags = np.arange(LAGS, dtype=np.int64)

    # correlation and metric bytes
    rotated = [window.rotated(frequencies[h]) for h in range(hypotheses)]
    codes = np.zeros((hypotheses, 3, LAGS), dtype=np.int64)
    for h in range(hypotheses):
        for q in range(3):
            real, imag = correlate(rotated[h][0], rotated[h][1], q, lags)
            codes[h, q] = metric_code_array(real * real + imag * imag)
    metric = codes.max(axis=1)

    # peak in the order hypothesis, parity, a
    ordered = metric.reshape(hypotheses, LAGS // 2, 2).transpose(0, 2, 1)
    flat = int(np.argmax(ordered.reshape(-1)))
    peak_h, rest = divmod(flat, LAGS)
    peak_p, peak_a = divmod(rest, LAGS // 2)
    peak_lag = 2 * peak_a + peak_p
    peak_code = int(metric[peak_h, peak_lag])
    detect = peak_code >= threshold

    info = {"window": window, "codes": codes, "metric": metric, "peak_code": peak_code,
            "peak_lag": peak_lag, "peak_hypothesis": peak_h, "detect": detect}

    if not detect:
        header = (1 | peak_code << 4 | peak_lag << 12 | peak_h << 21 | NO_SEQUENCE << 24
                  | timeslot << 26 | carrier << 29)
        words = [header]
        return (words, info) if debug else words

    # estimation at the peak lag
    offsets = np.array([-4, -2, 0, 2, 4], dtype=np.int64) + peak_lag
    estimate = {}
    centre = np.zeros((3, hypotheses), dtype=np.int64)
    for h in range(hypotheses):
        for q in range(3):
            real, imag = correlate(rotated[h][0], rotated[h][1], q, offsets)
            estimate[h, q] = [(int(a), int(b)) for a, b in zip(real, imag)]
            centre[q, h] = int(real[2]) ** 2 + int(imag[2]) ** 2
    chosen_q, chosen_h = divmod(int(np.argmax(centre.reshape(-1))), hypotheses)
    taps = estimate[chosen_h, chosen_q]

    seed = frequencies[chosen_h]
    soft, final_frequency, trace = equalize(window, peak_lag, taps, chosen_q, seed, kp_shift, ki_shift)

    header = (HEADER_WORDS_DETECT | peak_code << 4 | peak_lag << 12 | chosen_h << 21
              | chosen_q << 24 | timeslot << 26 | carrier << 29 | 1 << 31)
    words = [header, (final_frequency & 0xFFFF) | (seed & 0xFFFF) << 16]
    for k in range(9):
        word = 0
        for j in range(4):
            word |= (soft[4 * k + j] & 0xFF) << (8 * j)
        words.append(word)

    info.update(estimate=estimate, centre_energy=centre, hypothesis=chosen_h, sequence=chosen_q,
                taps=taps, equalizer=trace, soft=soft, frequency=final_frequency,
                data_bits=[trace["bits"][n] for n in range(41, 77)])
    return (words, info) if debug else words


def search(buffer, start, config, timeslot, carrier, debug=False):
    return search_window(buffer, start, config.frequency, config.threshold[carrier], config.kp_shift,
                         config.ki_shift, timeslot, carrier, debug)


def metric_memory(metric):
    """Contents of metric macros 0 and 1 (256 rows each) for a metric[h][lag] array."""
    memory = [[0] * 256, [0] * 256]
    for h in range(len(metric)):
        for lag in range(LAGS):
            a, p = divmod(lag, 2)
            row = (h // 2) * 84 + p * 42 + a // 4
            memory[h % 2][row] |= int(metric[h][lag]) << (8 * (a % 4))
    return memory


# ============================================================================
# Report decoding
# ============================================================================

def decode_header(word):
    return {
        "words": word & 0xF,
        "metric": (word >> 4) & 0xFF,
        "lag": (word >> 12) & 0x1FF,
        "hypothesis": (word >> 21) & 0x7,
        "sequence": (word >> 24) & 0x3,
        "timeslot": (word >> 26) & 0x7,
        "carrier": (word >> 29) & 0x3,
        "detect": (word >> 31) & 1,
    }


def decode_soft(words):
    return [signed(words[k] >> (8 * j), 8) for k in range(9) for j in range(4)]


# ============================================================================
# Stream from a core reset
# ============================================================================

@dataclass
class Request:
    index: int
    carrier: int
    start: int
    timeslot: int
    carrier_word: int
    strobe_index: int
    words: list
    info: dict = None


def run_stream(words, config, debug=False):
    """Requests, in order, of a word stream that starts at a core reset."""
    buffers = [[0] * BUFFER_WORDS for _ in range(4)]
    write_index = [0] * 4
    carrier_words = [0] * 4
    timeslot = [0] * 4
    numbered = [False] * 4
    history = [[] for _ in range(4)]
    requests = []

    for position, word in enumerate(words):
        carrier = (word >> 32) & 3
        slot_start = (word >> 34) & 1
        frame_start = (word >> 35) & 1
        start = write_index[carrier]
        buffers[carrier][start] = word
        write_index[carrier] = (start + 1) % BUFFER_WORDS
        carrier_words[carrier] += 1
        if not slot_start:
            continue

        if frame_start:
            timeslot[carrier] = 0
            numbered[carrier] = True
        else:
            timeslot[carrier] = (timeslot[carrier] + 1) % 8
        history[carrier].append((start, timeslot[carrier] if numbered[carrier] else None,
                                 carrier_words[carrier] - 1))
        if len(history[carrier]) < 3:
            continue

        earlier_start, earlier_number, earlier_word = history[carrier][-3]
        if earlier_number is None:
            continue
        if not (config.slot_mask[carrier] >> earlier_number) & 1:
            continue
        if not (config.carrier_enable >> carrier) & 1 or config.echo:
            continue

        result = search(buffers[carrier], earlier_start, config, earlier_number, carrier, debug)
        report, info = result if debug else (result, None)
        requests.append(Request(len(requests), carrier, earlier_start, earlier_number, earlier_word,
                                position, report, info))
    return requests


# ============================================================================
# Case files and debug dump
# ============================================================================

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in (raw.strip() for raw in handle)
                if line and not line.startswith("//")]


def read_case(directory):
    """Segments of a case folder as (words, config) pairs."""
    stimulus = read_hex(os.path.join(directory, "stimulus.hex"))
    segments = read_hex(os.path.join(directory, "segments.hex"))
    with open(os.path.join(directory, "configs.hex")) as handle:
        config_lines = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    result = []
    for entry, text in zip(segments, config_lines):
        first = entry >> 32
        count = (entry >> 16) & 0xFFFF
        hypotheses = (4 * len(text) - 109) // 16
        result.append((stimulus[first:first + count], Config.from_bits(int(text, 16), hypotheses)))
    return result


def dump_request(request):
    info = request.info
    print("request %d  carrier %d  timeslot %d  start %d  strobe word %d" % (
        request.index, request.carrier, request.timeslot, request.start, request.strobe_index))
    print("report   %s" % " ".join("%08x" % word for word in request.words))
    print("peak     code %d  lag %d  hypothesis %d  detect %d" % (
        info["peak_code"], info["peak_lag"], info["peak_hypothesis"], info["detect"]))
    for h, row in enumerate(info["metric"]):
        print("metric   lane %d  %s" % (h, " ".join("%3d" % code for code in row)))
    if not info["detect"]:
        return
    for q, row in enumerate(info["centre_energy"]):
        print("centre   sequence %d  %s" % (q, " ".join("%10d" % energy for energy in row)))
    print("chosen   hypothesis %d  sequence %d" % (info["hypothesis"], info["sequence"]))
    print("taps H   %s" % " ".join("(%d, %d)" % tap for tap in info["taps"]))
    trace = info["equalizer"]
    print("taps g   %s" % " ".join("(%d, %d)" % tap for tap in trace["g"]))
    print("step  y           theta    G       z           best  error      metrics")
    for step in trace["steps"]:
        print("%-5d %-11s %-8d %-7d %-11s %-5d %-10d %s" % (
            step["n"], "%d,%d" % step["y"], step["theta"], step["G"], "%d,%d" % step["z"],
            step["best"], step["error"], " ".join("%07x" % value for value in step["metrics"])))
    print("final    state %d  difference %d  G %d" % (
        trace["final_state"], trace["final_difference"], trace["G_end"]))
    print("soft     %s" % " ".join(str(value) for value in info["soft"]))


def main():
    import argparse
    parser = argparse.ArgumentParser(description="Print the intermediate values of the searches of a case.")
    parser.add_argument("case", help="case folder, for example tests/cases/lags")
    parser.add_argument("requests", nargs="*", type=int, help="request numbers in the case (default all)")
    arguments = parser.parse_args()

    number = 0
    for segment, (words, config) in enumerate(read_case(arguments.case)):
        for request in run_stream(words, config, debug=True):
            if not arguments.requests or number in arguments.requests:
                print("segment %d, case request %d" % (segment, number))
                dump_request(request)
                print()
            number += 1


if __name__ == "__main__":
    main()
