# ----------------------------------------------------------------------------
# test_cfo_accuracy.py  CFO error bounds on transmitter model frames
# ----------------------------------------------------------------------------
import numpy as np
import pytest

from model.rx import ReceiveChain
from model.tx import FrameSpec, make_stream

CODE_HZ    = 480e6 / 2 / 65536
SPACING    = 480                  # 1 us at 480 MS/s
LEAD       = 600
FRAMES     = 272                  # sent per set
SET_MIN    = 256                  # frames that must count
LAST_CHIP  = 2 * 128 + 0.5 + 3    # frame start to the last chip's centre after the filter
PEAK_SLACK = 2

LEVELS      = (32.0, 48.0, 64.0, 90.0)
LOW_LEVELS  = (8.0, 12.0, 16.0, 24.0)
OFFSETS_MHZ = (-20.0, -12.5, -5.0, -1.0, 3.5, 11.0, 20.0)

# Bound on the mean and on the rms error in codes, per SNR (None: not bounded)
BOUNDS = {
    35: (40, 80),
    30: (40, 80),
    20: (40, 80),
    10: (40, 128),
    5:  (80, 224),
    0:  (None, 512),
    -3: (None, 900),
}

# ============================================================================
# One set of frames
# ============================================================================

def cfo_errors(level, snr, offset_mhz, draw=None, idle=None, first=None):
    # Code less the offset in codes, for every frame whose peak lies within
    # PEAK_SLACK samples of its last chip. The seed follows from the set alone,
    # and a draw number gives another seed of the same set. An idle lead-in
    # (samples, dc, sigma) puts that many samples of dc plus noise of sigma
    # per rail ahead of the frames and adds dc to the frames too. first sends
    # that many frames only.
    seed = [int(level), snr + 100, int(round(offset_mhz * 1000)) + 10**6]
    rng = np.random.default_rng(seed if draw is None else seed + [draw])
    cfo_hz = offset_mhz * 1e6
    count = FRAMES if first is None else min(first, FRAMES)
    starts = [LEAD + SPACING * k for k in range(count)]
    frames = [FrameSpec(sector=k % 256, snr_db=float(snr), offset=float(rng.uniform(0, 1)),
                        cfo_hz=cfo_hz, level_rms=level) for k in range(count)]
    length = starts[-1] + 2 * SPACING
    length += -length % 4

    # make_stream draws each frame's carrier phase uniformly
    if idle is None:
        samples = make_stream(starts, frames, length, int(rng.integers(1 << 31)))
    else:
        idle_samples, dc, sigma = idle
        samples = make_stream(starts, frames, length, int(rng.integers(1 << 31)), dc=(dc, dc))
        lead_in = np.clip(np.floor(dc + sigma * rng.standard_normal((idle_samples, 2)) + 0.5),
                          -128, 127).astype(np.int64)
        samples = np.concatenate([lead_in, samples])
        starts = [start + idle_samples for start in starts]
    detections = ReceiveChain().run(samples).detections

    errors = []
    for start, frame in zip(starts, frames):
        last_chip = start + frame.offset + LAST_CHIP
        hits = [d for d in detections if abs(d.peak - last_chip) <= PEAK_SLACK]
        if hits:
            errors.append(hits[0].cfo - cfo_hz / CODE_HZ)
    return np.array(errors)


def check_set(level, snr, offset_mhz):
    errors = cfo_errors(level, snr, offset_mhz)
    mean_bound, rms_bound = BOUNDS[snr]
    mean = float(np.mean(errors)) if len(errors) else float("nan")
    rms = float(np.sqrt(np.mean(errors ** 2))) if len(errors) else float("nan")
    label = (f"level {level:g}, {snr} dB, {offset_mhz:+g} MHz: {len(errors)} frames, "
             f"mean {mean:.1f} codes (bound {mean_bound}), rms {rms:.1f} codes (bound {rms_bound})")
    assert len(errors) >= SET_MIN, label
    if mean_bound is not None:
        assert abs(mean) <= mean_bound, label
    assert rms <= rms_bound, label


def set_id(level, snr, offset_mhz):
    return f"level{level:g}-{snr}dB-{offset_mhz:+g}MHz"


def sets(levels, snrs, offsets):
    return [pytest.param(level, snr, offset, id=set_id(level, snr, offset))
            for level in levels for snr in snrs for offset in offsets]

# ============================================================================
# CI sets
# ============================================================================
# Level 32, both ends of the range and every SNR with a bound on the mean.

CI_SETS = sets((32.0,), (35, 30, 20, 10, 5), (-20.0, 20.0))

# Levels 8 and 12 where the DC removal's residue counts most
CI_LOW_SETS = sets((8.0,), (35, 20), (0.0, -15.0)) + sets((12.0,), (20,), (14.5,))


@pytest.mark.parametrize("level, snr, offset_mhz", CI_SETS + CI_LOW_SETS)
def test_cfo_accuracy(level, snr, offset_mhz):
    check_set(level, snr, offset_mhz)

# ============================================================================
# Every set of the specified conditions
# ============================================================================

FULL_SETS = sets(LEVELS, tuple(BOUNDS), OFFSETS_MHZ)


@pytest.mark.slow
@pytest.mark.parametrize("level, snr, offset_mhz", FULL_SETS)
def test_cfo_accuracy_full(level, snr, offset_mhz):
    check_set(level, snr, offset_mhz)

# ============================================================================
# Levels below 32
# ============================================================================
# Frames are found from level 8, and the same bounds apply there.

LOW_SETS = sets(LOW_LEVELS, tuple(BOUNDS), OFFSETS_MHZ)


@pytest.mark.slow
@pytest.mark.parametrize("level, snr, offset_mhz", LOW_SETS)
def test_cfo_accuracy_low_levels(level, snr, offset_mhz):
    check_set(level, snr, offset_mhz)
