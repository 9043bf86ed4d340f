# IF detector reference model
"""Bit-exact model of the IF detector data path and of its ring frames.

The functions follow the data path formulas of the specification: NCO table and lookup, mixer, CIC with
its output scaling, FIR, ratio with the clip of each step, averaging with the empty marker, leveling, the
ideal phase slope that the settle detector sees, and the ring frame encoding.

Steady state. The bench compares results exactly only where they do not depend on the unknown decimation
phase. A tone at the ADC and the LO both repeat every P samples, with P a power of two that divides 16 and
R. The mixer products are then P-periodic. Each CIC stage is a sum over R consecutive inputs, which for a
P-periodic input is R/P whole periods and so the same for every output instant. The three stages give the
comb output c = R^3 x (sum of one period) / P, and y = c >> 3k = floor(sum of one period / P) for every R.
The FIR sees a constant input and gives x times the sum of its taps, so ratio, averaging and leveling are
exact for any start phase. steady_check() confirms this against a sample-by-sample CIC and FIR.

Transients. transient_sequences() runs the sample-by-sample chain for every decimation phase, so that the
bench can match a step response against the phase that the design happens to have.
"""

import math

MASK32 = (1 << 32) - 1
MARKER = 0x80000000
PERIOD = 16


def sat(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit, min(limit, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# NCO

def nco_table():
    level = [int(math.floor(32767 * math.sin(math.pi / 2 * (i + 1 / 512) / 512) + 0.5)) for i in range(512)]
    level.append(32767)
    return [(level[i] << 16) | ((level[i + 1] - level[i]) & 0xFFFF) for i in range(512)]


def nco_sine(theta, table):
    theta &= MASK32
    position = (theta >> 13) & 0x1FFFF
    if (theta >> 30) & 1:
        position ^= 0x1FFFF
    index = position >> 8
    fraction = position & 0xFF
    word = table[index]
    magnitude = (word >> 16) + ((signed(word, 16) * fraction) >> 8)
    magnitude = max(0, min(32767, magnitude))
    return -magnitude if theta >> 31 else magnitude


def nco_cosine(theta, table):
    return nco_sine(theta + (1 << 30), table)


# Mixer

def mix(sample, theta, table):
    cosine = nco_cosine(theta, table)
    sine = nco_sine(theta, table)
    return (sample * cosine + 1024) >> 11, (-sample * sine + 1024) >> 11


def products(samples, ftw, table, start=0):
    """Mixer products for samples[n] taken n cycles after the sync sample."""
    return [mix(x, ((start + n) * ftw) & MASK32, table) for n, x in enumerate(samples)]


# CIC

def cic_scale(y):
    return sat((3 * y + 4) >> 3, 16)


def cic_steady(samples, ftw, table):
    """CIC output for a sample period of PERIOD samples that repeats with the LO."""
    assert len(samples) == PERIOD and (ftw * PERIOD) & MASK32 == 0
    pairs = products(samples, ftw, table)
    total_i = sum(p[0] for p in pairs)
    total_q = sum(p[1] for p in pairs)
    return cic_scale(total_i >> 4), cic_scale(total_q >> 4)


def cic_stream(pairs, k):
    """CIC output at every sample instant, from three running sums of R products.

    Entry t is the output whose newest product is pairs[t]. The first 3R - 3 entries are None.
    """
    rate = 1 << k
    outputs = []
    for part in (0, 1):
        values = [p[part] for p in pairs]
        for _ in range(3):
            running = []
            total = 0
            for t, v in enumerate(values):
                total += v
                if t >= rate:
                    total -= values[t - rate]
                running.append(total)
            values = running
        outputs.append([None if t < 3 * rate - 3 else cic_scale(v >> (3 * k)) for t, v in enumerate(values)])
    return list(zip(outputs[0], outputs[1]))


# FIR

def taps(k):
    return min(1 << k, 256)


def coefficient_taps(words, coef_set):
    result = []
    for i in range(128):
        word = words[128 * coef_set + i]
        result.append(signed(word, 16))
        result.append(signed(word >> 16, 16))
    return result


def fir_scale(acc):
    return sat((acc + 64) >> 7, 24)


def fir_steady(cic_out, h, k):
    total = sum(h[:taps(k)])
    return fir_scale(cic_out[0] * total), fir_scale(cic_out[1] * total)


def fir_exact(history, h, k):
    """history[0] is the newest CIC output."""
    count = taps(k)
    acc_i = sum(h[j] * history[j][0] for j in range(count))
    acc_q = sum(h[j] * history[j][1] for j in range(count))
    return fir_scale(acc_i), fir_scale(acc_q)


def receiver_steady(samples, ftw, table, h, k):
    return fir_steady(cic_steady(samples, ftw, table), h, k)


# Ratio

def ratio_parts(a, b):
    """Returns [(value, numerator clipped, result clipped)] for the real and imaginary part of b / a.

    The reference must not be zero.
    """
    a_i, a_q = a
    b_i, b_q = b
    den = a_i * a_i + a_q * a_q
    shift = 48 - den.bit_length()
    dn = ((den << shift) >> 24) & 0xFFFFFF
    recip = (1 << 48) // dn
    n_i = b_i * a_i + b_q * a_q
    n_q = b_q * a_i - b_i * a_q
    parts = []
    for n in (n_i, n_q):
        nn = (n << shift) >> 24
        nn_clip = sat(nn, 33)
        r = (nn_clip * recip) >> 24
        r_clip = sat(r, 32)
        parts.append((r_clip, nn_clip != nn, r_clip != r))
    return parts


def ratio(a, b, floor_value):
    """Returns (real, imaginary, saturated, weak) of b / a."""
    den = a[0] * a[0] + a[1] * a[1]
    if den == 0 or (den >> 16) < floor_value:
        return 0, 0, False, True
    parts = ratio_parts(a, b)
    clipped = any(p[1] or p[2] for p in parts)
    return parts[0][0], parts[1][0], clipped, False


def denominator(a):
    return a[0] * a[0] + a[1] * a[1]


# Averaging

class PointBuffers:
    """Four point buffers, indexed [ratio][component][point]."""

    def __init__(self, points=512):
        self.value = [[[0] * points for _ in range(2)] for _ in range(2)]

    def update(self, point, outputs, m, s, first_sweep):
        """outputs: list of 2^m tuples ((r0_re, r0_im, sat0), (r1_re, r1_im, sat1), weak, ovr0, ovr1).

        Returns the two beats as (data64, tag4).
        """
        assert len(outputs) == 1 << m
        weak = any(o[2] for o in outputs)
        beats = []
        for index in (0, 1):
            saturated = any(o[index][2] for o in outputs)
            overrange = any(o[3 + index] for o in outputs)
            stored = []
            for part in (0, 1):
                total = sum(o[index][part] for o in outputs)
                mean = total >> m
                old = self.value[index][part][point]
                if weak:
                    new = MARKER if first_sweep else old
                elif first_sweep or old == MARKER:
                    new = mean & MASK32
                else:
                    old_signed = signed(old, 32)
                    new = (old_signed + ((mean - old_signed) >> s)) & MASK32
                self.value[index][part][point] = new
                stored.append(new)
            tag = index | (int(saturated) << 1) | (int(weak) << 2) | (int(overrange) << 3)
            beats.append(((stored[0] << 32) | stored[1], tag))
        return beats


def point_output(a, b1, b2, floor_value, ovr_a=False, ovr_b1=False, ovr_b2=False):
    r0 = ratio(a, b1, floor_value)
    r1 = ratio(a, b2, floor_value)
    weak = r0[3]
    return ((r0[0], r0[1], r0[2]), (r1[0], r1[1], r1[2]), weak, ovr_a or ovr_b1, ovr_a or ovr_b2)


# Leveling

def level_power(a):
    return (a[0] >> 8) ** 2 + (a[1] >> 8) ** 2


def level_step(trim, a, target, gain, low, high):
    error = target - level_power(a)
    return max(low, min(high, trim + (error >> gain)))


def level_sequence(trim, a, target, gain, low, high, count):
    values = []
    for _ in range(count):
        trim = level_step(trim, a, target, gain, low, high)
        values.append(trim)
    return values


# Settle detector

PHASE_ERROR = 4


def settle_slope(ftw_offset, k):
    """Ideal phase slope of a tone at the LO frequency less ftw_offset, in 2^-16 turn per filter output.

    The mixer output turns by -ftw_offset / 2^32 turn per sample, and a filter output comes every 2R
    samples. Each phase is within PHASE_ERROR of the ideal one, so a slope is within 2 PHASE_ERROR.
    """
    turn = -ftw_offset * (2 << k)
    assert turn % (1 << 16) == 0
    return signed(turn >> 16, 16)


# Ring frames

READ = 0x01
WRITE = 0x02
STATUS_OK = 0x00
STATUS_NOT_READY = 0x01
STATUS_REFUSED = 0x02
STATUS_BAD_ADDRESS = 0x03
STATUS_BAD_FRAME = 0x04


def request_frame(hop, command, address, data=None):
    frame = [hop & 0x7F, command, (address >> 8) & 0xFF, address & 0xFF]
    if data is not None:
        frame += [(data >> shift) & 0xFF for shift in (24, 16, 8, 0)]
    return frame


def response_frame(status, data=None):
    frame = [0x80, status]
    if data is not None:
        frame += [(data >> shift) & 0xFF for shift in (24, 16, 8, 0)]
    return frame


def forwarded_frame(frame):
    if frame[0] & 0x80:
        return list(frame)
    assert frame[0] & 0x7F, "a request with hop count 0 is taken, not forwarded"
    return [frame[0] - 1] + list(frame[1:])


# Tones

def tone(amplitude, phase=0.0, cycles=2, kind="cosine"):
    """PERIOD samples with `cycles` periods, rounded and clipped to 14 bits.

    For a square wave the phase is a shift in samples.
    """
    samples = []
    length = PERIOD // cycles if cycles else PERIOD
    for n in range(PERIOD):
        if kind == "cosine":
            value = amplitude * math.cos(2 * math.pi * cycles * n / PERIOD + phase)
        elif kind == "square":
            value = amplitude if (n + int(phase)) % length < length // 2 else -amplitude
        elif kind == "dc":
            value = amplitude
        else:
            raise ValueError(kind)
        samples.append(max(-8192, min(8191, int(math.floor(value + 0.5)))))
    return samples


def ftw_for(cycles):
    return ((cycles << 32) // PERIOD) & MASK32


# Self-checks

def fir_at(stream, newest, h, k):
    history = [stream[newest - (1 << k) * j] for j in range(taps(k))]
    return fir_exact(history, h, k)


def steady_check(samples, ftw, table, h, k):
    """Compare the steady-state formula with the sample-by-sample chain at every decimation phase."""
    rate = 1 << k
    length = (taps(k) + 4) * rate + 2 * rate
    stream = cic_stream(products([samples[n % PERIOD] for n in range(length)], ftw, table), k)
    expected = receiver_steady(samples, ftw, table, h, k)
    for phase in range(2 * rate):
        got = fir_at(stream, length - 1 - phase, h, k)
        assert got == expected, (phase, got, expected)
    return expected


def transient_sequences(before, after, ftw, table, h, k, point_value):
    """Point values around a change of the receiver samples from `before` to `after` at sample 0.

    before and after map each receiver name to PERIOD samples, and sample 0 is a multiple of PERIOD
    after the sync. point_value turns the FIR outputs of the receivers into the compared value of a
    point. For every phase, the sample index of the newest CIC output of a filter output modulo 2R, the
    result holds the point values from the first that differs from the steady value of `before` to the
    last that differs from the steady value of `after`.
    """
    rate = 1 << k
    span = (taps(k) + 3) * rate
    start = -2 * span
    stop = 2 * span
    streams = {}
    for name in before:
        samples = [(before if n < 0 else after)[name][n % PERIOD] for n in range(start, stop)]
        streams[name] = cic_stream(products(samples, ftw, table, start), k)
    steady_before = point_value({n: receiver_steady(before[n], ftw, table, h, k) for n in before})
    steady_after = point_value({n: receiver_steady(after[n], ftw, table, h, k) for n in after})
    sequences = []
    for phase in range(2 * rate):
        values = []
        newest = phase - span + 4 * rate
        while newest < span + 4 * rate:
            outputs = {name: fir_at(stream, newest - start, h, k) for name, stream in streams.items()}
            values.append(point_value(outputs))
            newest += 2 * rate
        changed = [i for i, v in enumerate(values) if v != steady_before]
        first = changed[0]
        last = max(i for i, v in enumerate(values) if v != steady_after)
        assert first > 2 and last < len(values) - 3
        sequences.append(values[first:last + 1])
    return steady_before, steady_after, sequences
