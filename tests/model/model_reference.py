# ----------------------------------------------------------------------------
# model_reference.py  Per-sample reference of the receive arithmetic
# ----------------------------------------------------------------------------
# Written from the text of the data formats document alone, one sample at a
# time with Python integers, so that it shares no code with the model.

import math
import os
import re

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# ============================================================================
# Package constants
# ============================================================================

def read_package(path=os.path.join(ROOT, "rtl", "sweep_pkg.sv")):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*localparam\s+int\s+(\w+)\s*=\s*(-?\d+)\s*;", line)
            if match:
                values[match.group(1)] = int(match.group(2))
    return values


K = read_package()


def stage_constants():
    delays = [K[f"GOLAY_D{k}"] for k in range(1, 7)]
    weights = [K[f"GOLAY_W{k}"] for k in range(1, 7)]
    return delays, weights

# ============================================================================
# Format
# ============================================================================

def golay_pair_reference():
    # Impulse responses of the chip-rate correlator, then time-reversed
    delays, weights = stage_constants()
    length = 1 + sum(delays)
    a = [1] + [0] * (length - 1)
    b = [1] + [0] * (length - 1)
    for delay, weight in zip(delays, weights):
        new_a, new_b = [], []
        for n in range(length):
            b_old = b[n - delay] if n >= delay else 0
            new_a.append(weight * a[n] + b_old)
            new_b.append(weight * a[n] - b_old)
        a, b = new_a, new_b
    return a[::-1], b[::-1]


def aperiodic_autocorrelation(sequence, lag):
    return sum(sequence[i] * sequence[i + lag] for i in range(len(sequence) - lag))


def frame_chips_reference():
    ga, gb = golay_pair_reference()
    code = ga + gb
    chips = [1]
    for value in code:
        chips.append(chips[-1] * value)
    return chips

def rectangular_frame(chips, amplitude, phase=0.0, cfo_per_sample=0.0):
    # Two samples per chip, no pulse shaping, complex baseband
    held = np.repeat(np.asarray(chips, dtype=float), 2)
    index = np.arange(len(held))
    return amplitude * held * np.exp(1j * (phase + 2 * np.pi * cfo_per_sample * index))


def quantize(signal):
    samples = np.empty((len(signal), 2), dtype=np.int64)
    samples[:, 0] = np.clip(np.floor(signal.real + 0.5), -128, 127)
    samples[:, 1] = np.clip(np.floor(signal.imag + 0.5), -128, 127)
    return samples

# ============================================================================
# Integer helpers
# ============================================================================

def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def clamp(value, low, high):
    return max(low, min(high, value))


def at(sequence, n):
    # Samples with a negative index are zero
    return sequence[n] if n >= 0 else 0

# ============================================================================
# Receive chain, one sample at a time
# ============================================================================

def dc_removal(rail):
    # y keeps two fraction bits, so its unit is a quarter LSB of x
    out = []
    state = 0
    state_trace = []
    for b in range(len(rail) // 4):
        mean = round_shift(state, K["DC_FRAC"] - 2)
        block = rail[4 * b:4 * b + 4]
        out.extend(4 * value - mean for value in block)
        state = state + sum(block) - mean
        state_trace.append(state)
    return out, state_trace


def channel_filter(rail, extra_bits=0):
    # extra_bits more fraction bits give the fine output g of the noise sums
    taps = (-4, 6, 34, 56, 34, 6, -4)
    out = []
    for n in range(len(rail)):
        acc = sum(taps[k] * at(rail, n - k) for k in range(7))
        out.append(clamp(round_shift(acc, 9 - extra_bits), -128 << extra_bits,
                         (128 << extra_bits) - 1))
    return out


def diff_product(fi, fq):
    lag = K["DIFF_LAG"]
    di, dq = [], []
    for n in range(len(fi)):
        pi = fi[n] * at(fi, n - lag) + fq[n] * at(fq, n - lag)
        pq = fq[n] * at(fi, n - lag) - fi[n] * at(fq, n - lag)
        di.append(clamp(round_shift(pi, K["DIFF_SHIFT"]), -K["DIFF_MAX"], K["DIFF_MAX"]))
        dq.append(clamp(round_shift(pq, K["DIFF_SHIFT"]), -K["DIFF_MAX"], K["DIFF_MAX"]))
    return di, dq


def cfo_product(fi, fq):
    # The product before its rounding, clamped so that its rounding is d
    lag, shift = K["DIFF_LAG"], K["DIFF_SHIFT"]
    low = -K["DIFF_MAX"] * 2 ** shift - 2 ** (shift - 1)
    high = K["DIFF_MAX"] * 2 ** shift + 2 ** (shift - 1) - 1
    ui, uq = [], []
    for n in range(len(fi)):
        ui.append(clamp(fi[n] * at(fi, n - lag) + fq[n] * at(fq, n - lag), low, high))
        uq.append(clamp(fq[n] * at(fi, n - lag) - fi[n] * at(fq, n - lag), low, high))
    return ui, uq


def golay_correlator(d):
    delays, weights = stage_constants()
    a, b = list(d), list(d)
    for delay, weight in zip(delays, weights):
        lag = 2 * delay
        new_a = [weight * a[n] + at(b, n - lag) for n in range(len(d))]
        new_b = [weight * a[n] - at(b, n - lag) for n in range(len(d))]
        a, b = new_a, new_b
    return a, b


def frame_metric(ca, cb):
    return [at(ca, n - 128) + cb[n] for n in range(len(cb))]


def product_energy(di, dq):
    return [sum(at(di, n - 2 * j) ** 2 + at(dq, n - 2 * j) ** 2 for j in range(128))
            for n in range(len(di))]


def noise_sums(fi, fq):
    # Energy of the 128 samples ending with each block, less their mean
    energy, noise = [], []
    for b in range(len(fi) // 4):
        span = range(4 * b - 124, 4 * b + 4)
        power = sum(at(fi, n) ** 2 + at(fq, n) ** 2 for n in span)
        sum_i = sum(at(fi, n) for n in span)
        sum_q = sum(at(fq, n) for n in span)
        energy.append(power)
        noise.append(power - ((sum_i ** 2 + sum_q ** 2) >> 7))
    return energy, noise

# ============================================================================
# Detection
# ============================================================================

def passes(mag2, energy):
    return (energy >= K["P_MIN"]
            and mag2 * (1 << K["RHO_SHIFT"]) >= K["RHO_NUM"] * 128 * energy)


def detection_search(mag2, energy, events=None):
    # Returns the peaks in index order. events, when given, collects the
    # search corners met on the way (for coverage of the test inputs).
    lookahead, holdoff = K["LOOKAHEAD"], K["HOLDOFF"]
    peaks = []
    holdoff_end = -1
    searching = False
    n0 = best = 0
    for n in range(len(mag2)):
        if not searching:
            if passes(mag2[n], energy[n]):
                if n > holdoff_end:
                    searching, n0, best = True, n, n
                    if events is not None:
                        events.add(f"start_lane_{n % 4}")
                elif events is not None:
                    events.add("holdoff_blocked")
                    if n == holdoff_end:
                        events.add("holdoff_edge")
            if not searching:
                continue
            if lookahead > 1:
                continue
        else:
            if mag2[n] > mag2[best]:
                best = n
            elif events is not None and n != best and mag2[n] == mag2[best]:
                events.add("tie")
            if events is not None and passes(mag2[n], energy[n]):
                events.add("pass_inside_search")
        if n == n0 + lookahead - 1:
            if events is not None and best == n:
                events.add("peak_on_last_lookahead")
            if events is not None and best == n0:
                events.add("peak_on_start")
            peaks.append(best)
            holdoff_end = best + holdoff
            searching = False
    return peaks


def log2_reference(x):
    if x == 0:
        return 0
    e = x.bit_length() - 1
    if e >= 6:
        m = (x >> (e - 6)) & 63
    else:
        m = (x << (6 - e)) & 63
    return 64 * e + round(64 * math.log2(1 + m / 64))


def snr_reference(mag2, noise):
    return snr_from_log(mag2, log2_reference(noise))


def snr_from_log(mag2, noise_log):
    lm = log2_reference(mag2)
    return clamp((((lm - 2 * noise_log) * 385 + 2048) >> 12) + K["SNR_OFFSET"],
                 K["SNR_MEASURED_MIN"], 255)


def has_gap(peak, present=None):
    # The 128-sample window ending with block p // 4 - NOISE_LAG lies at or
    # after index 0, and every block of it had data
    end = peak // 4 - K["NOISE_LAG"]
    first = end - 31
    if first < 0:
        return False
    return present is None or all(present[b] for b in range(first, end + 1))


def noise_logs(peaks, r, restarts=(), present=None):
    # Gap logs averaged over each sweep, one detection at a time
    frac = K["NOISE_AVERAGE_FRAC"]
    full = 2 ** K["NOISE_AVERAGE_SHIFT"]
    average, count, previous, logs = 0, 0, None, []
    for peak in peaks:
        if any((previous is None or r_index > previous) and r_index <= peak
               for r_index in restarts):
            count = 0
        previous = peak
        if not has_gap(peak, present):
            logs.append(None)
            continue
        value = log2_reference(max(noise_for_peak(r, peak), K["NOISE_FLOOR"])) * 2 ** frac
        if count > 0 and K["NOISE_GATE"] > 0 and abs(value - average) > K["NOISE_GATE"] * 2 ** frac:
            count = 0
        count = min(count + 1, full)
        weight = int(math.floor(math.log2(count)))
        average = average + math.floor((value - average) / 2 ** weight)
        logs.append(math.floor((average + 2 ** frac / 2) / 2 ** frac) - 128 * K["NOISE_FRAC"])
    return logs


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >= 1 << (bits - 1) else value


def cordic_reference(mi, mq):
    # The CFO code as a 16-bit unsigned word. z is left unbounded here, so a
    # model angle too narrow for its sums would differ.
    bits, frac = K["CORDIC_BITS"], K["CFO_FRAC"]
    unit = 2 ** (16 + frac) * K["CFO_GAIN"] / 4096
    z = 2 ** (frac - 1)
    if mi < 0:
        x, y = -mi, -mq
        z += (1 if mq > 0 else -1) * math.floor(unit / 2 + 0.5)
    else:
        x, y = mi, mq
    for i in range(K["CORDIC_ITERS"]):
        step = math.floor(unit * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5)
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        x, y = to_signed(x, bits), to_signed(y, bits)
    return clamp(math.floor(z / 2 ** frac), -32768, 32767) & 0xFFFF


def noise_for_peak(r, peak, present=None):
    return r[peak // 4 - K["NOISE_LAG"]] if has_gap(peak, present) else 0


def nominal(stream):
    return K["T_NOM_B"] if stream else K["T_NOM_A"]


def index_difference(a, b):
    # Indices wrap, so a - b is taken modulo 2^INDEX_BITS and read as signed
    return to_signed(a - b, K["INDEX_BITS"])


def timing_offset(peak, stamp, stream):
    return clamp(index_difference(peak, stamp) - nominal(stream), -32768, 32767)

# ============================================================================
# Whole chain
# ============================================================================

def receive_reference(samples, events=None, restarts=(), present=None):
    xi = [int(v) for v in samples[:, 0]]
    xq = [int(v) for v in samples[:, 1]]
    yi, state_i = dc_removal(xi)
    yq, state_q = dc_removal(xq)
    fi, fq = channel_filter(yi), channel_filter(yq)
    gi, gq = channel_filter(yi, K["NOISE_FRAC"]), channel_filter(yq, K["NOISE_FRAC"])
    di, dq = diff_product(fi, fq)
    cai, cbi = golay_correlator(di)
    caq, cbq = golay_correlator(dq)
    mi, mq = frame_metric(cai, cbi), frame_metric(caq, cbq)
    ui, uq = cfo_product(fi, fq)
    cfo_mi, cfo_mq = frame_metric(*golay_correlator(ui)), frame_metric(*golay_correlator(uq))
    mag2 = [i * i + q * q for i, q in zip(mi, mq)]
    energy = product_energy(di, dq)
    r_energy, r = noise_sums(gi, gq)
    detections = []
    peaks = detection_search(mag2, energy, events)
    for peak, noise_log in zip(peaks, noise_logs(peaks, r, restarts, present)):
        snr = K["SNR_NO_GAP"] if noise_log is None else snr_from_log(mag2[peak], noise_log)
        detections.append(dict(peak=peak, mag2=mag2[peak], mi=mi[peak], mq=mq[peak],
                               noise=noise_for_peak(r, peak, present), snr=snr,
                               cfo=cordic_reference(cfo_mi[peak], cfo_mq[peak])))
    return dict(y=(yi, yq), dc_state=(state_i, state_q), f=(fi, fq), d=(di, dq),
                ca=(cai, caq), cb=(cbi, cbq), mi=mi, mq=mq, cfo_mi=cfo_mi, cfo_mq=cfo_mq,
                mag2=mag2, energy=energy,
                r_energy=r_energy, r=r, detections=detections)

# ============================================================================
# Windows
# ============================================================================

def assign_reference(peaks, stamps, stream):
    # Index of the window that books each window's first detection, or None
    low, high = nominal(stream) - K["WIN_EARLY"], nominal(stream) + K["WIN_LATE"]
    booked = [None] * len(stamps)
    for index, peak in enumerate(peaks):
        for window, stamp in enumerate(stamps):
            if low <= index_difference(peak, stamp) <= high:
                if booked[window] is None:
                    booked[window] = index
                break
    return booked
