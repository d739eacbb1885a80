# ----------------------------------------------------------------------------
# test_index_wrap.py  Receive chain, restarts and snippets across the wrap
# ----------------------------------------------------------------------------
import numpy as np
import pytest

from model.rx import ReceiveChain, Window, sweep_restarts, wrap_index
from model.snippet import SNIPPET_SAMPLES, snippet_samples
from model.tx import FrameSpec, make_stream

from model_reference import K

SPAN = 1 << K["INDEX_BITS"]
GAP_SAMPLES = 4 * K["NOISE_LAG"]
STARTS = [320, 800, 1280, 1760, 2240, 2720]


@pytest.fixture(scope="module")
def stream():
    frames = [FrameSpec(sector=k, snr_db=snr, offset=0.25 * k, cfo_hz=3e5 * k)
              for k, snr in enumerate([20.0, 12.0, 25.0, 8.0, 18.0, 30.0])]
    return make_stream(STARTS, frames, 3200, seed=5, noise_rms=3.0)


@pytest.fixture(scope="module")
def unwrapped(stream):
    return ReceiveChain().run(stream).detections

# ============================================================================
# Detections
# ============================================================================

@pytest.mark.parametrize("wrap_at", [4, 1400, 1480, 1536, 1540, 1600])
def test_detections_across_wrap(stream, unwrapped, wrap_at):
    # The index wraps wrap_at samples into the stream. Every detection keeps
    # its noise, SNR and CFO, and its peak moves by the start index alone.
    first = wrap_index(-wrap_at)
    wrapped = ReceiveChain().run(stream, first_index=first).detections
    assert len(wrapped) == len(unwrapped) == len(STARTS)
    for moved, plain in zip(wrapped, unwrapped):
        assert moved.peak == wrap_index(plain.peak + first)
        assert (moved.noise, moved.noise_log, moved.snr, moved.cfo) == \
            (plain.noise, plain.noise_log, plain.snr, plain.cfo)


def test_gap_kept_just_after_wrap(stream, unwrapped):
    # A peak in the first NOISE_LAG blocks after the wrap still has its gap
    third = unwrapped[2].peak
    first = wrap_index(-4 * ((third - 40) // 4))
    moved = ReceiveChain().run(stream, first_index=first).detections[2]
    assert moved.peak < GAP_SAMPLES
    assert moved.noise > 0 and moved.noise_log != 0


def test_no_gap_follows_reset(stream):
    # The span without a gap counts from the start of the run, not from index 0
    early = make_stream([0, 600], [FrameSpec(0, 20.0, 0.5), FrameSpec(1, 20.0, 0.0)], 1280,
                        seed=6, noise_rms=3.0)
    plain = ReceiveChain().run(early).detections
    assert plain[0].peak < GAP_SAMPLES and plain[0].noise_log == 0
    later = ReceiveChain().run(early, first_index=wrap_index(-4096)).detections
    assert later[0].noise_log == 0 and later[0].snr == K["SNR_NO_GAP"]
    assert later[1].noise_log != 0
    assert [d.peak for d in later] == [wrap_index(d.peak - 4096) for d in plain]


def test_start_index_on_lane_zero(stream):
    with pytest.raises(ValueError):
        ReceiveChain().run(stream, first_index=SPAN - 2)

# ============================================================================
# Sweep restarts
# ============================================================================

def test_restart_index_wraps():
    stamp = SPAN - 100
    lead = K["T_NOM_A"] - K["WIN_EARLY"]
    windows = [Window(slot=0, tag=1, stamp=SPAN - 580), Window(slot=0, tag=2, stamp=stamp)]
    assert sweep_restarts(windows) == [SPAN - 580 + lead, stamp + lead - SPAN]


@pytest.mark.parametrize("before", [1, 20, 200])
def test_restart_before_wrap_acts_after_it(stream, unwrapped, before):
    # A restart index before the wrap takes effect at the first peak after it
    peaks = [d.peak for d in unwrapped]
    first = wrap_index(-4 * ((peaks[3] - 60) // 4))
    restart = peaks[3] - 60 - before
    events_plain, events_wrapped = {}, {}
    plain = ReceiveChain().run(stream, [restart], events_plain).detections
    moved = ReceiveChain().run(stream, [wrap_index(restart + first)], events_wrapped,
                               first_index=first).detections
    assert wrap_index(restart + first) > SPAN // 2 and moved[3].peak < SPAN // 2
    assert [d.noise_log for d in moved] == [d.noise_log for d in plain]
    assert events_wrapped == events_plain and events_plain.get("sweep restart") == 1

# ============================================================================
# Snippets
# ============================================================================

@pytest.mark.parametrize("peak_after", [0, 50, 155, 156, 157, 300])
def test_snippet_across_wrap(stream, peak_after):
    words = (stream[:, 0] & 0xFF) << 8 | (stream[:, 1] & 0xFF)
    position = 1600 + peak_after
    first = wrap_index(-1600)
    moved = snippet_samples(words, peak_after, first_index=first)
    assert moved == snippet_samples(words, position)
    start = 4 * ((position - 156) // 4)
    assert moved == [int(v) for v in words[start:start + SNIPPET_SAMPLES]]
