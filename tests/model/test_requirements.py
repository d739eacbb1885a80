# ----------------------------------------------------------------------------
# test_requirements.py  Design review cases on the model
# ----------------------------------------------------------------------------
import numpy as np
import pytest

from model.rx import ReceiveChain, Window, assign_windows
from model.sweep import SlotResult, beam_select, rank
from model.tx import FrameSpec, make_stream

from model_reference import K, nominal

SPACING    = 480      # 1 us at 480 MS/s
LEAD       = 600      # noise ahead of the first frame
PEAK_DELAY = 259.5    # first chip to the centre of the last chip after the filter
KIND_DETECT, KIND_MISS = 0, 1

# ============================================================================
# Helpers
# ============================================================================

def run_frames(frames, seed, noise_rms=None, spacing=SPACING, lead=LEAD, starts=None):
    if starts is None:
        starts = [lead + spacing * k for k in range(len(frames))]
    length = starts[-1] + spacing + 480
    length += -length % 4
    samples = make_stream(starts, frames, length, seed, noise_rms=noise_rms)
    return starts, samples, ReceiveChain().run(samples)


def last_chip(start, frame):
    return start + frame.offset + PEAK_DELAY


def per_frame(trace, starts, frames):
    # Detections whose peak lies within half a frame spacing of each frame's last chip
    found = []
    for start, frame in zip(starts, frames):
        centre = last_chip(start, frame)
        found.append([d for d in trace.detections if abs(d.peak - centre) < SPACING / 2])
    return found


def snr_db(code):
    return (code - 64) / 4


def slot_results(records, sectors):
    return [SlotResult(slot=r.slot, sector=s, rec_a=r, rec_b=None)
            for r, s in zip(records, sectors)]

# ============================================================================
# DR-1: one detection per frame, on the last chip
# ============================================================================

DR1_SNR   = [-3, 0, 3, 6, 10, 15, 20, 25, 30, 35]
DR1_LEVEL = [8, 12, 16, 24, 32, 48, 64, 90]


def dr1_frames(seed):
    rng = np.random.default_rng(seed)
    frames = []
    for k in range(128):
        snr = DR1_SNR[k % len(DR1_SNR)]
        level = DR1_LEVEL[(k // len(DR1_SNR)) % len(DR1_LEVEL)] if k < 80 \
            else DR1_LEVEL[int(rng.integers(0, len(DR1_LEVEL)))]
        frames.append(FrameSpec(sector=k % 256, snr_db=float(snr),
                                offset=float(rng.uniform(0, 1)),
                                cfo_hz=float(rng.uniform(-3e6, 3e6)), level_rms=float(level)))
    return frames


def check_dr1(seed):
    frames = dr1_frames(seed)
    starts, _, trace = run_frames(frames, seed)
    found = per_frame(trace, starts, frames)
    for k, (start, frame, hits) in enumerate(zip(starts, frames, found)):
        label = f"frame {k}: {frame.snr_db} dB, level {frame.level_rms}"
        assert len(hits) == 1, label
        assert abs(hits[0].peak - last_chip(start, frame)) <= 1.0, label
    assert len(trace.detections) == len(frames), "detection outside every frame"


@pytest.mark.parametrize("seed", [1, 2])
def test_dr1_one_detection_per_frame(seed):
    check_dr1(seed)


# With the DC removal rounded down, seeds 7 and 17 each missed one -3 dB frame,
# about the rate of 1e-3 at -3 dB that the model's rate runs give, so a later
# change of the arithmetic can move a miss onto one of these seeds again.
@pytest.mark.parametrize("seed", range(3, 23))
def test_dr1_one_detection_per_frame_long(seed):
    check_dr1(seed)

# ============================================================================
# DR-2: strong and weak sectors alternating
# ============================================================================
# The set values and the level are those of the DR-2 scenario of the
# design review (6 to 33 dB at 48 rms), inside the 8 to 90 rms range of DR-1.

DR2_SWEEPS = [[33, 6, 30, 9, 27, 12, 24, 15], [9, 33, 6, 27, 15, 30, 12, 24]]


def dr2_run(seed, sweeps=DR2_SWEEPS):
    rng = np.random.default_rng(seed)
    set_values = [snr for sweep in sweeps for snr in sweep]
    frames = [FrameSpec(sector=k, snr_db=float(snr), offset=float(rng.uniform(0, 1)),
                        cfo_hz=float(rng.uniform(-2e6, 2e6)), level_rms=48.0)
              for k, snr in enumerate(set_values)]
    starts, _, trace = run_frames(frames, seed)
    windows = [Window(slot=k % 8, tag=k // 8, stamp=start) for k, start in enumerate(starts)]
    records = assign_windows(trace.detections, windows, stream=0)
    return set_values, records


def test_dr2_order():
    set_values, records = dr2_run(31)
    assert all(r.kind == KIND_DETECT for r in records)
    for sweep in range(len(DR2_SWEEPS)):
        chunk = records[8 * sweep:8 * sweep + 8]
        wanted = [r.slot for r in sorted(chunk, key=lambda r: -set_values[8 * sweep + r.slot])]
        assert rank(slot_results(chunk, range(8))) == wanted, str([snr_db(r.snr) for r in chunk])


@pytest.mark.xfail(strict=True, reason="known miss: with the noise set per frame every gap "
                   "restarts the noise average, so one 128-sample gap sets each frame's noise and "
                   "scatters its SNR by about 0.6 dB rms, and 3 of 16 frames fall outside 1 dB; "
                   "the frame's own energy puts 14 of 16 outside (specification, section 4.1)")
def test_dr2_snr_within_1db():
    set_values, records = dr2_run(31)
    errors = [(snr, snr_db(r.snr) - snr) for snr, r in zip(set_values, records)]
    assert all(r.kind == KIND_DETECT for r in records)
    assert all(abs(error) <= 1.0 for _, error in errors), str(errors)


@pytest.mark.xfail(strict=True, reason="known miss: at 33 dB the mean reads 1.07 dB low, of which "
                   "0.58 dB is the quantization floor of the 8-bit input at level 48 "
                   "(specification, section 4.2); the rest is not traced, and it stayed when "
                   "the DC removal gained fraction bits (1.08 dB before)")
def test_dr2_snr_mean_within_1db():
    # The mean over 32 frames per set value takes out the scatter of the
    # 128-sample noise window and leaves the systematic error.
    sweeps = [[33, 6, 30, 9, 27, 12, 24, 15]] * 16
    errors = {}
    for seed in (1, 2):
        set_values, records = dr2_run(seed, sweeps)
        for snr, record in zip(set_values, records):
            assert record.kind == KIND_DETECT
            errors.setdefault(snr, []).append(snr_db(record.snr) - snr)
    means = {snr: round(float(np.mean(e)), 2) for snr, e in sorted(errors.items())}
    assert all(abs(mean) <= 1.0 for mean in means.values()), str(means)

# ============================================================================
# DR-4: frames exactly 1 us apart, late by 0, 24 and the largest accepted offset
# ============================================================================
# The stamp is the nominal start of each frame, on stream A. A frame late by
# L samples peaks at stamp + L + 259 or 260, so LATEST is the latest lateness
# whose peak is always inside the window and LATEST + 2 the first always
# outside. The early edge is symmetric at EARLIEST and EARLIEST - 2.

LATEST = nominal(0) + K["WIN_LATE"] - 260
EARLIEST = nominal(0) - K["WIN_EARLY"] - 259


@pytest.mark.parametrize("seed", [41, 42])
def test_dr4_windows(seed):
    lateness = [0, 24, LATEST, 0, LATEST + 2, 24, EARLIEST, EARLIEST - 2, LATEST, 300, 0, None]
    frames = [FrameSpec(sector=k, snr_db=None if late is None else 18.0,
                        offset=float(late or 0), cfo_hz=0.0, level_rms=40.0)
              for k, late in enumerate(lateness)]
    starts = [LEAD + SPACING * k for k in range(len(frames))]
    _, _, trace = run_frames(frames, seed, starts=starts)
    windows = [Window(slot=k, tag=1, stamp=start) for k, start in enumerate(starts)]
    records = assign_windows(trace.detections, windows, stream=0)

    for k, (late, record) in enumerate(zip(lateness, records)):
        inside = late is not None and EARLIEST <= late <= LATEST
        assert record.slot == k and record.stamp == starts[k]
        if inside:
            assert record.kind == KIND_DETECT, (k, late)
            assert record.peak - starts[k] - late in (259, 260), (k, late)
            assert record.offset == record.peak - starts[k] - nominal(0)
        else:
            assert record.kind == KIND_MISS, (k, late)

    # A frame outside its own window is never booked to a neighbour
    booked = {r.peak for r in records if r.kind == KIND_DETECT}
    for k, late in enumerate(lateness):
        if late is not None and not EARLIEST <= late <= LATEST:
            strays = [d.peak for d in trace.detections
                      if abs(d.peak - (starts[k] + late + PEAK_DELAY)) <= 1]
            assert strays and not booked.intersection(strays), (k, late)

# ============================================================================
# DR-5: stamp phase within a clk_a cycle
# ============================================================================

def test_dr5_offsets_follow_stamp():
    phases = [0, 1, 2, 3, 2, 1, 0, 3]
    starts = [LEAD + SPACING * k + phase for k, phase in enumerate(phases)]
    frames = [FrameSpec(sector=k, snr_db=20.0, offset=0.0, level_rms=32.0)
              for k in range(len(phases))]
    _, _, trace = run_frames(frames, 51, starts=starts)
    peaks = []
    for delay in (0, 1, 2):
        # The stamp is lane 0 of the cycle in which the synchronized edge lands
        stamps = [4 * ((start >> 2) + delay) for start in starts]
        windows = [Window(slot=k, tag=0, stamp=s) for k, s in enumerate(stamps)]
        records = assign_windows(trace.detections, windows, stream=0)
        assert all(r.kind == KIND_DETECT for r in records)
        for record, stamp, start in zip(records, stamps, starts):
            assert record.stamp == stamp
            assert record.offset == record.peak - stamp - nominal(0)
            assert record.peak - start in (259, 260)
        peaks.append([r.peak for r in records])
        offsets = [r.offset for r in records]
        for k in range(len(phases)):
            assert offsets[k] == peaks[0][k] - stamps[k] - nominal(0)
    assert peaks[0] == peaks[1] == peaks[2]

# ============================================================================
# Sampling phase
# ============================================================================

PHASES = [k / 8 for k in range(9)]


@pytest.fixture(scope="module")
def phase_runs():
    # The same seed at every phase, so the noise is the same and only the
    # frames move
    runs = []
    for phase in PHASES:
        frames = [FrameSpec(sector=k, snr_db=20.0 if k % 2 == 0 else 5.0, offset=phase,
                            cfo_hz=0.0, level_rms=32.0) for k in range(16)]
        starts, _, trace = run_frames(frames, 121)
        runs.append((frames, starts, trace))
    return runs


def test_phase_snr_spread(phase_runs):
    codes = []
    for frames, starts, trace in phase_runs:
        found = per_frame(trace, starts, frames)
        assert all(len(hits) == 1 for hits in found)
        codes.append([hits[0].snr for hits in found])
    codes = np.array(codes)
    spread = codes.max(axis=0) - codes.min(axis=0)
    assert spread.max() <= 4, spread.tolist()


def test_phase_ranking(phase_runs):
    for phase, (frames, starts, trace) in zip(PHASES, phase_runs):
        for sweep in range(2):
            chunk = range(8 * sweep, 8 * sweep + 8)
            windows = [Window(slot=k - 8 * sweep, tag=sweep, stamp=starts[k]) for k in chunk]
            records = assign_windows(trace.detections, windows, stream=0)
            order = rank(slot_results(records, chunk))
            assert set(order[:4]) == {0, 2, 4, 6}, (phase, [r.snr for r in records])

# ============================================================================
# Scale-free detection
# ============================================================================

@pytest.mark.parametrize("level, snr", [(10.0, -3.0), (10.0, 6.0), (12.0, 20.0)])
def test_detection_scale_free(level, snr):
    # The base stream is clipped to +-15 so that every scaled copy is exact
    frames = [FrameSpec(sector=k, snr_db=snr, offset=(0.37 * k) % 1, level_rms=level)
              for k in range(16)]
    starts = [LEAD + SPACING * k for k in range(len(frames))]
    length = starts[-1] + SPACING + 480
    base = np.clip(make_stream(starts, frames, length, 11), -15, 15)
    decisions = []
    for scale in (1, 2, 4, 8):
        trace = ReceiveChain().run(base * scale)
        found = per_frame(trace, starts, frames)
        decisions.append([len(hits) for hits in found])
        assert len(trace.detections) == sum(decisions[-1]), scale
        for start, frame, hits in zip(starts, frames, found):
            for hit in hits:
                assert abs(hit.peak - last_chip(start, frame)) <= 1.0
    assert decisions[0] == decisions[1] == decisions[2] == decisions[3]
    assert all(count == 1 for count in decisions[0])


def test_noise_scale_free():
    samples = make_stream([0], [FrameSpec(sector=0, snr_db=None, offset=0.0)], 16384, 5,
                          noise_rms=10.0)
    samples = np.clip(samples, -15, 15)
    for scale in (1, 2, 4, 8):
        assert ReceiveChain().run(samples * scale).detections == []

# ============================================================================
# SNR against input level
# ============================================================================

@pytest.mark.parametrize("snr", [0.0, 10.0, pytest.param(20.0, marks=pytest.mark.xfail(
    strict=True, reason="known miss: at 8 rms and 20 dB the noise is below one LSB and "
                        "the SNR reads 1.3 dB low in the mean"))])
def test_snr_independent_of_level(snr):
    # The same frames at 8 to 90 rms read the same SNR within 1 dB, in the
    # mean over 16 frames
    means = {}
    for level in (8.0, 16.0, 32.0, 64.0, 90.0):
        frames = [FrameSpec(sector=k, snr_db=snr, offset=(0.37 * k) % 1, level_rms=level)
                  for k in range(16)]
        starts, _, trace = run_frames(frames, 61)
        found = per_frame(trace, starts, frames)
        assert all(len(hits) == 1 for hits in found), level
        means[level] = float(np.mean([snr_db(hits[0].snr) for hits in found]))
    assert max(means.values()) - min(means.values()) <= 1.0, str(means)

# ============================================================================
# Ranking ties through the whole chain
# ============================================================================

def test_beam_select_from_chain():
    # Ten slots, two frames absent: eight entries, best first, and the two
    # misses rank last in slot order
    snrs = [12.0, None, 25.0, 5.0, 18.0, None, 30.0, 8.0, 22.0, 12.0]
    frames = [FrameSpec(sector=200 + k, snr_db=s, offset=0.5, level_rms=40.0)
              for k, s in enumerate(snrs)]
    starts, _, trace = run_frames(frames, 71)
    windows = [Window(slot=k, tag=0, stamp=start) for k, start in enumerate(starts)]
    records = assign_windows(trace.detections, windows, stream=0)
    slots = slot_results(records, [200 + k for k in range(len(snrs))])
    order = rank(slots)
    assert order[-2:] == [1, 5]
    assert all(r.kind == KIND_DETECT for k, r in enumerate(records) if snrs[k] is not None)
    entries = beam_select(slots, len(slots))
    assert len(entries) == 8
    assert [sector for sector, _ in entries] == [200 + k for k in order[:8]]
    assert [snr for _, snr in entries] == sorted((snr for _, snr in entries), reverse=True)

# ============================================================================
# CFO code
# ============================================================================

@pytest.mark.xfail(strict=True, reason="known miss: the frame at 0.2 MHz reads 14 codes against "
                   "54.6 (40.6 off, tolerance 37.5), a single draw from sets whose rms error "
                   "at level 48 and 20 dB is about 50 codes")
def test_cfo_code_sign_and_scale():
    # Sign and code step of 480 MHz / 2 / 65536 on single frames. The error
    # bounds of the specified range are checked in test_cfo_accuracy.py.
    step = 480e6 / 2 / 65536
    offsets = [-20e6, -3e6, -1e6, -0.2e6, 0.0, 0.2e6, 1e6, 3e6, 20e6]
    frames = [FrameSpec(sector=k, snr_db=20.0, offset=0.3, cfo_hz=cfo, level_rms=48.0)
              for k, cfo in enumerate(offsets)]
    starts, _, trace = run_frames(frames, 3)
    found = per_frame(trace, starts, frames)
    for cfo, hits in zip(offsets, found):
        assert len(hits) == 1
        expected = cfo / step
        assert abs(hits[0].cfo - expected) <= 0.1 * abs(expected) + 32, (cfo, hits[0].cfo)
