# ----------------------------------------------------------------------------
# test_windows.py  Window assignment, records and timing offset
# ----------------------------------------------------------------------------
import numpy as np
import pytest

from model.rx import Detection, Record, Window, assign_windows

from model_reference import K, assign_reference, nominal, timing_offset

LOW = [nominal(stream) - K["WIN_EARLY"] for stream in (0, 1)]
HIGH = [nominal(stream) + K["WIN_LATE"] for stream in (0, 1)]
KIND_DETECT, KIND_MISS = 0, 1


def detection(peak, snr=100, cfo=-1234):
    return Detection(peak=peak, mag2=1 << 20, mi=1024, mq=0, noise=4096, snr=snr, cfo=cfo)


def windows_at(stamps, first_slot=0, tag=2):
    return [Window(slot=first_slot + k, tag=tag, stamp=s) for k, s in enumerate(stamps)]


def check_detect(record, window, found, stream, restart):
    assert record.kind == KIND_DETECT
    assert (record.stream, record.slot, record.tag, record.stamp, record.restart) == \
        (stream, window.slot, window.tag, window.stamp, restart)
    assert (record.peak, record.snr, record.cfo) == (found.peak, found.snr, found.cfo)
    assert record.offset == timing_offset(found.peak, window.stamp, stream)


def check_miss(record, window, stream, restart):
    assert record == Record(stream=stream, slot=window.slot, tag=window.tag, kind=KIND_MISS,
                            peak=0, stamp=window.stamp, restart=restart, snr=0, cfo=0, offset=0)

# ============================================================================
# Window edges
# ============================================================================

@pytest.mark.parametrize("delta, booked", [(LOW[1] - 1, False), (LOW[1], True),
                                           (LOW[1] + 1, True), (nominal(1), True),
                                           (HIGH[1] - 1, True), (HIGH[1], True),
                                           (HIGH[1] + 1, False)])
def test_window_edges_inclusive(delta, booked):
    stamp = 4000
    window = windows_at([stamp], first_slot=7)[0]
    found = detection(stamp + delta)
    records = assign_windows([found], [window], stream=1, restart=3)
    assert len(records) == 1
    if booked:
        check_detect(records[0], window, found, 1, 3)
        assert records[0].offset == delta - nominal(1)
    else:
        check_miss(records[0], window, 1, 3)


def test_offset_range():
    # Every accepted peak gives an offset inside -WIN_EARLY..+WIN_LATE, so the
    # clamp of the timing offset never acts on a booked record.
    stamp = 123456
    for delta in range(LOW[0], HIGH[0] + 1):
        record = assign_windows([detection(stamp + delta)], windows_at([stamp]), 0)[0]
        assert record.offset == delta - nominal(0)
        assert -K["WIN_EARLY"] <= record.offset <= K["WIN_LATE"]

# ============================================================================
# Booking rules
# ============================================================================

def test_first_detection_wins():
    stamp = 2000
    window = windows_at([stamp])[0]
    first, second = detection(stamp + LOW[0] + 2, snr=40), detection(stamp + HIGH[0] - 2, snr=200)
    records = assign_windows([first, second], [window], stream=0)
    assert len(records) == 1
    check_detect(records[0], window, first, 0, 0)


def test_unassigned_detection_gives_no_record():
    stamps = [1000, 1480, 1960]
    windows = windows_at(stamps, first_slot=10)
    strays = [detection(1000 + HIGH[0] + 20), detection(1480 + LOW[0] - 30), detection(5000)]
    records = assign_windows(strays, windows, stream=0, restart=1)
    assert len(records) == 3
    for record, window in zip(records, windows):
        check_miss(record, window, 0, 1)


def test_records_in_window_order():
    stamps = [1000, 1480, 1960, 2440, 2920]
    windows = windows_at(stamps, first_slot=3, tag=1)
    peaks = [1000 + nominal(1), 1960 + LOW[1] + 1, 1960 + HIGH[1] - 1, 2920 + HIGH[1] + 1,
             2440 + LOW[1]]
    found = [detection(p, snr=10 + k, cfo=k) for k, p in enumerate(peaks)]
    records = assign_windows(found, windows, stream=1, restart=9)
    assert [r.slot for r in records] == [3, 4, 5, 6, 7]
    expected = assign_reference(peaks, stamps, 1)
    for record, window, index in zip(records, windows, expected):
        if index is None:
            check_miss(record, window, 1, 9)
        else:
            check_detect(record, window, found[index], 1, 9)
    assert expected == [0, None, 1, 4, None]


def test_random_assignment_against_reference():
    rng = np.random.default_rng(41)
    for trial in range(200):
        count = int(rng.integers(1, 7))
        stamps = [4 * int(v) for v in np.cumsum(rng.integers(120, 200, size=count))]
        peaks = sorted(int(v) for v in rng.integers(0, stamps[-1] + 600, size=int(rng.integers(0, 9))))
        found = [detection(p, snr=int(rng.integers(0, 256)), cfo=int(rng.integers(-32768, 32768)))
                 for p in peaks]
        windows = windows_at(stamps, first_slot=int(rng.integers(0, 100)), tag=trial % 4)
        records = assign_windows(found, windows, stream=trial % 2, restart=trial % 256)
        assert len(records) == count
        for record, window, index in zip(records, windows,
                                         assign_reference(peaks, stamps, trial % 2)):
            if index is None:
                check_miss(record, window, trial % 2, trial % 256)
            else:
                check_detect(record, window, found[index], trial % 2, trial % 256)


def test_no_window():
    assert assign_windows([detection(500)], [], stream=0) == []

# ============================================================================
# Index wrap
# ============================================================================

SPAN = 1 << K["INDEX_BITS"]


def test_window_across_index_wrap():
    stamp = SPAN - 200
    window = windows_at([stamp])[0]
    peak = (stamp + nominal(0)) % SPAN
    records = assign_windows([detection(peak)], [window], stream=0)
    assert records[0].kind == KIND_DETECT
    assert records[0].offset == 0
    assert (records[0].peak, records[0].stamp) == (peak, stamp)


@pytest.mark.parametrize("stream", [0, 1])
@pytest.mark.parametrize("before", [1, 4, 100, 232, 300, 400])
def test_window_edges_across_index_wrap(stream, before):
    # The window of a stamp that many samples before the wrap books exactly
    # the peaks the unbounded reference books, at the same offsets.
    stamp = SPAN - before
    window = windows_at([stamp], first_slot=5)[0]
    for delta in range(LOW[stream] - 3, HIGH[stream] + 4):
        found = detection((stamp + delta) % SPAN)
        record = assign_windows([found], [window], stream=stream, restart=7)[0]
        if LOW[stream] <= delta <= HIGH[stream]:
            check_detect(record, window, found, stream, 7)
            assert record.offset == delta - nominal(stream)
        else:
            check_miss(record, window, stream, 7)


def test_random_assignment_across_index_wrap():
    # Shifting every stamp and peak to straddle the wrap changes no booking
    rng = np.random.default_rng(43)
    for trial in range(200):
        count = int(rng.integers(1, 7))
        stamps = [4 * int(v) for v in np.cumsum(rng.integers(120, 200, size=count))]
        peaks = sorted(int(v) for v in
                       rng.integers(0, stamps[-1] + 600, size=int(rng.integers(0, 9))))
        shift = SPAN - 4 * int(rng.integers(1, (stamps[-1] + 600) // 4))
        found = [detection((p + shift) % SPAN, snr=int(rng.integers(0, 256))) for p in peaks]
        windows = windows_at([(s + shift) % SPAN for s in stamps], tag=trial % 4)
        records = assign_windows(found, windows, stream=trial % 2)
        for record, window, index in zip(records, windows,
                                         assign_reference(peaks, stamps, trial % 2)):
            if index is None:
                check_miss(record, window, trial % 2, 0)
            else:
                check_detect(record, window, found[index], trial % 2, 0)
