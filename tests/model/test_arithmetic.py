# ----------------------------------------------------------------------------
# test_arithmetic.py  Receive arithmetic against a per-sample reference
# ----------------------------------------------------------------------------
import math
import os

import numpy as np
import pytest

from model import gen_rtl_tables
from model.rx import ReceiveChain, cordic_angle, log2_q6, snr_code

from model_reference import (K, ROOT, cordic_reference, dc_removal, frame_chips_reference,
                             log2_reference, noise_logs, quantize, receive_reference,
                             rectangular_frame, snr_reference)

CHIPS = frame_chips_reference()

# ============================================================================
# Stimulus
# ============================================================================

def frames_stream(specs, length, noise_rms, seed, dc=0j):
    # specs: (first sample, amplitude, phase, cfo in cycles per sample)
    rng = np.random.default_rng(seed)
    signal = np.zeros(length, dtype=complex)
    for start, amplitude, phase, cfo in specs:
        wave = rectangular_frame(CHIPS, amplitude, phase, cfo)[:length - start]
        signal[start:start + len(wave)] += wave
    noise = rng.standard_normal(length) + 1j * rng.standard_normal(length)
    return quantize(signal + noise_rms / math.sqrt(2) * noise + dc)


def constant(length, i_value, q_value):
    samples = np.empty((length, 2), dtype=np.int64)
    samples[:, 0], samples[:, 1] = i_value, q_value
    return samples


def alternating(length, period):
    pattern = np.where((np.arange(length) // period) % 2 == 0, 127, -128)
    return np.stack([pattern, -1 - pattern], axis=1).astype(np.int64)


def random_samples(length, seed, low=-128, high=127):
    rng = np.random.default_rng(seed)
    return rng.integers(low, high + 1, size=(length, 2)).astype(np.int64)


def step(first, length, high, low):
    level = np.where(np.arange(length) < first, high, low)
    return np.stack([level, level], axis=1).astype(np.int64)


def bursts(length, seed):
    samples = random_samples(length, seed)
    rng = np.random.default_rng(seed + 1)
    for start in rng.integers(0, length - 24, size=12):
        samples[start:start + 24] = rng.choice([-128, 127], size=2)
    return samples


STIMULI = {
    "zero":              lambda: constant(512, 0, 0),
    "full_scale_pos":    lambda: constant(512, 127, 127),
    "full_scale_neg":    lambda: constant(512, -128, -128),
    "full_scale_mixed":  lambda: constant(512, 127, -128),
    "full_scale_step":   lambda: step(2048, 2304, 127, -128),
    "alternate_sample":  lambda: alternating(512, 1),
    "alternate_chip":    lambda: alternating(512, 2),
    "alternate_block":   lambda: alternating(512, 4),
    "random_a":          lambda: random_samples(768, 1),
    "random_b":          lambda: random_samples(768, 2),
    "random_small":      lambda: random_samples(768, 3, -3, 3),
    "random_bursts":     lambda: bursts(768, 4),
    "frame_clean":       lambda: frames_stream([(320, 40, 0.3, 0)], 1024, 0, 5),
    "frame_noisy_cfo":   lambda: frames_stream([(320, 30, 1.0, 1e-3), (800, 20, 2.0, -2e-3)],
                                               1280, 6, 6),
    "frame_low_snr":     lambda: frames_stream([(320, 10, 0.7, 0), (800, 8, 1.0, 0)], 1280, 10, 7),
    "frame_clipped":     lambda: frames_stream([(320, 300, 0.7, 0)], 1024, 2, 8),
    "frame_dc":          lambda: frames_stream([(320, 30, 2.2, 0)], 1024, 4, 9, dc=40 - 25j),
    "frame_tie":         lambda: frames_stream([(320, 6, 0.0, 0)], 1024, 0, 10),
    "holdoff_edge":      lambda: frames_stream([(320, 30, 0.0, 0), (448, 30, 0.0, 0)], 1024, 0, 11),
    "holdoff_inside":    lambda: frames_stream([(320, 30, 0.0, 0), (446, 30, 0.0, 0)], 1024, 0, 12),
    "lookahead_end":     lambda: frames_stream([(320, 20, 0.0, 0), (335, 27, 1.3, 0)], 1024, 0, 13),
    "lookahead_beyond":  lambda: frames_stream([(320, 20, 0.0, 0), (336, 27, 1.3, 0)], 1024, 0, 14),
    "frame_early_noise": lambda: frames_stream([(0, 30, 0.5, 0), (600, 30, 1.5, 0)], 1024, 3, 15),
    "frame_early_clean": lambda: frames_stream([(0, 60, 0.5, 0)], 1024, 0, 20),
    "frame_lanes":       lambda: frames_stream([(321, 30, 0.4, 0), (802, 25, 1.1, 5e-4)],
                                               1280, 3, 19),
    "frame_strong":      lambda: frames_stream([(320, 100, 0.9, 0)], 1024, 0, 18),
    "frame_full_scale":  lambda: frames_stream([(320, 180, 0.785, 0)], 1024, 0, 22),
    "frame_partial_gap": lambda: frames_stream([(60, 30, 0.5, 0), (560, 30, 1.5, 0)], 1024, 3, 23),
    "frame_at_end":      lambda: frames_stream([(320, 30, 0.5, 0), (760, 30, 1.5, 0)], 1024, 2, 16),
}

# ============================================================================
# Whole chain, sample for sample
# ============================================================================

@pytest.fixture(scope="module")
def runs():
    results = {}
    for name, build in STIMULI.items():
        samples = build()
        events = set()
        reference = receive_reference(samples, events)
        results[name] = (samples, reference, ReceiveChain().run(samples), events)
    return results


@pytest.mark.parametrize("name", list(STIMULI))
def test_chain_matches_reference(runs, name):
    samples, reference, trace, _ = runs[name]
    yi, yq = reference["y"]
    fi, fq = reference["f"]
    di, dq = reference["d"]
    assert trace.y[:, 0].tolist() == yi and trace.y[:, 1].tolist() == yq, "DC removal"
    assert trace.f[:, 0].tolist() == fi and trace.f[:, 1].tolist() == fq, "channel filter"
    assert trace.d[:, 0].tolist() == di and trace.d[:, 1].tolist() == dq, "product"
    assert trace.mi.tolist() == reference["mi"] and trace.mq.tolist() == reference["mq"], "M"
    assert trace.cfo_mi.tolist() == reference["cfo_mi"], "M of the unrounded product"
    assert trace.cfo_mq.tolist() == reference["cfo_mq"], "M of the unrounded product"
    assert trace.mag2.tolist() == reference["mag2"], "|M|^2"
    assert trace.energy.tolist() == reference["energy"], "P"
    assert trace.r.tolist() == reference["r"], "noise sums"

    model = [(d.peak, d.mag2, d.mi, d.mq, d.noise, d.snr, d.cfo & 0xFFFF)
             for d in trace.detections]
    expected = [(d["peak"], d["mag2"], d["mi"], d["mq"], d["noise"], d["snr"], d["cfo"])
                for d in reference["detections"]]
    assert model == expected
    for detection in trace.detections:
        assert -32768 <= detection.cfo <= 32767


@pytest.mark.parametrize("name", list(STIMULI))
def test_ranges(runs, name):
    samples, reference, trace, _ = runs[name]
    for rail in reference["y"]:
        assert all(-1024 <= v <= 1023 for v in rail), "y is 11 bits"
    for state in reference["dc_state"]:
        assert all(-(1 << 20) <= v < (1 << 20) for v in state), "DC state is 21 bits"
    for values in reference["ca"] + reference["cb"]:
        assert all(-(1 << 15) <= v < (1 << 15) for v in values), "Ca, Cb are 16 bits"
    for values in (reference["mi"], reference["mq"]):
        assert all(-(1 << 16) <= v < (1 << 16) for v in values), "M is 17 bits"
    for values in (reference["cfo_mi"], reference["cfo_mq"]):
        assert all(-(1 << 22) <= v < (1 << 22) for v in values), "M of u is 23 bits"
    assert all(0 <= v < (1 << 33) for v in reference["mag2"]), "|M|^2 is 33 bits"
    assert all(0 <= v < (1 << 26) for v in reference["energy"]), "P is 26 bits"
    noise_bits = K["NOISE_BITS"]
    assert all(0 <= v < (1 << noise_bits) for v in reference["r_energy"]), "R width"
    assert all(0 <= v < (1 << noise_bits) for v in reference["r"]), "N width, never negative"
    assert np.all(trace.mag2 <= 128 * trace.energy), "Cauchy-Schwarz bound"


def test_stimuli_reach_corners(runs):
    # The stimulus set must exercise every clamp and search corner, or the
    # comparisons above prove less than they seem to.
    events = set().union(*(run[3] for run in runs.values()))
    for corner in ("tie", "holdoff_blocked", "holdoff_edge", "pass_inside_search",
                   "peak_on_last_lookahead", "peak_on_start",
                   "start_lane_0", "start_lane_1", "start_lane_2", "start_lane_3"):
        assert corner in events, corner

    filtered = np.concatenate([np.concatenate(run[1]["f"]) for run in runs.values()])
    assert filtered.min() == -128 and filtered.max() == 127, "filter clamp"
    # Only the upper clamp of the product can act: the lowest pI is
    # 2 x (-128 x 127) and the lowest pQ is -128 x 127 - 128 x 128, which
    # round to -508 and -510.
    products = np.concatenate([np.concatenate(run[1]["d"]) for run in runs.values()])
    assert products.max() == K["DIFF_MAX"], "product clamp"
    snrs = [d["snr"] for run in runs.values() for d in run[1]["detections"]]
    assert 255 in snrs, "SNR clamp at 255"
    noises = [d["noise"] for run in runs.values() for d in run[1]["detections"]]
    assert 0 in noises and any(noises), "noise of early and late peaks"


def test_search_corner_outcomes(runs):
    # Hand-checked outcomes of the crafted search cases
    peaks = {name: [d.peak for d in runs[name][2].detections] for name in STIMULI}
    assert len(peaks["holdoff_edge"]) == 2
    assert peaks["holdoff_edge"][1] == peaks["holdoff_edge"][0] + K["HOLDOFF"] + 1
    assert len(peaks["holdoff_inside"]) == 1
    assert len(peaks["lookahead_end"]) == 1 and len(peaks["lookahead_beyond"]) == 1
    assert peaks["lookahead_end"][0] == 335 + 259
    assert peaks["lookahead_beyond"][0] in (320 + 259, 320 + 260)
    assert len(peaks["zero"]) == 0
    early = runs["frame_early_noise"][2].detections
    assert len(early) == 2 and early[0].peak >> 2 < K["NOISE_LAG"]
    assert early[0].noise == 0 and early[1].noise > 0
    assert early[0].snr == K["SNR_NO_GAP"] and early[1].snr >= K["SNR_MEASURED_MIN"]
    partial = runs["frame_partial_gap"][2].detections
    assert len(partial) == 2 and K["NOISE_LAG"] <= partial[0].peak >> 2 < K["NOISE_LAG"] + 31
    assert partial[0].snr == K["SNR_NO_GAP"] and partial[1].snr >= K["SNR_MEASURED_MIN"]


def noise_step_stream():
    # Twenty frames 420 samples apart, then the input halved
    specs = [(320 + 420 * k, 20, 0.3 * k, 0) for k in range(20)]
    samples = frames_stream(specs, 320 + 420 * 20 + 480, 4, 21)
    samples[320 + 420 * 19 - 300:] //= 2
    return samples


def test_noise_average_against_reference():
    # A sweep restart after the weight has reached its end, then a gate restart
    samples = noise_step_stream()
    restarts = [320 + 420 * 18 + 100]
    events = {}
    trace = ReceiveChain().run(samples, restarts, events)
    reference = receive_reference(samples, restarts=restarts)
    assert len(trace.detections) == 20
    assert [(d.peak, d.noise, d.snr) for d in trace.detections] == \
        [(d["peak"], d["noise"], d["snr"]) for d in reference["detections"]]
    if K["NOISE_AVERAGE_SHIFT"]:
        assert events == {"full weight": 2, "sweep restart": 1, "gate restart": 1}, events


def test_noise_average_restart_rule():
    # A restart index acts at the first peak at or after it, once
    samples = noise_step_stream()
    peaks = [d.peak for d in ReceiveChain().run(samples).detections]
    for restarts in ([peaks[5]], [peaks[5] + 1], [peaks[5] - 1, peaks[5]], [0], [peaks[-1] + 1],
                     [peaks[2], peaks[3] + 5, peaks[3] + 9]):
        events = {}
        trace = ReceiveChain().run(samples, restarts, events)
        logs = noise_logs(peaks, trace.r.tolist(), restarts)
        expected = [0 if log is None else log for log in logs]
        assert [d.noise_log for d in trace.detections] == expected, restarts
        assert events.get("sweep restart", 0) == sum(
            1 for k, peak in enumerate(peaks)
            if any((k == 0 or index > peaks[k - 1]) and index <= peak for index in restarts))


@pytest.mark.parametrize("start, measured", [(127, False), (128, True)])
def test_first_gap_at_index_zero(start, measured):
    # A peak at 387 has its noise window start at index -4, one at 388 at 0
    samples = frames_stream([(start, 30, 0.0, 0)], 1024, 0, 24)
    trace = ReceiveChain().run(samples)
    reference = receive_reference(samples)
    assert [d.peak for d in trace.detections] == [start + 260]
    assert [d.snr for d in trace.detections] == [d["snr"] for d in reference["detections"]]
    assert (trace.detections[0].snr != K["SNR_NO_GAP"]) == measured


def test_no_gap_where_the_stream_had_no_data():
    # Blocks without data inside the noise window of the second frame, and
    # before and after the window of the third
    samples = frames_stream([(320, 30, 0.3, 0), (800, 30, 1.1, 0), (1280, 30, 2.0, 0)], 1792, 3, 25)
    peaks = [d.peak for d in ReceiveChain().run(samples).detections]
    assert len(peaks) == 3
    window = [(peak // 4 - K["NOISE_LAG"] - 31, peak // 4 - K["NOISE_LAG"]) for peak in peaks]
    present = np.ones(len(samples) // 4, dtype=bool)
    present[window[1][0] + 5] = False
    present[window[2][0] - 1] = False
    present[window[2][1] + 1] = False
    samples[4 * window[1][0] + 20:4 * window[1][0] + 24] = 0
    trace = ReceiveChain().run(samples, present=present)
    reference = receive_reference(samples, present=present)
    assert [(d.peak, d.noise, d.snr) for d in trace.detections] == \
        [(d["peak"], d["noise"], d["snr"]) for d in reference["detections"]]
    codes = [d.snr for d in trace.detections]
    assert codes[1] == K["SNR_NO_GAP"] and codes[0] != K["SNR_NO_GAP"] != codes[2]


def test_present_flags_checked():
    with pytest.raises(ValueError):
        ReceiveChain().run(constant(512, 0, 0), present=np.ones(10, dtype=bool))


def test_incomplete_search_not_reported():
    # A frame whose look-ahead runs past the end of the input gives nothing
    samples = frames_stream([(320, 30, 0.5, 0)], 592, 0, 17)
    reference = receive_reference(samples)
    trace = ReceiveChain().run(samples)
    assert [d.peak for d in trace.detections] == [d["peak"] for d in reference["detections"]]

# ============================================================================
# DC removal over a long run
# ============================================================================

@pytest.mark.parametrize("name", ["pos", "neg", "blocks", "steps", "minus3"])
def test_dc_removal_long(name):
    length = 16384
    if name == "minus3":
        length = 32768
        samples = constant(length, -3, -3)
    elif name == "pos":
        samples = constant(length, 127, 127)
    elif name == "neg":
        samples = constant(length, -128, -128)
    elif name == "blocks":
        samples = alternating(length, 4)
    else:
        level = np.where((np.arange(length) // 4096) % 2 == 0, 127, -128)
        samples = np.stack([level, -1 - level], axis=1).astype(np.int64)
    trace = ReceiveChain().run(samples)
    for rail in (0, 1):
        expected, states = dc_removal([int(v) for v in samples[:, rail]])
        assert trace.y[:, rail].tolist() == expected
        assert all(-(1 << 20) <= v < (1 << 20) for v in states)
        assert all(-1024 <= v <= 1023 for v in expected)
    if name in ("pos", "neg"):
        # The state follows the mean with a time constant of 1024 blocks, and
        # y is in quarter LSB
        remaining = 4 * 128 * math.exp(-length / 4 / 1024)
        assert abs(int(trace.y[-1, 0])) <= math.ceil(remaining) + 1
    if name == "minus3":
        # A state step rounded to nearest stalled at the edge of its dead
        # band here and left -1 in every y. The state settles within 3,300
        # blocks, so the second half must be exactly zero.
        assert not trace.y[length // 2:].any()

# ============================================================================
# Logarithm, SNR code and CORDIC
# ============================================================================

def log_arguments():
    values = list(range(0, 4200))
    for e in range(1, 34):
        values += [(1 << e) - 1, 1 << e, (1 << e) + 1]
    rng = np.random.default_rng(21)
    values += [int(v) for v in rng.integers(1, 1 << 33, size=4000)]
    return values


def test_log2_table_and_values():
    for x in log_arguments():
        assert log2_q6(x) == log2_reference(x), x
    for e in range(34):
        assert log2_q6(1 << e) == 64 * e


def test_log2_monotonic():
    values = sorted(set(log_arguments()))
    logs = [log2_q6(v) for v in values]
    assert logs == sorted(logs)


def test_snr_code():
    rng = np.random.default_rng(22)
    cases = [(0, 0), (0, 1), (1, 0), ((1 << 33) - 1, 0), ((1 << 33) - 1, 1),
             (1, (1 << 23) - 1), (0, (1 << 23) - 1), ((1 << 33) - 1, (1 << 23) - 1)]
    cases += [(int(m), int(n)) for m, n in zip(rng.integers(0, 1 << 33, 3000),
                                               rng.integers(0, 1 << 23, 3000))]
    cases += [(int(m), int(n)) for m, n in zip(rng.integers(0, 1 << 20, 3000),
                                               rng.integers(0, 1 << 12, 3000))]
    codes = []
    for mag2, noise in cases:
        code = snr_code(mag2, noise)
        assert code == snr_reference(mag2, noise), (mag2, noise)
        codes.append(code)
    assert K["SNR_MEASURED_MIN"] in codes and 255 in codes, "both clamps reached"
    assert any(0 < c < 255 for c in codes)


def test_snr_code_scale():
    # Code 64 + 4 per dB: the ratio |M|/N in dB, in quarter steps, plus the
    # calibration offset less 64
    for noise in (1000, 20000, 300000):
        for ratio_db in (0.0, 5.0, 10.0, 20.0):
            mag2 = int((noise * 10 ** (ratio_db / 10)) ** 2)
            expected = 4 * ratio_db + K["SNR_OFFSET"]
            assert abs(snr_code(mag2, noise) - expected) <= 1.5


def metric_limit():
    # |M| of the unrounded product at its clamp
    return 128 * (K["DIFF_MAX"] * 2 ** K["DIFF_SHIFT"] + 2 ** (K["DIFF_SHIFT"] - 1))


def cordic_arguments():
    limit = metric_limit()
    cases = [(0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (-1, -1), (-1, 1), (1, -1),
             (limit, 0), (-limit, 0), (0, limit), (0, -limit), (limit, limit),
             (-limit, -limit), (limit, -limit), (-limit, limit), (-limit, 1), (-limit, -1),
             (-1, limit), (-1, -limit)]
    rng = np.random.default_rng(23)
    cases += [(int(i), int(q)) for i, q in rng.integers(-limit, limit + 1, size=(5000, 2))]
    cases += [(int(i), int(q)) for i, q in rng.integers(-300, 301, size=(2000, 2))]
    return cases


def test_cordic_bit_exact():
    for mi, mq in cordic_arguments():
        angle = cordic_angle(mi, mq)
        assert -32768 <= angle <= 32767
        assert angle & 0xFFFF == cordic_reference(mi, mq), (mi, mq)


def gain():
    return K["CFO_GAIN"] / 4096


def test_cordic_near_atan2():
    # The iterations keep no guard bits below the integer M, so the angle is
    # within a few codes only for large |M| (about 16384 and up).
    worst = 0
    for mi, mq in cordic_arguments():
        if mi * mi + mq * mq < 16384 * 16384:
            continue
        exact = gain() * math.atan2(mq, mi) / (2 * math.pi) * 65536
        exact = min(max(exact, -32768), 32767)
        error = (cordic_angle(mi, mq) - exact + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    assert worst <= 4, worst


def test_cordic_axes():
    limit = metric_limit()
    quarter = round(16384 * gain())
    assert cordic_angle(limit, 0) in range(-2, 3)
    assert cordic_angle(0, limit) in range(quarter - 2, quarter + 3)
    assert cordic_angle(-limit, 0) == -32768
    assert cordic_angle(0, -limit) in range(-quarter - 2, -quarter + 3)


def test_cfo_saturates_at_the_code_range():
    # Angles beyond half a turn over the gain clamp to the end of their sign
    # and never wrap to the other one. Half a turn itself may give either end.
    limit = metric_limit()
    edge = math.pi / gain()
    for fraction in np.linspace(0.0, 0.995, 200):
        for sign in (1, -1):
            angle = sign * (edge + fraction * (math.pi - edge))
            mi, mq = round(limit * math.cos(angle)), round(limit * math.sin(angle))
            code = cordic_angle(mi, mq)
            if fraction > 0.02:
                assert code == (32767 if sign > 0 else -32768), (angle, code)
            else:
                assert sign * code > 32700, (angle, code)


def test_rtl_tables_match_model():
    # The RTL's log and arctangent tables are generated from the model's
    expected = gen_rtl_tables.render()
    with open(os.path.join(ROOT, "rtl", "sweep_tables_pkg.sv")) as handle:
        assert handle.read() == expected, "run python3 -m model.gen_rtl_tables"
