# ----------------------------------------------------------------------------
# rx.py  Bit-exact receive chain, detection and records
# ----------------------------------------------------------------------------

import math
from dataclasses import dataclass, field

import numpy as np

from model.golay import stage_delays, stage_weights
from model.params import PARAMS

KIND_DETECT = 0
KIND_MISS   = 1
KIND_LOST   = 2

GAP_SAMPLES = 128        # samples in a noise window

# ============================================================================
# Tables
# ============================================================================

def log_table(frac_bits=PARAMS.LOG_FRAC):
    size = 1 << frac_bits
    return [int(math.floor(size * math.log2(1 + m / size) + 0.5)) for m in range(size)]


# Angles in units of 2^-(16 + CFO_FRAC) turn, times the gain CFO_GAIN / 4096
def angle_scale(params=PARAMS):
    return (1 << (16 + params.CFO_FRAC)) * params.CFO_GAIN / 4096


def atan_table(params=PARAMS):
    scale = angle_scale(params)
    return [int(math.floor(scale * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5))
            for i in range(params.CORDIC_ITERS)]


def half_turn(params=PARAMS):
    return int(math.floor(angle_scale(params) / 2 + 0.5))


LOG_TABLE  = log_table()
ATAN_TABLE = atan_table()
HALF_TURN  = half_turn()

# ============================================================================
# Scalar arithmetic
# ============================================================================

def clamp(value, low, high):
    return low if value < low else high if value > high else value


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value

# ============================================================================
# Sample index
# ============================================================================
# The index is INDEX_BITS wide and wraps. Two indices are compared by their
# difference modulo 2^INDEX_BITS, read as signed, as the RTL does.

def wrap_index(index, params=PARAMS):
    return index & ((1 << params.INDEX_BITS) - 1)


def index_distance(later, earlier, params=PARAMS):
    return wrap_signed(later - earlier, params.INDEX_BITS)


def log2_q6(x):
    x = int(x)
    if x <= 0:
        return 0
    frac = PARAMS.LOG_FRAC
    lead = x.bit_length() - 1
    if lead >= frac:
        mantissa = (x >> (lead - frac)) & ((1 << frac) - 1)
    else:
        mantissa = (x << (frac - lead)) & ((1 << frac) - 1)
    return (lead << frac) + LOG_TABLE[mantissa]


def snr_code(mag2, noise, params=PARAMS):
    return snr_from_logs(log2_q6(mag2), log2_q6(noise), params)


def snr_from_logs(log_metric, log_noise, params=PARAMS):
    # Code 0 is kept for a detection without gap noise
    scaled = ((log_metric - 2 * log_noise) * params.SNR_SCALE + 2048) >> 12
    return clamp(scaled + params.SNR_OFFSET, params.SNR_MEASURED_MIN, 255)


def cordic_angle(mi, mq, params=PARAMS):
    # The angle of the unrounded metric times CFO_GAIN / 4096, in codes of
    # 2^-16 turn. The gain is carried by the arctangent table, and the
    # rounding half by the start.
    mi, mq = int(mi), int(mq)
    bits, frac = params.CORDIC_BITS, params.CFO_FRAC
    angle_bits = 17 + frac
    table, turn = atan_table(params), half_turn(params)

    z = 1 << (frac - 1)
    if mi < 0:
        x, y = -mi, -mq
        z += turn if mq > 0 else -turn
    else:
        x, y = mi, mq
    x, y = wrap_signed(x, bits), wrap_signed(y, bits)

    for i in range(params.CORDIC_ITERS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + table[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - table[i]
        x, y, z = wrap_signed(x, bits), wrap_signed(y, bits), wrap_signed(z, angle_bits)
    return clamp(z >> frac, -32768, 32767)

# ============================================================================
# Records
# ============================================================================

@dataclass
class Detection:
    peak:      int
    mag2:      int
    mi:        int
    mq:        int
    noise:     int
    snr:       int
    cfo:       int
    noise_log: int = 0
    cfo_mi:    int = 0
    cfo_mq:    int = 0


@dataclass
class Window:
    slot:  int
    tag:   int
    stamp: int


@dataclass
class Record:
    stream:  int
    slot:    int
    tag:     int
    kind:    int
    peak:    int
    stamp:   int
    restart: int
    snr:     int
    cfo:     int
    offset:  int


@dataclass
class Trace:
    y:          np.ndarray
    f:          np.ndarray
    fine:       np.ndarray
    d:          np.ndarray
    mi:         np.ndarray
    mq:         np.ndarray
    cfo_mi:     np.ndarray
    cfo_mq:     np.ndarray
    mag2:       np.ndarray
    energy:     np.ndarray
    r:          np.ndarray
    complete:   np.ndarray
    detections: list = field(default_factory=list)

# ============================================================================
# Vector helpers
# ============================================================================

def _delay(values, count):
    # Samples with a negative index are zero
    out = np.zeros_like(values)
    if count < len(values):
        out[count:] = values[:len(values) - count]
    return out


def _round_shift(values, shift):
    return (values + (1 << (shift - 1))) >> shift

# ============================================================================
# Noise average
# ============================================================================
# The log of the gap noise is averaged over the detections of a sweep with a
# power-of-two weight that starts at 1 and halves at counts 2, 4, 8, ... down
# to 2^-NOISE_AVERAGE_SHIFT. A sweep restart, or a gap whose log is more than
# NOISE_GATE away from the average, starts it again from that gap.

class NoiseAverage:

    def __init__(self, params=PARAMS, events=None):
        self.params = params
        self.events = events
        self.count = 0
        self.average = 0

    def note(self, event):
        if self.events is not None:
            self.events[event] = self.events.get(event, 0) + 1

    def restart(self):
        self.note("sweep restart")
        self.count = 0

    def update(self, log_gap):
        p = self.params
        frac = p.NOISE_AVERAGE_FRAC
        value = log_gap << frac
        if self.count and p.NOISE_GATE and abs(value - self.average) > p.NOISE_GATE << frac:
            self.note("gate restart")
            self.count = 0
        count = min(self.count + 1, 1 << p.NOISE_AVERAGE_SHIFT)
        if count == self.count:
            self.note("full weight")
        self.average += (value - self.average) >> (count.bit_length() - 1)
        self.count = count
        return (self.average + ((1 << frac) >> 1)) >> frac


def restart_lead(params=PARAMS):
    # The first peak that a window of stream A accepts
    return params.T_NOM_A - params.WIN_EARLY


def sweep_restarts(windows, params=PARAMS):
    # Restart index of every window that begins a sweep, from windows in message order
    restarts, tag = [], None
    for window in windows:
        if window.tag != tag:
            restarts.append(wrap_index(window.stamp + restart_lead(params), params))
            tag = window.tag
    return restarts

# ============================================================================
# Receive chain
# ============================================================================

class ReceiveChain:

    def __init__(self, params=PARAMS):
        self.params = params
        self.taps = [params.FIR_H0, params.FIR_H1, params.FIR_H2, params.FIR_H3,
                     params.FIR_H2, params.FIR_H1, params.FIR_H0]
        self.delays  = stage_delays(params)
        self.weights = stage_weights(params)

    # DC removal
    def dc_remove(self, x):
        p = self.params
        blocks = len(x) // p.LANES
        sums = x.reshape(blocks, p.LANES, 2).sum(axis=1).tolist()
        means = np.zeros((blocks, 2), dtype=np.int64)
        shift = p.DC_FRAC - p.DC_Y_FRAC
        mean_half = (1 << (shift - 1)) if p.DC_ROUND else 0
        step_half = (1 << (p.DC_SHIFT - 1)) if p.DC_STEP_ROUND else 0
        state = [0, 0]
        low, high = -(1 << (p.DC_STATE_BITS - 1)), (1 << (p.DC_STATE_BITS - 1)) - 1
        for b in range(blocks):
            for rail in range(2):
                mean = (state[rail] + mean_half) >> shift
                means[b, rail] = mean
                if p.DC_INTEGRATE:
                    # The state sums the block mean of y, so y has no DC left
                    state[rail] += sums[b][rail] - mean
                else:
                    state[rail] += ((sums[b][rail] << p.DC_SHIFT) - state[rail] + step_half) >> p.DC_SHIFT
                assert low <= state[rail] <= high
        return (x << p.DC_Y_FRAC) - np.repeat(means, p.LANES, axis=0)

    # Channel filter, f and the fine output g with extra fraction bits
    # y carries DC_Y_FRAC fraction bits, which the output rounding drops
    def filter_sums(self, y):
        acc = np.zeros_like(y)
        for k, tap in enumerate(self.taps):
            acc += tap * _delay(y, k)
        return acc

    def round_filter(self, acc, frac=0):
        limit = 128 << frac
        shift = self.params.FIR_SHIFT + self.params.DC_Y_FRAC - frac
        return np.clip(_round_shift(acc, shift), -limit, limit - 1)

    # Differential product, unrounded u for the CFO and rounded d
    def cfo_product(self, f):
        p = self.params
        fi, fq = f[:, 0], f[:, 1]
        fi_lag, fq_lag = _delay(fi, p.DIFF_LAG), _delay(fq, p.DIFF_LAG)
        product_i = fi * fi_lag + fq * fq_lag
        product_q = fq * fi_lag - fi * fq_lag
        half = 1 << (p.DIFF_SHIFT - 1)
        limit = p.DIFF_MAX << p.DIFF_SHIFT
        return np.clip(np.stack([product_i, product_q], axis=1), -limit - half, limit + half - 1)

    def diff_product(self, f):
        return _round_shift(self.cfo_product(f), self.params.DIFF_SHIFT)

    # Golay correlator pair and frame metric, of d or of u
    def correlate(self, d, extra_bits=0):
        p = self.params
        a = b = d
        for delay, weight in zip(self.delays, self.weights):
            b_delayed = _delay(b, p.DIFF_LAG * delay)
            a, b = weight * a + b_delayed, weight * a - b_delayed
        limit = 1 << (p.CORR_BITS + extra_bits - 1)
        assert np.all((a >= -limit) & (a < limit)) and np.all((b >= -limit) & (b < limit))
        return _delay(a, p.CA_DELAY) + b

    # Energy of the products in the metric
    def product_energy(self, d):
        p = self.params
        power = d[:, 0] * d[:, 0] + d[:, 1] * d[:, 1]
        terms = 2 * p.GOLAY_LEN
        energy = np.zeros_like(power)
        for phase in range(p.DIFF_LAG):
            running = np.cumsum(power[phase::p.DIFF_LAG])
            energy[phase::p.DIFF_LAG] = running - _delay(running, terms)
        return energy

    # Noise sums per block
    def noise_sums(self, f):
        p = self.params
        power = f[:, 0] * f[:, 0] + f[:, 1] * f[:, 1]
        running = np.concatenate([[0], np.cumsum(power)])
        sums = np.concatenate([[[0, 0]], np.cumsum(f, axis=0)])
        ends = np.arange(p.LANES - 1, len(f), p.LANES) + 1
        starts = np.maximum(ends - GAP_SAMPLES, 0)
        power_sum = running[ends] - running[starts]
        rail_sum = sums[ends] - sums[starts]
        return power_sum - ((rail_sum[:, 0] ** 2 + rail_sum[:, 1] ** 2) >> 7)

    # A noise window is complete when it starts at or after index 0 and the
    # stream presented data in every block of it
    def complete_windows(self, present):
        span = GAP_SAMPLES // self.params.LANES
        absent = np.concatenate([[0], np.cumsum(~present)])
        ends = np.arange(1, len(present) + 1)
        starts = ends - span
        return (starts >= 0) & (absent[ends] == absent[np.maximum(starts, 0)])

    # Detection search
    # Positions count samples of x, and sample 0 has the index first_index.
    # A peak has gap noise only when its noise window lies inside the run and
    # the stream had data in every block of it (complete).
    def detect(self, mi, mq, cfo_mi, cfo_mq, mag2, energy, r, complete, restarts=(),
               events=None, first_index=0):
        p = self.params
        if first_index % p.LANES:
            raise ValueError("first_index must be a multiple of LANES")
        passes = (energy >= p.P_MIN) & ((mag2 << p.RHO_SHIFT) >= p.RHO_NUM * 128 * energy)
        detections = []
        holdoff_end = -1
        idle_from = 0
        length = len(mag2)
        average = NoiseAverage(p, events)
        pending = sorted((wrap_index(index, p) for index in restarts),
                         key=lambda index: index_distance(index, first_index, p))
        for n0 in np.flatnonzero(passes).tolist():
            if n0 <= holdoff_end or n0 < idle_from:
                continue
            last = n0 + p.LOOKAHEAD - 1
            if last >= length:
                break
            peak = n0 + int(np.argmax(mag2[n0:last + 1]))
            peak_index = wrap_index(first_index + peak, p)

            # noise log, averaged within the sweep
            if pending and index_distance(peak_index, pending[0], p) >= 0:
                average.restart()
                pending = [index for index in pending if index_distance(index, peak_index, p) > 0]
            peak_mi, peak_mq, peak_mag2 = int(mi[peak]), int(mq[peak]), int(mag2[peak])
            gap = (peak >> 2) - p.NOISE_LAG
            if gap >= 0 and complete[gap]:
                noise = int(r[gap])
                if noise < p.NOISE_FLOOR:
                    average.note("noise floor")
                log_gap = log2_q6(max(noise, p.NOISE_FLOOR))
                noise_log = average.update(log_gap) - 128 * p.NOISE_FRAC
                snr = snr_from_logs(log2_q6(peak_mag2), noise_log, p)
            else:
                average.note("no gap")
                noise = noise_log = 0
                snr = p.SNR_NO_GAP

            detections.append(Detection(
                peak=peak_index, mag2=peak_mag2, mi=peak_mi, mq=peak_mq, noise=noise, snr=snr,
                cfo=cordic_angle(int(cfo_mi[peak]), int(cfo_mq[peak]), p), noise_log=noise_log,
                cfo_mi=int(cfo_mi[peak]), cfo_mq=int(cfo_mq[peak])))
            holdoff_end = peak + p.HOLDOFF
            idle_from = last + 1
        return detections

    def run(self, x, restarts=(), events=None, present=None, first_index=0):
        # present holds one flag per block of four samples, False where the
        # stream had no data and presented zeros; by default every block has data
        p = self.params
        x = np.asarray(x, dtype=np.int64)
        if x.ndim != 2 or x.shape[1] != 2 or len(x) % p.LANES:
            raise ValueError("samples must be an (N, 2) array with N a multiple of four")
        if x.min(initial=0) < -128 or x.max(initial=0) > 127:
            raise ValueError("samples outside the 8-bit range")
        blocks = len(x) // p.LANES
        present = np.ones(blocks, dtype=bool) if present is None else \
            np.asarray(present, dtype=bool)
        if present.shape != (blocks,):
            raise ValueError("present must hold one flag per block of four samples")
        y = self.dc_remove(x)
        acc = self.filter_sums(y)
        f = self.round_filter(acc)
        fine = self.round_filter(acc, p.NOISE_FRAC)
        u = self.cfo_product(f)
        d = _round_shift(u, p.DIFF_SHIFT)
        metric = self.correlate(d)
        mi, mq = metric[:, 0].copy(), metric[:, 1].copy()
        cfo_metric = self.correlate(u, p.DIFF_SHIFT)
        cfo_mi, cfo_mq = cfo_metric[:, 0].copy(), cfo_metric[:, 1].copy()
        mag2 = mi * mi + mq * mq
        energy = self.product_energy(d)
        r = self.noise_sums(fine)
        complete = self.complete_windows(present)
        trace = Trace(y=y, f=f, fine=fine, d=d, mi=mi, mq=mq, cfo_mi=cfo_mi, cfo_mq=cfo_mq,
                      mag2=mag2, energy=energy, r=r, complete=complete)
        trace.detections = self.detect(mi, mq, cfo_mi, cfo_mq, mag2, energy, r, complete,
                                       restarts, events, first_index)
        return trace

# ============================================================================
# Window assignment
# ============================================================================

def nominal_delay(stream, params=PARAMS):
    return params.T_NOM_B if stream else params.T_NOM_A


def assign_windows(detections, windows, stream, restart=0, params=PARAMS):
    nominal = nominal_delay(stream, params)
    low_edge, high_edge = nominal - params.WIN_EARLY, nominal + params.WIN_LATE
    records = [None] * len(windows)
    for detection in detections:
        for index, window in enumerate(windows):
            distance = index_distance(detection.peak, window.stamp, params)
            if low_edge <= distance <= high_edge:
                if records[index] is None:
                    offset = clamp(distance - nominal, -32768, 32767)
                    records[index] = Record(
                        stream=stream, slot=window.slot, tag=window.tag, kind=KIND_DETECT,
                        peak=detection.peak, stamp=window.stamp, restart=restart,
                        snr=detection.snr, cfo=detection.cfo, offset=offset)
                break
    for index, window in enumerate(windows):
        if records[index] is None:
            records[index] = Record(
                stream=stream, slot=window.slot, tag=window.tag, kind=KIND_MISS, peak=0,
                stamp=window.stamp, restart=restart, snr=0, cfo=0, offset=0)
    return records
