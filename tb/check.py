# ----------------------------------------------------------------------------
# check.py  Testbench log checker against the bit-exact model
# ----------------------------------------------------------------------------
# Usage: python3 tb/check.py build/tb/<scenario>
#
# Reads <folder>/stim (tb/scenario.py) and <folder>/log (tb_top.sv), prints
# one line per check and exits non-zero on any failure. A missing or cut
# log is a failure.

import argparse
import json
import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model.params import PARAMS as P                                   # noqa: E402
from model.rx import (GAP_SAMPLES, KIND_DETECT, KIND_LOST, ReceiveChain, Record,  # noqa: E402
                      Window, assign_windows, sweep_restarts)
from model.sweep import SlotResult, beam_select, rank                  # noqa: E402
from model.tx import from_words                                        # noqa: E402

sys.path.insert(0, os.path.join(ROOT, "tb"))
import host_check                                                      # noqa: E402
import host_map as H                                                   # noqa: E402

FRAME_SAMPLES   = 258
PEAK_AFTER_CHIP = 259.5     # first chip to the metric peak, filter delay included
DETECT_LATENCY_SAMPLES = 4 * 52   # look-ahead end entering receive_core to det_valid, with margin
STAMP_WINDOW_PS = 80000     # frame-start edge to its stamp in clk_a
BURST_GAP_PS    = 300000    # beam-select entries closer than this form one burst
KEY_LENGTH      = 8         # samples in a lookup key
TRAINING_SEARCH = 256       # samples either way to find the training before a request
VERIFY_LENGTH   = 64        # samples that must follow a key match
GARBAGE_LIMIT   = 16        # stale samples allowed next to a restart (four cycles)
SLIP_MARGIN     = 64        # clk_a cycles between a zero run and its restart count step
RESTART_CYCLES  = 8         # cycles before a record in which it may take the restart count
RECORD_LIMIT_PS = 5e6       # frame-start edge to the latest record taken for it
BURST_LIMIT_PS  = 3e6       # last frame-start edge of a sweep to its beam-select burst
INDEX_SPAN      = 1 << P.INDEX_BITS
WRAP_LIMIT_PS   = 10000     # asked wrap time to the logged one
RELEASE_NEAR_PS = (-200000, 400000)   # frame starts booked to a clk_a release request
AT_ONCE_PS      = 200000    # frame-start edge to the table entry of a slot closed while down
BACKSTOP_PS     = 1.40e6    # frame-start edge to a lost close by the backstop, 1422 ns at least
CAL_RESET_PS    = 0.5e6     # hold write or clock stop to the stream domain's reset
RETURN_CYCLES   = 418       # release to calibrated of a return to the last pass
RESET_COPY      = 1         # the capture takes rst_a or rst_b through a register of its own
FLAG_AFTER_PS   = 60000     # clock return to the latest loss flag of its stop
PHASE_DIVIDER   = 3         # sequencer phase DIVIDER_RELEASED of reset_ctrl
PHASE_SETTLING  = 4         # sequencer phase SETTLING, edge clock restarted


class CheckError(Exception):
    pass

# ============================================================================
# Record layout
# ============================================================================

RECORD_FIELDS = [("stream", 1), ("slot", P.SLOT_BITS), ("tag", P.TAG_BITS), ("kind", 2),
                 ("peak", P.INDEX_BITS), ("stamp", P.INDEX_BITS), ("restart", P.RESTART_BITS),
                 ("snr", 8), ("cfo", 16), ("offset", 16)]
RECORD_BITS = sum(width for _, width in RECORD_FIELDS)
SIGNED_FIELDS = {"cfo", "offset"}


def decode_record(text):
    value = int(text, 16)
    fields = {}
    shift = RECORD_BITS
    for name, width in RECORD_FIELDS:
        shift -= width
        field = (value >> shift) & ((1 << width) - 1)
        if name in SIGNED_FIELDS and field >> (width - 1):
            field -= 1 << width
        fields[name] = field
    return Record(**fields)


def record_text(record):
    return (f"stream {record.stream} slot {record.slot} tag {record.tag} kind {record.kind} "
            f"peak {record.peak} stamp {record.stamp} restart {record.restart} snr {record.snr} "
            f"cfo {record.cfo} offset {record.offset}")

# ============================================================================
# Logs
# ============================================================================

def read_lines(folder, name):
    path = os.path.join(folder, "log", name)
    if not os.path.exists(path):
        raise CheckError(f"missing log {path}")
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


class Logs:

    def __init__(self, folder):
        status = read_lines(folder, "status.txt")
        self.status_lines = status
        self.done = [line for line in status if line[0] == "done"]
        self.payload = [line for line in status if line[0] == "payload"]
        self.bit_marks = [(int(line[1]), int(line[2]), float(line[3]))
                          for line in status if line[0] == "bit"]
        self.presets = [(float(line[1]), int(line[2])) for line in status if line[0] == "preset"]
        self.triggers = [(int(line[1]), int(line[2]), float(line[3]), float(line[4]),
                          float(line[5])) for line in status if line[0] == "trigger"]

        cycles = read_lines(folder, "cycles.txt")
        if not cycles:
            raise CheckError("cycles.txt is empty: clk_a never left its power-on reset")
        try:
            self.cycle_time = np.array([float(c[0]) for c in cycles])
            self.index = np.array([int(c[1]) for c in cycles], dtype=np.int64)
            self.words = [np.array([[int(c[2 + s][12 - 4 * i:16 - 4 * i], 16)
                                     for i in range(4)] for c in cycles], dtype=np.int64)
                          for s in range(2)]
            self.restart = [np.array([int(c[4]) for c in cycles]),
                            np.array([int(c[5]) for c in cycles])]
            self.present = [np.array([int(c[6 + s]) for c in cycles], dtype=bool)
                            for s in range(2)]
        except (ValueError, IndexError) as error:
            raise CheckError(f"unparsed line in cycles.txt: {error}")

        self.stamps = [(float(s[0]), int(s[1])) for s in read_lines(folder, "stamps.txt")]
        self.detect = [(float(d[0]), int(d[1]), int(d[2]), int(d[3]), int(d[4]))
                       for d in read_lines(folder, "detections.txt")]
        self.receive = [(float(r[0]), decode_record(r[1]), int(r[2]))
                        for r in read_lines(folder, "receive.txt")]
        self.records = [(float(r[0]), decode_record(r[1]))
                        for r in read_lines(folder, "records.txt")]
        self.table = [(float(t[0]), int(t[1]), int(t[2], 16))
                      for t in read_lines(folder, "table.txt")]
        self.beams = [(float(b[0]), int(b[1]), int(b[2])) for b in read_lines(folder, "beams.txt")]
        self.control = read_lines(folder, "control.txt")

    def edges(self, name, level=1):
        return [(float(line[0]), line) for line in self.control
                if line[1] == name and int(line[2]) == level]

# ============================================================================
# Checker
# ============================================================================

class Checker:

    def __init__(self, folder):
        self.folder = folder
        self.failures = []
        self.failed_stages = {}
        self.stage = "setup"
        self.notes = []
        with open(os.path.join(folder, "stim", "expect.json")) as handle:
            self.expect = json.load(handle)
        self.sent = {s: np.load(os.path.join(folder, "stim", f"sent_{s}.npy")) for s in "ab"}
        self.driven = {s: np.load(os.path.join(folder, "stim", f"driven_{s}.npy")) for s in "ab"}
        self.logs = Logs(folder)
        self.add_triggered_stops()
        self.checks = self.expect.get("checks", {})
        self.late_reported = set()
        try:
            self.host = host_check.HostLog(folder)
        except host_check.CheckError as error:
            raise CheckError(str(error))
        self.host_checker = host_check.HostChecker(self, self.host)

    def fail(self, message):
        self.failures.append(message)
        self.failed_stages[self.stage] = self.failed_stages.get(self.stage, 0) + 1

    def note(self, message):
        self.notes.append(message)

    # ------------------------------------------------------------------------
    # Stream timing, as in tb/scenario.py
    # ------------------------------------------------------------------------
    def bit_time(self, stream, n):
        s = self.expect["streams"][stream]
        t = s["bit_start"] + n * s["bit_period"]
        if s["wander_amp"]:
            t += s["wander_amp"] * math.sin(2 * math.pi * n / s["wander_len"])
        return t

    def add_triggered_stops(self):
        # Stops that the testbench placed on a settling entry join the stream's
        # stops, and the words driven at the pins are found again with them
        self.triggered = []
        wanted = self.expect.get("triggers", [])
        for number, stream in enumerate("ab"):
            own = [trigger for trigger in wanted if trigger["stream"] == stream]
            placed = [line for line in self.logs.triggers if line[0] == number]
            if len(placed) != len(own):
                self.fail(f"stream {stream.upper()}: {len(own)} triggered stops asked, "
                          f"{len(placed)} placed")
            if not placed:
                continue
            info = self.expect["streams"][stream]
            stops = list(zip(info["stops"], info["stop_mhz"]))
            for (_, _, entry, begin, end), trigger in zip(placed, own):
                stops.append(((begin, end), 0.0))
                self.triggered.append(dict(stream=stream, entry=entry, begin=begin, end=end,
                                           cycles=trigger["settle_cycles"]))
            stops.sort(key=lambda stop: stop[0][0])
            info["stops"] = [list(stop) for stop, _ in stops]
            info["stop_mhz"] = [mhz for _, mhz in stops]

            with open(os.path.join(self.folder, "stim", f"stream_{stream}.hex")) as handle:
                words = np.array([int(word, 16) for word in handle.read().split()],
                                 dtype=np.int64)
            n = np.arange(len(words), dtype=float)
            times = info["bit_start"] + n * info["bit_period"]
            if info["wander_amp"]:
                times = times + info["wander_amp"] * np.sin(2 * np.pi * n / info["wander_len"])
            driven = np.ones(len(words), dtype=bool)
            for begin, end in info["stops"]:
                driven &= ~((times >= begin) & (times < end))
            self.sent[stream] = words[driven]
            self.driven[stream] = np.flatnonzero(driven)

    def check_run(self):
        if not self.logs.done:
            self.fail("simulation did not reach its end event (crash, fatal or time-out)")
        for stream, n, t in self.logs.bit_marks:
            own = self.bit_time("ab"[stream], n)
            if abs(own - t) > 1.0:
                self.fail(f"bit time formula differs from the testbench: stream {stream} "
                          f"bit {n} {own:.3f} ps against {t:.3f} ps")
                break
        outcome = {stream: self.expect["calibration"][stream]["calibrated"] for stream in "ab"}
        for line in self.logs.payload:
            flags = dict(zip(line[2::2], line[3::2]))
            for stream in "ab":
                want = ("1", "0") if outcome[stream] else ("0", "1")
                if (flags.get(f"cal_{stream}"), flags.get(f"err_{stream}")) != want:
                    self.fail(f"stream {stream.upper()} calibrated {flags.get(f'cal_{stream}')} "
                              f"cal_error {flags.get(f'err_{stream}')} when the payload starts, "
                              f"the lane settings give {want[0]} and {want[1]}")
        if not self.logs.payload:
            self.fail("no calibration status at payload start")
        self.check_taps()

    def check_taps(self):
        # DELAYF settings as the simulation models hold them at payload start
        taps = {"ab"[int(line[1])]: [int(value) for value in line[2:]]
                for line in self.logs.status_lines if line[0] == "taps"}
        for stream, got in taps.items():
            lanes = self.expect["calibration"][stream]["lanes"]
            wrong = [(k, got[k], lane["tap"]) for k, lane in enumerate(lanes)
                     if got[k] not in {outcome["tap"] for outcome in lane["outcomes"]}]
            if len(got) != 16:
                self.fail(f"stream {stream.upper()}: {len(got)} DELAYF settings logged")
            elif wrong:
                listed = ", ".join(f"lane {k} at {g}, expected {w}" for k, g, w in wrong[:4])
                self.fail(f"stream {stream.upper()}: {len(wrong)} DELAYF settings differ from "
                          f"the lane settings, {listed}")
            else:
                self.note(f"stream {stream.upper()}: DELAYF settings equal the lane settings' "
                          f"centres ({sum(not lane['problems'] for lane in lanes)} lanes, "
                          f"{sum(bool(lane['problems']) for lane in lanes)} with edge taps)")

    # ------------------------------------------------------------------------
    # Segments between clk_a resets
    # ------------------------------------------------------------------------
    def split_segments(self):
        # The index steps by four modulo its width, so a wrap is no break. A
        # segment with an index preset is compared from the preset on, with
        # the samples since its reset for the model's gap rule.
        index = self.logs.index
        steps = np.diff(index) % INDEX_SPAN
        preset = self.preset_line()
        breaks = [b for b in (np.flatnonzero(steps != 4) + 1).tolist() if b != preset]
        bounds = [0] + breaks + [len(index)]
        self.segments = []
        self.origins = []
        for begin, end in zip(bounds[:-1], bounds[1:]):
            if index[begin] != 0:
                self.fail(f"clk_a segment at log line {begin + 1} starts at sample index "
                          f"{index[begin]}, not 0")
            origin = (0, 0)
            if preset is not None and begin < preset < end:
                for number, stream in enumerate("ab"):
                    stray = np.count_nonzero(self.logs.words[number][begin:preset])
                    if stray:
                        self.fail(f"stream {stream.upper()}: {stray} nonzero words before the "
                                  f"index preset, so the model cannot start there")
                origin = (int(index[preset]), 4 * (preset - begin))
                begin = preset
            self.segments.append((begin, end))
            self.origins.append(origin)
        if len(self.segments) > 1:
            self.note(f"{len(self.segments)} clk_a segments (clk_a domain resets)")
        self.check_wraps()

    def preset_line(self):
        # Log line that first shows the preset index, or None without a preset
        asked = self.expect.get("index_wrap_ps")
        presets = self.logs.presets
        if asked is None:
            if presets:
                self.fail(f"index preset logged at {presets[0][0] / 1e6:.3f} us, none asked")
            return None
        if len(presets) != 1:
            self.fail(f"index wrap asked, {len(presets)} index presets logged")
            return None
        t, value = presets[0]
        line = int(np.searchsorted(self.logs.cycle_time, t, side="right"))
        if line >= len(self.logs.index) or self.logs.index[line] != value:
            self.fail(f"index preset {value} at {t / 1e6:.3f} us not seen in the next logged cycle")
            return None
        self.note(f"sample index preset to {value} at {t / 1e6:.3f} us")
        return line

    def check_wraps(self):
        index = self.logs.index
        wraps = [line for begin, end in self.segments for line in range(begin + 1, end)
                 if index[line] < index[line - 1]]
        self.wraps = [self.logs.cycle_time[line] for line in wraps]
        for t in self.wraps:
            self.note(f"sample index wrapped at {t / 1e6:.3f} us")
        asked = self.expect.get("index_wrap_ps")
        if asked is None:
            return
        if len(self.wraps) != 1:
            self.fail(f"index wrap asked at {asked / 1e6:.3f} us, {len(self.wraps)} wraps logged")
        elif abs(self.wraps[0] - asked) > WRAP_LIMIT_PS:
            self.fail(f"index wrapped at {self.wraps[0] / 1e6:.4f} us, asked at "
                      f"{asked / 1e6:.4f} us")

    def position(self, number, index):
        # Sample index to its place in the segment's compared samples
        return (index - self.origins[number][0]) % INDEX_SPAN

    def segment_at(self, t):
        # Segment whose cycles cover time t
        for number, (begin, end) in enumerate(self.segments):
            if self.logs.cycle_time[begin] <= t <= self.logs.cycle_time[end - 1] + 9000:
                return number
        return None

    def cycle_at(self, t):
        return max(0, int(np.searchsorted(self.logs.cycle_time, t, side="right")) - 1)

    # ------------------------------------------------------------------------
    # Captured words against the sent samples
    # ------------------------------------------------------------------------
    def check_words(self):
        self.word_offset = {}
        for number, (begin, end) in enumerate(self.segments):
            # A power-on reset during training leaves segments without payload
            if self.logs.cycle_time[end - 1] < self.expect["payload_ps"]:
                self.note(f"clk_a segment {number} ends in the training, not compared")
                continue
            for s, stream in enumerate("ab"):
                captured = self.logs.words[s][begin:end].reshape(-1)
                restart = self.logs.restart[s][begin:end]
                self.word_offset[(number, stream)] = self.match_stream(
                    stream, number, captured, restart)

    def lookup_table(self, stream):
        # Positions of every 8-sample run of the payload, None where a run repeats
        sent = self.sent[stream]
        payload = int(np.searchsorted(self.driven[stream], self.expect["streams"][stream]["train"]))
        table = {}
        for position in range(payload, len(sent) - KEY_LENGTH):
            key = sent[position:position + KEY_LENGTH].tobytes()
            table[key] = None if key in table else position
        return table

    def match_stream(self, stream, number, captured, restart):
        sent = self.sent[stream]
        label = f"stream {stream.upper()}, clk_a segment {number}"
        nonzero = np.flatnonzero(captured)
        if len(nonzero) == 0:
            self.fail(f"{label}: no captured sample at all")
            return []
        table = self.lookup_table(stream)
        pieces = []
        position = int(nonzero[0])
        checked = 0
        while True:
            found, offset = self.acquire(captured, position, table, sent)
            if found is None:
                if np.count_nonzero(captured[position:]) > GARBAGE_LIMIT and \
                        not self.wrong_clock(stream, number, position, len(captured)):
                    self.fail(f"{label}: captured samples from index {position} match no "
                              f"place in the sent stream")
                break
            start = found
            while start > position and start + offset - 1 >= 0 and \
                    captured[start - 1] == sent[start + offset - 1]:
                start -= 1
            if not pieces:
                stray = np.flatnonzero(captured[position:start])
                gap = None
                if len(stray):
                    gap = self.calibration_gap(stream, number, captured, position, start, offset)
                if gap is not None:
                    pieces.append((position, gap, offset))
                    checked += gap - position
                    self.note(f"{label}: zero from index {gap} to {start} while the requested "
                              f"calibration ran")
                elif len(stray):
                    self.fail(f"{label}: {len(stray)} nonzero samples before the stream follows "
                              f"the sent one at index {start}, the first at index "
                              f"{position + stray[0]} (0x{captured[position + stray[0]]:04x})")
            elif not self.legal_gap(captured, restart, pieces[-1][1], start,
                                    self.wrong_clock(stream, number, pieces[-1][1], start)):
                stop, last = pieces[-1][1], pieces[-1][2]
                self.fail(f"{label}: sample index {stop} is 0x{captured[stop]:04x}, sent "
                          f"0x{sent[stop + last]:04x}; the stream goes on at index {start} "
                          f"with offset {offset - last:+d} samples and no restart logged")
            span = min(len(captured), len(sent) - offset)
            good = captured[start:span] == sent[start + offset:span + offset]
            bad = np.flatnonzero(~good)
            stop = span if len(bad) == 0 else start + int(bad[0])
            pieces.append((start, stop, offset))
            checked += stop - start
            if stop >= len(captured):
                break
            position = stop
        if pieces:
            ranges = ", ".join(f"[{a}, {b}) at sent offset {o}" for a, b, o in pieces)
            self.note(f"{label}: {checked} samples equal the sent ones: {ranges}")
        return pieces

    def calibration_reruns(self, stream):
        # Calibrations that follow a finished one without a board reset, as
        # (fall, rise) of the calibrated level, rise inf while still running
        events = [(float(line[0]), 1, int(line[2])) for line in self.logs.control
                  if line[1] == f"cal_{stream}"]
        events += [(float(line[0]), 0, None) for line in self.logs.control
                   if line[1] == "board_rst_n" and int(line[2]) == 0]
        reruns = []
        calibrated = False
        fall = None
        for t, kind, level in sorted(events, key=lambda event: event[:2]):
            if kind == 0:
                calibrated, fall = False, None
            elif level == 1:
                if fall is not None:
                    reruns.append((fall, t))
                calibrated, fall = True, None
            elif calibrated:
                calibrated, fall = False, t
        if fall is not None:
            reruns.append((fall, math.inf))
        return reruns

    def calibration_gap(self, stream, number, captured, position, start, offset):
        # Samples before a requested calibration follow the sent training at
        # the offset found after it, and read zero while it runs. Returns the
        # index where the zeros begin.
        begin = self.segments[number][0]
        last = len(self.logs.cycle_time) - 1

        def time_of(index):
            return self.logs.cycle_time[min(last, begin + index // 4)]

        sent = self.sent[stream]
        for fall, rise in self.calibration_reruns(stream):
            if not time_of(position) < fall < time_of(start) or rise > time_of(start):
                continue
            gap = start
            while gap > position and captured[gap - 1] == 0:
                gap -= 1
            if abs(time_of(gap) - fall) >= 0.2e6:
                continue
            # The training before the request may sit at another offset when
            # the stream's domain was reset in between, so that the lanes
            # returned to the last pass. It is searched for within a few
            # periods of the sequence.
            for shift in [0] + [d for step in range(1, TRAINING_SEARCH + 1) for d in (step, -step)]:
                low = position + offset + shift
                if low < 0 or gap + offset + shift > len(sent):
                    continue
                if np.array_equal(captured[position:gap], sent[low:gap + offset + shift]):
                    if shift:
                        self.note(f"stream {stream.upper()}: training before the request at "
                                  f"{fall / 1e6:.3f} us follows the sent one at {shift:+d} "
                                  f"samples from the offset after it")
                    return gap
        return None

    def legal_gap(self, captured, restart, stop, start, garbage=False):
        # Zeros, with a few stale samples next to them, at a restart count step
        gap = captured[stop:start]
        if np.count_nonzero(gap) > GARBAGE_LIMIT and not garbage or len(gap) == 0:
            return False
        low = max(0, stop // 4 - SLIP_MARGIN)
        high = min(len(restart), start // 4 + SLIP_MARGIN)
        window = restart[low:high]
        return len(window) > 0 and window.min() != window.max()

    def wrong_clock(self, stream, number, first, last):
        # A clock at a wrong frequency gives garbage until its monitor flags it
        begin = self.segments[number][0]
        cycles = len(self.logs.cycle_time) - 1
        t_first = self.logs.cycle_time[min(cycles, begin + first // 4)]
        t_last = self.logs.cycle_time[min(cycles, begin + last // 4)]
        info = self.expect["streams"][stream]
        return any(mhz and start - 1e6 <= t_last and end >= t_first
                   for (start, end), mhz in zip(info["stops"], info.get("stop_mhz", [])))

    def acquire(self, captured, position, table, sent):
        # First payload run from position on that has one place in the sent
        # stream and goes on matching there for VERIFY_LENGTH samples
        for start in range(position, len(captured) - KEY_LENGTH):
            window = captured[start:start + KEY_LENGTH]
            if np.all((window == 0) | (window == 0xFFFF)):
                continue
            found = table.get(window.tobytes())
            if found is None:
                continue
            offset = found - start
            ahead = min(VERIFY_LENGTH, len(captured) - start, len(sent) - found)
            if np.array_equal(captured[start:start + ahead], sent[found:found + ahead]):
                return start, offset
        return None, None

    def captured_index(self, stream, number, sent_original):
        # Original sent bit index to captured sample index in a segment
        driven = float(np.interp(sent_original, self.driven[stream],
                                 np.arange(len(self.driven[stream]))))
        for begin, end, offset in self.word_offset.get((number, stream), []):
            candidate = driven - offset
            if begin - 4 <= candidate <= end + 4:
                return candidate
        return None

    def capture_starts(self, stream):
        # Times at which capture follows the sent stream again
        starts = []
        for number, (begin, _) in enumerate(self.segments):
            for start, _, _ in self.word_offset.get((number, stream), []):
                starts.append(self.logs.cycle_time[begin + start // 4])
        return starts

    def write_end(self, label, what):
        # CS_n rise of the last complete write with that label, None after a failure
        writes = [t for t in self.host.transfers if t.op.get("label") == label and t.complete_write]
        if not writes:
            self.fail(f"{what}: no complete write labelled {label!r}")
            return None
        return writes[-1].end

    def check_resume(self):
        # Capture must follow the sent stream again within 10 us of a clock's
        # return. A stop that cuts a requested calibration short after an
        # earlier pass adds the return to that pass, and capture resumes no
        # sooner than its RETURN_CYCLES after the release.
        limit = self.checks.get("resume_us", 10.0) * 1e6
        for stream in "ab":
            starts = self.capture_starts(stream)
            reruns = self.calibration_reruns(stream)
            stops = self.expect["streams"][stream]["stops"]
            releases = self.host_checker.resets[f"rst_{stream}"].falls()
            for number, (begin, end) in enumerate(stops):
                after = [t for t in starts if t >= end]
                returning = any(fall <= begin < rise for fall, rise in reruns)
                if any(fall <= begin and rise == math.inf for fall, rise in reruns):
                    self.note(f"stream {stream.upper()}: clock stopped at {begin / 1e6:.3f} us "
                              f"in a calibration that a later request keeps running to the end")
                    continue
                if returning and any(end < later < min(after, default=math.inf)
                                     for later, _ in stops[number + 1:]):
                    self.note(f"stream {stream.upper()}: clock stopped at {begin / 1e6:.3f} us "
                              f"during a return, judged from the later stop")
                    continue
                if not after:
                    self.fail(f"stream {stream.upper()}: capture never resumed after the clock "
                              f"returned at {end / 1e6:.3f} us")
                    continue
                delay = min(after) - end
                kind = " to the last pass" if returning else ""
                self.note(f"stream {stream.upper()}: capture resumed{kind} {delay / 1e3:.0f} ns "
                          f"after the clock returned at {end / 1e6:.3f} us")
                if delay > limit:
                    self.fail(f"stream {stream.upper()}: capture resumed {delay / 1e3:.0f} ns "
                              f"after the clock returned, limit {limit / 1e3:.0f} ns")
                release = [t for t in releases if t >= end]
                if returning and release and \
                        min(after) < release[0] + self.return_ps(stream):
                    self.fail(f"stream {stream.upper()}: capture resumed "
                              f"{(min(after) - release[0]) / 1e3:.0f} ns after the release, "
                              f"before the {RETURN_CYCLES}-cycle return had ended")

    def check_hold_resume(self):
        # Capture after a SOFT_RESET hold that cut a requested calibration
        # short, from the write that lifts the hold
        for case in self.checks["hold_resume"]:
            stream = case["stream"]
            label = f"stream {stream.upper()} {case['lift']}"
            lift = self.write_end(case["lift"], label)
            if lift is None:
                continue
            after = [t for t in self.capture_starts(stream) if t >= lift]
            if not after:
                self.fail(f"{label}: capture never resumed after the lift at {lift / 1e6:.3f} us")
                continue
            delay = min(after) - lift
            self.note(f"{label}: capture resumed {delay / 1e3:.0f} ns after the write that lifts "
                      f"the hold, limit {case['within_ns']} ns")
            if delay > case["within_ns"] * 1e3:
                self.fail(f"{label}: capture resumed {delay / 1e3:.0f} ns after the lift, limit "
                          f"{case['within_ns']} ns")

    def check_startup_stops(self):
        # After every stop the domain's release must follow a divider release
        # that comes after the clock's return, with the edge clock restarted
        # after that and no pause of the clock from the restart to the
        # release (specification, section 9.4)
        control = self.logs.control
        for stream in "ab":
            label = f"stream {stream.upper()}"
            phases = [(float(line[0]), int(line[2])) for line in control
                      if line[1] == f"phase_{stream}"]
            lost = [(float(line[0]), int(line[2])) for line in control
                    if line[1] == f"lost_{stream}"]
            resets = [(float(line[0]), int(line[2])) for line in control
                      if line[1] == f"rst_{stream}"]
            if not phases or not lost or not resets:
                self.fail(f"{label}: no sequencer phase, loss flag or domain reset logged")
                continue
            releases = [t for t, level in resets if not level]
            dividers = [t for t, level in phases if level == PHASE_DIVIDER]
            restarts = [t for t, level in phases if level == PHASE_SETTLING]
            starts = []
            for segment, (begin, _) in enumerate(self.segments):
                for start, _, _ in self.word_offset.get((segment, stream), []):
                    starts.append(self.logs.cycle_time[begin + start // 4])
            info = self.expect["streams"][stream]
            pauses = [stop for stop, mhz in zip(info["stops"], info["stop_mhz"]) if not mhz]

            for begin, end in pauses:
                placed = [trigger for trigger in self.triggered
                          if trigger["stream"] == stream and trigger["begin"] == begin]
                where = (f"settling cycle {placed[0]['cycles']} after "
                         f"{placed[0]['entry'] / 1e6:.4f} us") if placed else "static"
                stop = (f"{label} stop {begin / 1e6:.4f} to {end / 1e6:.4f} us "
                        f"({(end - begin) / 1e3:.0f} ns, {where})")
                flags = [t for t, level in lost if level and begin < t <= end + FLAG_AFTER_PS]
                flagged = (f"flagged {(flags[0] - begin) / 1e3:.0f} ns after the stop"
                           if flags else "not flagged")
                resumed = [t for t in starts if t >= end]
                resume = f"resumed {(min(resumed) - end) / 1e3:.0f} ns" if resumed \
                    else "never resumed"

                # Domain running through the stop
                before = [level for t, level in resets if t <= begin]
                entered = [t for t, level in resets if level and begin < t <= end + FLAG_AFTER_PS]
                if not flags and before and not before[-1] and not entered:
                    self.note(f"{stop}: {flagged}, domain running through it, {resume} "
                              f"after the return")
                    continue

                release = [t for t in releases if t > begin]
                if not release:
                    self.fail(f"{stop}: {flagged}, domain never released")
                    continue
                release = release[0]
                trace = " ".join(f"{t / 1e6:.4f}:{level}" for t, level in phases
                                 if begin - 1e6 <= t <= release)
                timing = (f"released {(release - end) / 1e3:.0f} ns after the return, {resume} "
                          f"after it")

                # Last divider release ahead of the domain's release
                divider = [t for t in dividers if t < release]
                if not divider or divider[-1] <= end:
                    restart = [t for t in restarts if begin < t < end]
                    if restart:
                        reason = (f"stop in progress at the edge clock's restart "
                                  f"{restart[-1] / 1e6:.4f} us, back "
                                  f"{(end - restart[-1]) / 1e3:.0f} ns after it")
                    elif divider:
                        reason = (f"last divider release {(end - divider[-1]) / 1e3:.0f} ns "
                                  f"before the return")
                    else:
                        reason = "no divider release logged"
                    self.fail(f"{stop}: {flagged}, {timing}, with no divider release after the "
                              f"return ({reason}; phases {trace})")
                    continue
                divider = divider[-1]

                restart = [t for t in restarts if divider < t < release]
                if not restart:
                    self.fail(f"{stop}: {flagged}, {timing}, with no edge clock restart after "
                              f"the divider release of {divider / 1e6:.4f} us (phases {trace})")
                    continue
                restart = restart[0]

                paused = [(s0, s1) for s0, s1 in pauses if s0 < release and s1 > restart]
                if paused:
                    s0, s1 = paused[0]
                    self.fail(f"{stop}: {flagged}, {timing}, with the clock stopped from "
                              f"{s0 / 1e6:.4f} to {s1 / 1e6:.4f} us between the edge clock's "
                              f"restart at {restart / 1e6:.4f} us and the release "
                              f"(phases {trace})")
                    continue

                self.note(f"{stop}: {flagged}, divider released "
                          f"{(divider - end) / 1e3:.0f} ns and edge clock restarted "
                          f"{(restart - end) / 1e3:.0f} ns after the return, {timing}")

    # ------------------------------------------------------------------------
    # Sweeps, slots and windows from the pins
    # ------------------------------------------------------------------------
    def build_sweeps(self):
        # Slot numbering of the specification, from the control lines as driven
        payload = self.expect["payload_ps"]
        sweep_starts = [t for t, _ in self.logs.edges("sweep_start")]
        events = [(t, 2, line) for t, line in self.logs.edges("sweep_start")]
        events += [(t, 0, line) for t, line in self.logs.edges("rst_sys") if t > payload]
        for t, line in self.logs.edges("frame_start"):
            paired = [start for start in sweep_starts if abs(t - start) < 1000.0]
            events.append((paired[0], 1, line) if paired else (t, 3, line))
        events.sort(key=lambda item: (item[0], item[1]))
        frames = [f for sweep in self.expect["sweeps"] for f in sweep["frames"]]
        self.sweeps = []
        current = None
        epoch = 0
        for t, kind, line in events:
            if kind == 0:
                # clk_sys reset: the sweep in progress and undrained windows are dropped
                epoch += 1
                for sweep in self.sweeps:
                    if sweep["slots"] and t < sweep["slots"][-1]["time"] + 2e6 or \
                            sweep is current:
                        sweep["dropped"] = True
                current = None
                continue
            if kind == 2:
                if current is not None and not current["complete"]:
                    current["aborted"] = True
                current = dict(start=t, slots=[], complete=False, aborted=False, dropped=False,
                               number=len(self.sweeps), epoch=epoch,
                               slot_count=self.host_checker.slot_count_at(t))
                self.sweeps.append(current)
                continue
            # A frame start within 1 ns of a sweep start is seen in the same
            # clk_sys cycle and is placed just ahead of it. It takes a slot only
            # when it completes the active sweep, and otherwise the sweep start
            # is taken alone. Edges farther apart are taken in pin order, so a
            # sweep start less than a clk_sys period ahead of a frame start,
            # which the sweep lead rules out, is not modelled.
            active = current is not None and not current["complete"] and not current["aborted"]
            if kind == 1:
                t = float(line[0])
                if not active or len(current["slots"]) != current["slot_count"] - 1:
                    self.note(f"frame start at {t / 1e6:.3f} us coincides with a sweep start and "
                              f"takes no slot")
                    continue
                self.note(f"frame start at {t / 1e6:.3f} us coincides with a sweep start and "
                          f"completes sweep {current['number']} ahead of it")
            if not active:
                continue
            frame = None
            for candidate in frames:
                edge = payload + (candidate["time_ns"] + candidate["start_phase_ns"]) * 1e3
                if abs(edge - t) < 300000.0:
                    frame = candidate
            slot = len(current["slots"])
            current["slots"].append(dict(slot=slot, time=t, sector=int(line[3]), frame=frame))
            if slot == current["slot_count"] - 1:
                current["complete"] = True
        for sweep in self.sweeps:
            if sweep["aborted"]:
                self.note(f"sweep {sweep['number']} aborted by the next sweep start")
            if sweep["dropped"]:
                self.note(f"sweep {sweep['number']} dropped by a clk_sys reset")

        # Stamps and segments
        for sweep in self.sweeps:
            for entry in sweep["slots"]:
                entry["stamp"] = None
                for t, stamp in self.logs.stamps:
                    if entry["time"] < t <= entry["time"] + STAMP_WINDOW_PS:
                        entry["stamp"] = stamp
                        entry["stamp_time"] = t
                        break
                entry["segment"] = None if entry["stamp"] is None else \
                    self.segment_at(entry["stamp_time"])

    # ------------------------------------------------------------------------
    # Resets of one domain alone
    # ------------------------------------------------------------------------
    def check_reset_alone(self):
        payload = self.expect["payload_ps"]
        names = {"a": "rst_a", "b": "rst_b", "sys": "rst_sys", "bus": "rst_bus"}
        flat = self.expect["sweeps"]
        for reset in self.expect.get("resets", []):
            if reset["domain"] not in names:
                continue
            begin = payload + reset.get("at_ns", 0.0) * 1e3
            if "sweep" in reset:
                begin += flat[reset["sweep"]]["frames"][reset["frame"]]["time_ns"] * 1e3
            end = begin + reset["length_ns"] * 1e3
            own = names[reset["domain"]]
            rises = [t for t, _ in self.logs.edges(own) if begin <= t <= begin + 200000.0]
            if not rises:
                self.fail(f"{own} did not assert within 200 ns of its hold at {begin / 1e6:.3f} us")
            for domain, name in names.items():
                if name == own:
                    continue
                others = [t for t, _ in self.logs.edges(name) if begin <= t <= end + 2e6]
                if others:
                    self.fail(f"reset of {reset['domain']} alone at {begin / 1e6:.3f} us also "
                              f"reset {domain} at {others[0] / 1e6:.3f} us")
            releases = [t for t, _ in self.logs.edges(own, 0) if t >= end]
            if releases:
                self.note(f"{own} held {begin / 1e6:.3f} to {end / 1e6:.3f} us, released at "
                          f"{releases[0] / 1e6:.3f} us")
            else:
                self.fail(f"{own} never released after its hold ended at {end / 1e6:.3f} us")

    # ------------------------------------------------------------------------
    # Records against the model
    # ------------------------------------------------------------------------
    def disturbed(self, t_begin, t_end):
        # A clock stop of A, or a reset of clk_a or clk_sys, during the window or
        # held through it
        payload = self.expect["payload_ps"]
        for begin, end in self.expect["streams"]["a"]["stops"]:
            if begin < t_end and end > t_begin:
                return True
        held = {"rst_a": 0, "rst_sys": 0}
        for line in self.logs.control:
            if line[1] in ("rst_a", "rst_sys", "board_rst_n") and t_begin <= float(line[0]) <= t_end:
                if float(line[0]) > payload:
                    return True
            if line[1] in held and float(line[0]) <= t_begin:
                held[line[1]] = int(line[2])
        # A hold that spans the whole window closes it as an edge in it would
        return t_begin > payload and any(held.values())

    def segment_restarts(self, number):
        # The noise average restarts at each sweep's first window, since every
        # sweep start steps the tag. Windows go in stamp time order, because
        # the stamps themselves wrap.
        entries = sorted(((entry["stamp_time"], sweep["number"], entry)
                          for sweep in self.sweeps for entry in sweep["slots"]
                          if entry["stamp"] is not None and entry["segment"] == number),
                         key=lambda item: item[0])
        return sweep_restarts([Window(slot=entry["slot"], tag=tag, stamp=entry["stamp"])
                               for _, tag, entry in entries])

    def check_records(self):
        chain = ReceiveChain()
        self.detections = {}
        for number, (begin, end) in enumerate(self.segments):
            restarts = self.segment_restarts(number)
            first_index = self.origins[number][0]
            for s, stream in enumerate("ab"):
                words = self.logs.words[s][begin:end].reshape(-1)
                trace = chain.run(from_words(words), restarts,
                                  present=self.logs.present[s][begin:end],
                                  first_index=first_index)
                self.detections[(number, stream)] = trace.detections
                self.compare_detections(number, s, trace.detections)

        # Tags: the first sweep of each clk_sys epoch takes its tag from the first
        # record, and every later sweep start steps it by one
        records = list(self.logs.records)
        epochs = sorted({sweep["epoch"] for sweep in self.sweeps})
        for epoch in epochs:
            members = [sweep for sweep in self.sweeps if sweep["epoch"] == epoch]
            first_tag = None
            for position, sweep in enumerate(members):
                for entry in sweep["slots"]:
                    for _, record in records:
                        if entry["stamp"] is not None and record.stamp == entry["stamp"] and \
                                record.slot == entry["slot"]:
                            first_tag = (record.tag - position) % (1 << P.TAG_BITS)
                            break
                    if first_tag is not None:
                        break
                if first_tag is not None:
                    break
            if first_tag is None:
                first_tag = 1
            self.note(f"sweep tag of the first sweep after clk_sys reset {epoch}: {first_tag}")
            for position, sweep in enumerate(members):
                sweep["tag"] = (first_tag + position) % (1 << P.TAG_BITS)

        # Expected records per stream
        self.expected = []
        for sweep in self.sweeps:
            for entry in sweep["slots"]:
                entry["expected"] = {}
        for number, _ in enumerate(self.segments):
            for s, stream in enumerate("ab"):
                windows, entries = [], []
                for sweep in self.sweeps:
                    for entry in sweep["slots"]:
                        if entry["stamp"] is not None and entry["segment"] == number:
                            windows.append(Window(slot=entry["slot"], tag=sweep["tag"],
                                                  stamp=entry["stamp"]))
                            entries.append(entry)
                expected = assign_windows(self.detections[(number, stream)], windows, s)
                for entry, record in zip(entries, expected):
                    entry["expected"][s] = record

        # Match the records taken in clk_sys, in time order, to the expected ones
        pending = []
        for sweep in self.sweeps:
            for entry in sweep["slots"]:
                for s in range(2):
                    pending.append(dict(sweep=sweep, entry=entry, stream=s, got=None))
        compared = lost = 0
        for t, record in records:
            match = None
            for item in pending:
                if item["got"] is None and item["stream"] == record.stream and \
                        item["sweep"]["tag"] == record.tag and item["entry"]["slot"] == record.slot \
                        and item["entry"]["time"] < t < item["entry"]["time"] + RECORD_LIMIT_PS:
                    match = item
                    break
            if match is None:
                self.fail(f"record with no window at {t / 1e6:.3f} us: {record_text(record)}")
                continue
            match["got"] = record
            match["time"] = t
            expected = match["entry"]["expected"].get(record.stream)
            window_begin = match["entry"]["time"]
            window_end = window_begin + 2e6
            if record.kind == KIND_LOST:
                lost += 1
                if expected is not None and not self.disturbed(window_begin - 1e6, window_end):
                    self.fail(f"lost record with no clock stop or reset: {record_text(record)}")
                continue
            if expected is None:
                self.fail(f"record for a window with no stamp: {record_text(record)}")
                continue
            expected = Record(**{**expected.__dict__, "restart": self.restart_at(record, t)})
            match["entry"]["expected"][record.stream] = expected
            if record != expected:
                self.fail(f"record differs from the model at {t / 1e6:.3f} us\n"
                          f"      RTL   {record_text(record)}\n"
                          f"      model {record_text(expected)}")
            else:
                compared += 1
        # Lost records are formed inside the scheduler and never pass the FIFO
        for item in pending:
            if item["got"] is not None or item["sweep"]["dropped"]:
                continue
            entry = item["entry"]
            if entry["stamp"] is None or self.disturbed(entry["time"] - 1e6, entry["time"] + 2e6):
                item["lost"] = True
                lost += 1
                continue
            self.fail(f"no record for stream {'AB'[item['stream']]} slot {entry['slot']} "
                      f"of sweep {item['sweep']['number']} (frame start "
                      f"{entry['time'] / 1e6:.3f} us)")
        self.pending = pending
        for s in range(2):
            offsets = [item["got"].offset for item in pending if item["stream"] == s and
                       item["got"] is not None and item["got"].kind == KIND_DETECT]
            misses = sum(1 for item in pending if item["stream"] == s and
                         item["got"] is not None and item["got"].kind != KIND_DETECT)
            if offsets:
                self.note(f"stream {'AB'[s]}: {len(offsets)} detections with timing offsets "
                          f"{min(offsets)} to {max(offsets)}, {misses} misses")
        self.note(f"{compared} records equal the model, {lost} lost (where a clock stops "
                  f"or clk_a, clk_sys is reset)")

    def compare_detections(self, number, s, model):
        # Every detector report of the segment, in order, against the model
        begin, end = self.segments[number]
        t_begin = self.logs.cycle_time[begin]
        t_end = self.logs.cycle_time[end - 1] + 2e6
        # a clk_a reset clears the detectors, so nothing of this segment comes after the next
        if number + 1 < len(self.segments):
            t_end = min(t_end, self.logs.cycle_time[self.segments[number + 1][0]])
        last_index = len(self.logs.words[s][begin:end].reshape(-1))
        rtl = [(peak, snr, cfo) for t, stream, peak, snr, cfo in self.logs.detect
               if stream == s and t_begin <= t <= t_end]
        every = [(d.peak, d.snr, d.cfo) for d in model]
        # Detections still in the pipeline when the segment ends (end of run,
        # clk_a reset or clock A stop) never leave the RTL. Those whose search
        # ended at least the detector's latency before the end must be there,
        # and the RTL's list must be the model's in order, so it may only stop
        # early inside that last stretch.
        want = [w for w in every if self.position(number, w[0]) + P.LOOKAHEAD +
                DETECT_LATENCY_SAMPLES < last_index]
        label = f"stream {'AB'[s]}, clk_a segment {number}"
        if len(rtl) >= len(want) and rtl == every[:len(rtl)]:
            self.note(f"{label}: {len(rtl)} detections equal the model")
            return
        for k in range(max(len(rtl), len(want))):
            got = rtl[k] if k < len(rtl) else None
            exp = every[k] if k < len(every) else None
            if got != exp:
                self.fail(f"{label}: detection {k} differs, RTL (peak, snr, cfo) {got}, "
                          f"model {exp}")
                break

    def restart_at(self, record, t):
        # Restart count of the stream in the cycles up to receive_core sending the
        # record; the RTL's value is kept when it is one of them, because the
        # format does not fix the cycle in which a record takes the count
        sent = None
        for t_rx, own, _ in self.logs.receive:
            if t_rx <= t and own.stream == record.stream and own.slot == record.slot and \
                    own.tag == record.tag and own.stamp == record.stamp:
                sent = t_rx
        if sent is None:
            self.fail(f"record taken in clk_sys never left receive_core: {record_text(record)}")
            return record.restart
        cycle = self.cycle_at(sent)
        counts = self.logs.restart[record.stream][max(0, cycle - RESTART_CYCLES):cycle + 1]
        if record.restart in counts.tolist():
            return record.restart
        return int(counts[-1])

    # ------------------------------------------------------------------------
    # Beam-select bursts against the model
    # ------------------------------------------------------------------------
    def slot_results(self, sweep):
        results = []
        for entry in sweep["slots"]:
            got = {item["stream"]: item["got"] for item in self.pending
                   if item["entry"] is entry}
            lost = {item["stream"] for item in self.pending
                    if item["entry"] is entry and item.get("lost")}
            # A record that came after the slot's timeout is counted and not used
            kinds = self.table_kinds(entry)
            for s in range(2):
                if kinds is not None and kinds[s] == KIND_LOST and s not in lost:
                    if self.disturbed(entry["time"] - 1e6, entry["time"] + 2e6):
                        lost.add(s)
                    elif (sweep["number"], entry["slot"], s) not in self.late_reported:
                        self.late_reported.add((sweep["number"], entry["slot"], s))
                        self.fail(f"sweep {sweep['number']} slot {entry['slot']}: stream "
                                  f"{'AB'[s]} timed out although its record arrived")
            records = []
            for s in range(2):
                record = entry["expected"].get(s)
                if got.get(s) is not None and got[s].kind == KIND_LOST:
                    record = got[s]
                if s in lost:
                    record = Record(stream=s, slot=entry["slot"], tag=sweep["tag"],
                                    kind=KIND_LOST, peak=0, stamp=0, restart=0, snr=0, cfo=0,
                                    offset=0)
                records.append(record)
            results.append(SlotResult(slot=entry["slot"], sector=entry["sector"],
                                      rec_a=records[0], rec_b=records[1]))
        return results

    def check_beams(self):
        bursts = []
        for t, sector, snr in self.logs.beams:
            if bursts and t - bursts[-1][-1][0] < BURST_GAP_PS:
                bursts[-1].append((t, sector, snr))
            else:
                bursts.append([(t, sector, snr)])
        self.bursts = {}
        used = set()
        equal = 0
        for sweep in self.sweeps:
            if not sweep["complete"] or sweep["dropped"]:
                continue
            last = sweep["slots"][-1]["time"]
            found = None
            for number, burst in enumerate(bursts):
                if number not in used and last < burst[0][0] < last + BURST_LIMIT_PS:
                    found = number
                    break
            if found is None:
                self.fail(f"sweep {sweep['number']}: no beam-select burst within "
                          f"{BURST_LIMIT_PS / 1e6:.0f} us of its last frame start")
                continue
            used.add(found)
            burst = bursts[found]
            want = beam_select(self.slot_results(sweep), sweep["slot_count"])
            count = min(P.BEAMS, sweep["slot_count"])
            got = [(sector, snr) for _, sector, snr in burst]
            if got != want:
                self.fail(f"sweep {sweep['number']} beam-select differs from the model\n"
                          f"      RTL   {got}\n      model {want}")
            elif len(burst) != count:
                self.fail(f"sweep {sweep['number']}: {len(burst)} entries, expected {count}")
            else:
                equal += 1
            self.bursts[sweep["number"]] = burst
        for number, burst in enumerate(bursts):
            if number in used:
                continue
            near_dropped = any(sweep["dropped"] and sweep["slots"] and
                               sweep["slots"][-1]["time"] < burst[0][0] <
                               sweep["slots"][-1]["time"] + BURST_LIMIT_PS
                               for sweep in self.sweeps)
            if not near_dropped:
                self.fail(f"beam-select burst at {burst[0][0] / 1e6:.3f} us belongs to no "
                          f"complete sweep: {[(s, v) for _, s, v in burst]}")
        self.note(f"{equal} beam-select bursts equal the model")

    # ------------------------------------------------------------------------
    # Latency from the last chip to the last strobe
    # ------------------------------------------------------------------------
    def last_chip_end(self, entry):
        # End of the frame's last chip at the pins, latest of the streams that carry it
        frame = entry["frame"]
        if frame is None:
            return None
        flat = [f for sweep in self.expect["sweeps"] for f in sweep["frames"]]
        number = flat.index(frame)
        latest = None
        for stream in "ab":
            if frame["streams"][stream]["snr_db"] is None:
                continue
            first = self.expect["streams"][stream]["first_chip"][number]
            t = self.bit_time(stream, first + FRAME_SAMPLES)
            if any(begin <= t <= end for begin, end in self.expect["streams"][stream]["stops"]):
                continue
            latest = t if latest is None else max(latest, t)
        return latest

    def reference_end(self, entry):
        # A frame that no stream carries counts from its nominal last chip
        end = self.last_chip_end(entry)
        if end is None:
            end = entry["time"] + FRAME_SAMPLES * 1e6 / 480
        return end

    def check_latency(self):
        limit = self.checks.get("latency_ns", 1000.0) * 1e3
        figures = []
        for number, burst in self.bursts.items():
            sweep = self.sweeps[number]
            end = self.reference_end(sweep["slots"][-1])
            latency = burst[-1][0] - end
            figures.append(latency)
            entries = "1 beam-select entry" if len(burst) == 1 else \
                f"{len(burst)} beam-select entries"
            self.note(f"sweep {number}: {entries}, last strobe {latency / 1e3:.1f} ns after the "
                      f"last chip")
            if latency < 0:
                self.note(f"sweep {number}: last beam-select strobe {-latency / 1e3:.1f} ns "
                          f"before the last chip of the sweep's last frame")
            if latency > limit:
                self.fail(f"sweep {number}: last chip to last beam-select strobe "
                          f"{latency / 1e3:.1f} ns, limit {limit / 1e3:.0f} ns")
        if figures:
            self.note(f"last chip to last strobe: {min(figures) / 1e3:.1f} to "
                      f"{max(figures) / 1e3:.1f} ns over {len(figures)} sweeps")

    # ------------------------------------------------------------------------
    # Metric table entries and their deadline
    # ------------------------------------------------------------------------
    def find_table_entries(self):
        # Entry writes by the layout of the Sweep Detector Interface, section 4.4:
        # word 0 names slot and tag with the ranked bit clear, words 1 to 3 follow
        slot_mask = (1 << (P.SLOTS_MAX - 1).bit_length()) - 1
        tag_mask = (1 << P.TAG_BITS) - 1
        for sweep in self.sweeps:
            for entry in sweep["slots"]:
                entry["table"] = None
                words = {}
                for t, address, data in self.logs.table:
                    if t < entry["time"]:
                        continue
                    if not words:
                        if address & 3 == 0 and (data >> 40) & 1 == 0 and \
                                (data >> 8) & 0xFF == entry["slot"] and \
                                (data >> 36) & tag_mask == sweep["tag"]:
                            words[0] = (t, address, data)
                        continue
                    if (address >> 2) & slot_mask == entry["slot"] and address & 3 and \
                            (address & 3) not in words and address >> 2 == words[0][1] >> 2:
                        words[address & 3] = (t, address, data)
                        if len(words) == 4:
                            entry["table"] = words
                            break
                if entry["table"] is None and not sweep["dropped"]:
                    self.fail(f"sweep {sweep['number']} slot {entry['slot']}: table entry never "
                              f"completely written")

    def table_kinds(self, entry):
        if entry.get("table") is None:
            return None
        data = entry["table"][0][2]
        return [(data >> 32) & 3, (data >> 34) & 3]

    def expected_entry(self, sweep, entry, rank=None):
        # Entry words of the Sweep Detector Interface, section 4.4, as (value,
        # mask) pairs, before the rank write-back or with the given rank
        result = self.slot_results(sweep)[entry["slot"]]
        records = [result.rec_a, result.rec_b]
        if any(record is None for record in records):
            return None
        detected = any(r.kind == KIND_DETECT for r in records)
        snr = max(r.snr if r.kind == KIND_DETECT else 0 for r in records)
        last = 1 if entry["slot"] == sweep["slot_count"] - 1 else 0
        ranked = 0 if rank is None else 1
        rank = 0xFF if rank is None else rank
        want = [entry["sector"] | entry["slot"] << 8 | rank << 16 | snr << 24 |
                records[0].kind << 32 | records[1].kind << 34 | sweep["tag"] << 36 |
                int(detected) << 38 | 1 << 39 | ranked << 40 | last << 41]
        for r in records:
            if r.kind == KIND_DETECT:
                want.append(r.restart | r.snr << 8 | (r.cfo & 0xFFFF) << 16 |
                            (r.offset & 0xFFFF) << 32)
            else:
                want.append(r.restart)
        want.append((records[0].peak if records[0].kind == KIND_DETECT else 0) |
                    (records[1].peak if records[1].kind == KIND_DETECT else 0) << 32)
        full = (1 << 64) - 1
        # Restart counts of lost records are the scheduler's choice
        masks = [full] + [full & ~0xFF if r.kind == KIND_LOST else full for r in records] + [full]
        return list(zip(want, masks))

    @staticmethod
    def model_rank(results):
        return rank(results)

    def check_table_contents(self):
        compared = 0
        for sweep in self.sweeps:
            for entry in sweep["slots"]:
                if entry.get("table") is None or sweep["dropped"]:
                    continue
                words = self.expected_entry(sweep, entry)
                if words is None:
                    continue
                for word, (want, mask) in enumerate(words):
                    got = entry["table"][word][2]
                    if got & mask != want & mask:
                        self.fail(f"sweep {sweep['number']} slot {entry['slot']}: table word "
                                  f"{word} is 0x{got:016x}, expected 0x{want:016x}")
                        break
                else:
                    compared += 1
        self.note(f"{compared} table entries equal the records")

    def check_early_timeout(self):
        # A lost record may not be written before the window could close, unless
        # clk_a stopped or was reset, which closes the waiting windows at once
        close = (max(P.T_NOM_A, P.T_NOM_B) + P.WIN_LATE + P.LOOKAHEAD) * 1e6 / 480
        for sweep in self.sweeps:
            for entry in sweep["slots"]:
                kinds = self.table_kinds(entry)
                if kinds is None or KIND_LOST not in kinds or sweep["dropped"]:
                    continue
                if self.disturbed(entry["time"] - 1e6, entry["time"] + 2e6):
                    continue
                age = entry["table"][0][0] - entry["time"]
                if age < close:
                    self.fail(f"sweep {sweep['number']} slot {entry['slot']}: closed with a lost "
                              f"record {age / 1e3:.1f} ns after its frame start, before its "
                              f"window ends ({close / 1e3:.1f} ns)")

    def check_table_deadline(self):
        worst = None
        order = [(sweep, entry) for sweep in self.sweeps for entry in sweep["slots"]]
        for position, (sweep, entry) in enumerate(order):
            if entry.get("table") is None or position + 1 >= len(order) or sweep["dropped"]:
                continue
            written = max(t for t, _, _ in entry["table"].values())

            # Deadline: the next frame's detection leaving receive_core
            next_entry = order[position + 1][1]
            deadline = None
            # Stamps repeat after a clk_a restart, so only records after the stamp count
            for t, record, _ in self.logs.receive:
                if record.stamp == next_entry["stamp"] and record.kind == KIND_DETECT and \
                        t > next_entry["stamp_time"]:
                    deadline = t if deadline is None else min(deadline, t)
            if deadline is None:
                continue
            margin = deadline - written
            worst = margin if worst is None else min(worst, margin)
            if margin < 0:
                self.fail(f"sweep {sweep['number']} slot {entry['slot']}: table entry written "
                          f"{-margin / 1e3:.1f} ns after the next frame's detection")
        if worst is not None:
            self.note(f"table entry before the next detection by at least {worst / 1e3:.1f} ns")

    # ------------------------------------------------------------------------
    # Scenario checks
    # ------------------------------------------------------------------------
    def frame_records(self):
        for item in self.pending:
            frame = item["entry"]["frame"]
            if frame is None or item["got"] is None:
                continue
            yield item, frame, "ab"[item["stream"]]

    def check_peaks(self):
        tolerance = self.checks["peak_on_last_chip"]
        flat = [f for sweep in self.expect["sweeps"] for f in sweep["frames"]]
        count = 0
        for item, frame, stream in self.frame_records():
            if frame["streams"][stream]["snr_db"] is None:
                continue
            record = item["got"]
            if record.kind != KIND_DETECT:
                self.fail(f"frame of sweep {item['sweep']['number']} slot {record.slot} "
                          f"stream {stream.upper()}: kind {record.kind}, expected a detection")
                continue
            first = self.expect["streams"][stream]["first_chip"][flat.index(frame)]
            place = self.captured_index(stream, item["entry"]["segment"], first)
            if place is None:
                self.fail(f"slot {record.slot} stream {stream.upper()}: frame not in the captured data")
                continue
            want = place + PEAK_AFTER_CHIP
            if abs(self.position(item["entry"]["segment"], record.peak) - want) > tolerance:
                self.fail(f"slot {record.slot} stream {stream.upper()}: peak {record.peak}, "
                          f"last chip puts it at {want:.1f} samples into the segment")
            count += 1
        self.note(f"{count} peaks on the last chip (+-{tolerance} samples)")

        # Exactly one detection per frame once the payload runs
        start = self.expect["payload_ps"] + 500e3
        for s, stream in enumerate("ab"):
            frames = sum(1 for sweep in self.expect["sweeps"] for frame in sweep["frames"]
                         if frame["streams"][stream]["snr_db"] is not None)
            reports = sum(1 for t, own, _, _, _ in self.logs.detect if own == s and t > start)
            if reports != frames:
                self.fail(f"stream {stream.upper()}: {reports} detections in the payload for "
                          f"{frames} frames")

    def check_snr(self):
        tolerance = self.checks["snr_within_db"]
        errors = []
        for item, frame, stream in self.frame_records():
            record = item["got"]
            want = frame["streams"][stream]["snr_db"]
            if want is None or record.kind != KIND_DETECT:
                continue
            got = (record.snr - 64) / 4
            errors.append(got - want)
            if abs(got - want) > tolerance:
                self.fail(f"slot {record.slot} stream {stream.upper()}: SNR {got:.2f} dB, "
                          f"set {want:.2f} dB")
        if errors:
            self.note(f"SNR error {min(errors):+.2f} to {max(errors):+.2f} dB over {len(errors)} records")

    def check_offset_range(self):
        # Frames on time at the pins: no offset of their own and the frame
        # start on the first chip
        bounds = self.checks["offset_range"]
        for stream in "ab":
            if stream not in bounds:
                continue
            low, high = bounds[stream]
            offsets = []
            for item, frame, own in self.frame_records():
                record = item["got"]
                if own != stream or record.kind != KIND_DETECT:
                    continue
                if frame["streams"][stream]["offset"] != 0.0 or frame["start_phase_ns"] != 0.0:
                    continue
                offsets.append(record.offset)
                if not low <= record.offset <= high:
                    self.fail(f"sweep {item['sweep']['number']} slot {record.slot} stream "
                              f"{stream.upper()}: on-time frame reads offset {record.offset}, "
                              f"outside {low} to {high}")
            if not offsets:
                self.fail(f"stream {stream.upper()}: no detection of an on-time frame to check")
                continue
            counts = ", ".join(f"{value}: {offsets.count(value)}" for value in sorted(set(offsets)))
            self.note(f"stream {stream.upper()}: on-time offsets {min(offsets)} to {max(offsets)} "
                      f"over {len(offsets)} frames ({counts}), allowed {low} to {high}")

    def check_order(self):
        margin = self.checks["order_by_set_snr"]
        for number, burst in self.bursts.items():
            sweep = self.sweeps[number]
            set_snr = {}
            for entry in sweep["slots"]:
                values = [entry["frame"]["streams"][s]["snr_db"] for s in "ab"] if entry["frame"] else []
                values = [v for v in values if v is not None]
                set_snr[entry["sector"]] = max(values) if values else -99.0
            chosen = [sector for _, sector, _ in burst]
            levels = [set_snr.get(sector, -99.0) for sector in chosen]
            for k in range(len(levels) - 1):
                if levels[k] < levels[k + 1] - margin:
                    self.fail(f"sweep {number}: sector {chosen[k]} (set {levels[k]} dB) ranked "
                              f"above sector {chosen[k + 1]} (set {levels[k + 1]} dB)")
            left_out = [v for sector, v in set_snr.items() if sector not in chosen]
            if left_out and levels and max(left_out) > min(levels) + margin:
                self.fail(f"sweep {number}: a sector set at {max(left_out)} dB is left out of "
                          f"the beam-select list")

    def rank_writes(self, sweep):
        # Word 0 writes of the sweep's slots with the ranked bit, as {slot: (time, rank)}
        ranks = {}
        for t, address, data in self.logs.table:
            ranked = (data >> 40) & 1
            tag = (data >> 36) & ((1 << P.TAG_BITS) - 1)
            if address & 3 == 0 and ranked and tag == sweep["tag"] and t > sweep["slots"][-1]["time"]:
                ranks.setdefault((data >> 8) & 0xFF, (t, (data >> 16) & 0xFF))
        return ranks

    def check_table_ranks(self):
        # Rank write-back: word 0 of every slot with its rank
        dropped = self.checks.get("order_dropped")
        for number, burst in self.bursts.items():
            if dropped and number == dropped["sweep"]:
                self.check_dropped_order(dropped)
                continue
            sweep = self.sweeps[number]
            order = rank(self.slot_results(sweep))
            ranks = {slot: value for slot, (_, value) in self.rank_writes(sweep).items()}
            for position, slot in enumerate(order):
                if ranks.get(slot) != position:
                    self.fail(f"sweep {number}: table rank of slot {slot} is {ranks.get(slot)}, "
                              f"model rank {position}")
                    break
        if dropped and dropped["sweep"] not in self.bursts:
            self.fail(f"sweep {dropped['sweep']}: no beam-select burst, so its dropped order "
                      f"cannot be checked")

    def check_dropped_order(self, spec):
        # A newer sweep that overwrites a waiting one in the same buffer drops
        # the rest of the older order when it is copied, so the older ranks
        # are written for a leading part of the model's order only, and none
        # after the newer sweep's first rank write
        older, newer = self.sweeps[spec["sweep"]], self.sweeps[spec["by"]]
        label = f"sweep {older['number']} overwritten by sweep {newer['number']}"
        order = rank(self.slot_results(older))
        writes = self.rank_writes(older)
        written = [slot in writes for slot in order]
        kept = written.index(False) if False in written else len(order)
        for position, slot in enumerate(order):
            if position < kept and writes[slot][1] != position:
                self.fail(f"{label}: table rank of slot {slot} is {writes[slot][1]}, model rank "
                          f"{position}")
                return
            if position >= kept and slot in writes:
                self.fail(f"{label}: rank {position} of slot {slot} written after rank {kept} "
                          f"was dropped")
                return
        newer_writes = [t for t, _ in self.rank_writes(newer).values()]
        if not newer_writes:
            self.fail(f"{label}: no rank write of the newer sweep")
            return
        last = max((t for t, _ in writes.values()), default=None)
        if last is None:
            self.note(f"{label}: no rank of the {len(order)} written")
        else:
            self.note(f"{label}: ranks 0 to {kept - 1} of {len(order)} written, the last "
                      f"{(min(newer_writes) - last) / 1e3:.1f} ns before the newer sweep's first")
        if kept == len(order):
            self.fail(f"{label}: every rank was written, so the scenario does not reach the drop")
        if last is not None and last > min(newer_writes):
            self.fail(f"{label}: rank written at {last / 1e6:.4f} us, after the newer sweep's "
                      f"first rank write at {min(newer_writes) / 1e6:.4f} us")

    def slot_item(self, ref, stream):
        for item in self.pending:
            if item["sweep"]["number"] == ref["sweep"] and item["entry"]["slot"] == ref["slot"] \
                    and item["stream"] == stream:
                return item
        return None

    def check_across_wrap(self):
        # The slot's stamp lies just before the wrap and a peak it books after it
        ref = self.checks["across_wrap"]
        label = f"sweep {ref['sweep']} slot {ref['slot']}"
        below = ref.get("peak_below", INDEX_SPAN // 2)
        after = []
        for s in range(2):
            item = self.slot_item(ref, s)
            if item is None or item["got"] is None:
                self.fail(f"{label} stream {'AB'[s]}: no record to check the wrap on")
                continue
            record = item["got"]
            self.note(f"{label} stream {'AB'[s]} across the wrap: stamp {record.stamp}, kind "
                      f"{record.kind}, peak {record.peak}, offset {record.offset}")
            if not INDEX_SPAN - 1024 <= record.stamp < INDEX_SPAN:
                self.fail(f"{label} stream {'AB'[s]}: stamp {record.stamp} is not within 1024 "
                          f"samples before the wrap")
            if record.kind == KIND_DETECT and record.peak < below:
                after.append(s)
        if not after:
            self.fail(f"{label}: no detection with its peak below {below} after the wrap")

    def check_early_peak(self):
        # The slot's peak on one stream lies in the span after a clk_a reset
        # in which a detection has no gap
        ref = self.checks["early_peak"]
        stream = ref.get("stream", "a")
        span = ref.get("samples", 4 * P.NOISE_LAG)
        label = f"sweep {ref['sweep']} slot {ref['slot']} stream {stream.upper()}"
        item = self.slot_item(ref, "ab".index(stream))
        if item is None or item["got"] is None or item["got"].kind != KIND_DETECT:
            self.fail(f"{label}: no detection record, so its peak cannot be placed")
            return
        number = item["entry"]["segment"]
        first_cycle = self.logs.cycle_time[self.segments[number][0] -
                                           self.origins[number][1] // 4]
        samples = self.position(number, item["got"].peak) + self.origins[number][1]
        releases = [t for t, _ in self.logs.edges("rst_a", 0) if t <= first_cycle]
        after = f", {(first_cycle - releases[-1]) / 1e3:.1f} ns after rst_a fell at " \
            f"{releases[-1] / 1e6:.3f} us" if releases else ""
        self.note(f"{label}: peak at sample {samples} after the clk_a reset (sample 0 is the "
                  f"receive path's first cycle{after}), SNR code {item['got'].snr}")
        if samples >= span:
            self.fail(f"{label}: peak at sample {samples} after the clk_a reset, outside the "
                      f"first {span} samples that the scenario is about")
        if item["got"].snr != P.SNR_NO_GAP:
            self.fail(f"{label}: SNR code {item['got'].snr} for a detection without gap noise, "
                      f"not {P.SNR_NO_GAP}")

    def check_noise_windows(self):
        # The noise window of each listed detection against the cycles with
        # data logged at the receive core, and its SNR code against the no-gap
        # rule of the Sweep Detector Specification, section 4.3. The window
        # is the scenario's: refill (after the clk_a reset, with cycles
        # without data), whole, or before_reset.
        span = GAP_SAMPLES // P.LANES
        for ref in self.checks["noise_windows"]:
            stream, want = ref["stream"], ref["window"]
            s = "ab".index(stream)
            label = f"sweep {ref['sweep']} slot {ref['slot']} stream {stream.upper()}"
            if want not in ("refill", "whole", "before_reset"):
                self.fail(f"{label}: window must be refill, whole or before_reset, not {want!r}")
                continue
            item = self.slot_item(ref, s)
            if item is None or item["got"] is None or item["got"].kind != KIND_DETECT:
                self.fail(f"{label}: no detection record, so its noise window cannot be placed")
                continue
            record = item["got"]
            number = item["entry"]["segment"]
            begin, end = self.segments[number]
            present = self.logs.present[s][begin:end]
            position = self.position(number, record.peak)
            last = (position >> 2) - P.NOISE_LAG
            first = last - span + 1
            if last >= len(present):
                self.fail(f"{label}: noise window ends after the logged cycles")
                continue
            absent = int(np.count_nonzero(~present[max(first, 0):last + 1]))
            data_from = int(np.argmax(present)) if present.any() else None

            releases = [t for t, _ in self.logs.edges("rst_a", 0)
                        if t <= self.logs.cycle_time[begin]]
            start = item["entry"]["time"] - releases[-1] if releases else None
            placed = "" if start is None else \
                f", frame start {start / 1e3:.1f} ns after rst_a fell"
            self.note(f"{label}: peak at sample {position} after the clk_a reset{placed}, noise "
                      f"window cycles {first} to {last}, {absent} of them without data (stream "
                      f"{stream.upper()} has data from cycle {data_from}), SNR code {record.snr}")

            if want == "before_reset":
                shape = first < 0
            elif want == "refill":
                shape = first >= 0 and absent > 0 and data_from is not None and first < data_from
            else:
                shape = first >= 0 and absent == 0
            if not shape:
                self.fail(f"{label}: noise window cycles {first} to {last} with {absent} without "
                          f"data, not the {want} window that the scenario places")
            if want == "whole" and record.snr == P.SNR_NO_GAP:
                self.fail(f"{label}: SNR code {record.snr} for a detection with a whole gap")
            if want != "whole" and record.snr != P.SNR_NO_GAP:
                self.fail(f"{label}: SNR code {record.snr} for a detection without gap noise, "
                          f"not {P.SNR_NO_GAP}")

    def check_guard_lost(self):
        # A frame start that the scheduler sees before it takes clk_a as up
        # again closes its slot lost on both streams
        ref = self.checks["guard_lost"]
        guard = ref.get("guard_ns", 133.3) * 1e3
        label = f"sweep {ref['sweep']} slot {ref['slot']}"
        item = self.slot_item(ref, 0)
        if item is None:
            self.fail(f"{label}: no such slot")
            return
        kinds = self.table_kinds(item["entry"])
        if kinds is None or list(kinds) != [KIND_LOST, KIND_LOST]:
            self.fail(f"{label}: table entry kinds {kinds}, not lost on both streams")
        start = item["entry"]["time"]
        releases = [t for t, _ in self.logs.edges("rst_a", 0) if t <= start + guard]
        if not releases:
            self.fail(f"{label}: no clk_a release before its frame start")
            return
        offset = start - releases[-1]
        self.note(f"{label}: frame start {offset / 1e3:.1f} ns after rst_a fell at "
                  f"{releases[-1] / 1e6:.3f} us, closed lost")
        if offset > guard:
            self.fail(f"{label}: frame start {offset / 1e3:.1f} ns after rst_a fell, beyond the "
                      f"{guard / 1e3:.1f} ns guard")

    # ------------------------------------------------------------------------
    # Frame starts around a clk_a release
    # ------------------------------------------------------------------------
    def release_causes(self):
        # Hold lifts of the testbench, clock A returns and SOFT_RESET writes
        # that clear bit 0 after setting it, as (time, cause)
        payload = self.expect["payload_ps"]
        flat = self.expect["sweeps"]
        causes = []
        for reset in self.expect.get("resets", []):
            if reset["domain"] != "a":
                continue
            t = payload + (reset.get("at_ns", 0.0) + reset["length_ns"]) * 1e3
            if "sweep" in reset:
                t += flat[reset["sweep"]]["frames"][reset["frame"]]["time_ns"] * 1e3
            causes.append((t, "hold"))
        causes += [(end, "stop") for _, end in self.expect["streams"]["a"]["stops"]]
        held = False
        for transfer in self.host.transfers:
            if transfer.complete_write and \
                    transfer.op["address"] & ~3 == H.REGISTERS["SOFT_RESET"]:
                if held and not transfer.op["data"] & 1:
                    causes.append((transfer.end, "SOFT_RESET"))
                held = bool(transfer.op["data"] & 1)
        return sorted(causes)

    def release_points(self, spec):
        # Release request, window unit release and scheduler up of every clk_a release
        payload = self.expect["payload_ps"]

        def falls(name):
            return [t for t, _ in self.logs.edges(name, 0) if t > payload]

        windows, ups = falls("window_rst"), falls("down_a")
        causes = self.release_causes()
        releases = []
        guards = []
        for request in falls("request_a"):
            window = [t for t in windows if request <= t <= request + 100e3]
            up = [t for t in ups if request <= t <= request + 300e3]
            if not window or not up:
                self.fail(f"clk_a release request at {request / 1e6:.4f} us: no window unit "
                          f"release or scheduler up logged after it")
                continue
            guards.append(up[0] - request)
            before = [cause for t, cause in causes if request - 2e6 <= t <= request]
            releases.append(dict(request=request, window=window[0], up=up[0],
                                 cause=before[-1] if before else "unknown"))
        if not releases:
            self.fail("no clk_a release logged in the payload")
            return releases
        wanted = spec["up_after_request_ns"] * 1e3
        if max(abs(guard - wanted) for guard in guards) > 1000.0:
            self.fail(f"the scheduler takes clk_a as up {min(guards) / 1e3:.1f} to "
                      f"{max(guards) / 1e3:.1f} ns after the release request, not "
                      f"{wanted / 1e3:.1f} ns")
        return releases

    def records_after_close(self, sweep, entry):
        closed = entry["table"][0][0]
        return sum(1 for t, record in self.logs.records
                   if record.tag == sweep["tag"] and record.slot == entry["slot"] and
                   closed < t < entry["time"] + RECORD_LIMIT_PS)

    def check_release_frames(self):
        spec = self.checks["release_frames"]
        releases = self.release_points(spec)
        opens = [(float(line[0]), int(line[2]), int(line[3])) for line in self.logs.control
                 if line[1] == "window_open"]

        # Every slot whose frame starts near a release
        rows = []
        self.note("release frames: sweep, slot, cause, frame start from the request and from "
                  "the window unit's release (ns), clk_a as the scheduler took it, kinds A/B, "
                  "close after the frame start (ns), records after the close")
        for sweep in self.sweeps:
            if sweep["dropped"]:
                continue
            for entry in sweep["slots"]:
                edge = entry["time"]
                near = [release for release in releases
                        if RELEASE_NEAR_PS[0] <= edge - release["request"] <= RELEASE_NEAR_PS[1]]
                if not near:
                    continue
                release = near[0]
                label = f"sweep {sweep['number']} slot {entry['slot']}"
                opened = [t for t, slot, tag in opens if edge <= t <= edge + 100e3 and
                          slot == entry["slot"] and tag == sweep["tag"]]
                kinds = self.table_kinds(entry)
                if not opened or kinds is None:
                    self.fail(f"{label}: no window opening or no table entry for the frame "
                              f"start at {edge / 1e6:.4f} us")
                    continue
                row = dict(sweep=sweep, entry=entry, down=opened[0] < release["up"],
                           kinds=kinds, age=entry["table"][0][0] - edge,
                           last=entry["slot"] == sweep["slot_count"] - 1,
                           offset=edge - release["request"], window=edge - release["window"])
                rows.append(row)
                self.note(f"  {sweep['number']:3d} {entry['slot']:2d}{'*' if row['last'] else ' '} "
                          f"{release['cause']:<10} {row['offset'] / 1e3:+7.1f} "
                          f"{row['window'] / 1e3:+7.1f}  {'down' if row['down'] else 'up':<4}  "
                          f"{kinds[0]}/{kinds[1]} {row['age'] / 1e3:7.1f} "
                          f"{self.records_after_close(sweep, entry):2d}")

                # Stamps
                if row["offset"] >= spec["stamped_after_ns"] * 1e3 and entry["stamp"] is None:
                    self.fail(f"{label}: frame start {row['offset'] / 1e3:+.1f} ns from the "
                              f"release request got no stamp")

                # Taken while down: lost on both streams at once
                if row["down"]:
                    if kinds != [KIND_LOST, KIND_LOST]:
                        self.fail(f"{label}: opened with clk_a down, kinds {kinds[0]}/{kinds[1]}, "
                                  f"expected lost on both streams")
                    if row["age"] > AT_ONCE_PS:
                        self.fail(f"{label}: opened with clk_a down and closed "
                                  f"{row['age'] / 1e3:.1f} ns after its frame start, not at once")
                    continue

                # Taken while up: both records
                got = [item["got"] for item in self.pending if item["entry"] is entry]
                if KIND_LOST in kinds or len(got) != 2 or None in got:
                    self.fail(f"{label}: opened with clk_a up, {row['offset'] / 1e3:+.1f} ns from "
                              f"the release request, kinds {kinds[0]}/{kinds[1]} after "
                              f"{row['age'] / 1e3:.1f} ns, expected both records")
        self.note("  (* last slot of its sweep)")

        # No lost record of the run from the backstop
        for sweep in self.sweeps:
            for entry in sweep["slots"]:
                if entry.get("table") is None or sweep["dropped"]:
                    continue
                age = entry["table"][0][0] - entry["time"]
                if KIND_LOST in self.table_kinds(entry) and age >= BACKSTOP_PS:
                    self.fail(f"sweep {sweep['number']} slot {entry['slot']}: closed lost "
                              f"{age / 1e3:.1f} ns after its frame start, by the backstop timeout")

        # Sweeps ending in a slot closed at once are pushed before its last chip
        for row in rows:
            burst = self.bursts.get(row["sweep"]["number"])
            if not row["last"] or not row["down"] or burst is None:
                continue
            lead = self.reference_end(row["entry"]) - burst[-1][0]
            if lead <= 0:
                self.fail(f"sweep {row['sweep']['number']}: last slot closed lost at once, last "
                          f"strobe {-lead / 1e3:.1f} ns after its last chip")

        # Offsets reached
        if not rows:
            self.fail("no frame start near a clk_a release")
            return
        offsets = [row["offset"] for row in rows]
        low, high = spec["offsets_ns"]
        if min(offsets) > low * 1e3 or max(offsets) < high * 1e3:
            self.fail(f"frame starts reached {min(offsets) / 1e3:+.1f} to "
                      f"{max(offsets) / 1e3:+.1f} ns from the release request, the scenario is "
                      f"about {low:+.0f} to {high:+.0f} ns")
        early, late = spec["before_window_ns"]
        inside = [row for row in rows if -late * 1e3 <= row["window"] <= -early * 1e3]
        if len(inside) < spec["before_window_frames"] or not any(row["last"] for row in inside):
            self.fail(f"{len(inside)} frame starts {early} to {late} ns before the window unit's "
                      f"release, {sum(row['last'] for row in inside)} of them last in the sweep, "
                      f"the scenario needs {spec['before_window_frames']} and one last")
        closes = [row["age"] for row in rows if row["down"]]
        self.note(f"{len(rows)} frame starts around the clk_a release from "
                  f"{min(offsets) / 1e3:+.1f} to {max(offsets) / 1e3:+.1f} ns of the request, "
                  f"{len(closes)} taken with clk_a down (closed at most "
                  f"{max(closes, default=0) / 1e3:.1f} ns after), {len(rows) - len(closes)} with "
                  f"clk_a up, {len(inside)} from {early} to {late} ns before the window unit's "
                  f"release")

        self.check_release_counts(spec)

    def check_release_counts(self, spec):
        # RECORDS_LOST and RECORDS_UNMATCHED between two reads, against the
        # table entries written and the records that came after their close
        reads = []
        for label in spec["counts"]:
            found = [self.host.final(op) for op in self.host.ops if op.get("label") == label]
            if not found or found[0] is None or found[0].ready != H.READY or \
                    not hasattr(found[0], "registers"):
                self.fail(f"no ready read labelled {label!r} to take the scheduler's counts from")
                return
            reads.append(found[0])
        begin, end = reads[0].end, reads[1].start
        lost = unmatched = 0
        for sweep in self.sweeps:
            for entry in sweep["slots"]:
                if entry.get("table") is not None and begin < entry["table"][0][0] < end:
                    lost += self.table_kinds(entry).count(KIND_LOST)
                    unmatched += self.records_after_close(sweep, entry)
        for register, want in (("RECORDS_LOST", lost), ("RECORDS_UNMATCHED", unmatched)):
            got = (reads[1].registers[register] - reads[0].registers[register]) & 0xFFFF
            self.note(f"{register} +{got} between the reads {spec['counts'][0]!r} and "
                      f"{spec['counts'][1]!r}, {want} from the table entries and records")
            if got != want:
                self.fail(f"{register} went up by {got} between the reads "
                          f"{spec['counts'][0]!r} and {spec['counts'][1]!r}, expected {want}")

    # ------------------------------------------------------------------------
    # Domain resets during a requested calibration
    # ------------------------------------------------------------------------
    def power_on_calibration(self, stream):
        # Stream domain's first release to the first rise of its calibrated level
        releases = self.host_checker.resets[f"rst_{stream}"].falls()
        rises = self.host_checker.calibrated[stream].rises()
        if not releases or not rises or rises[0] < releases[0]:
            return None
        return rises[0] - releases[0]

    def has_copy(self, stream, t):
        # A calibration of the stream passed since the last board reset
        boards = [fall for fall in self.host_checker.board.falls() if fall < t]
        since = boards[-1] if boards else -math.inf
        return any(since < rise < t for rise in self.host_checker.calibrated[stream].rises())

    def return_ps(self, stream):
        return RETURN_CYCLES * 4 * self.expect["streams"][stream]["bit_period"]

    def check_calibration_resets(self):
        # A hold or clock stop of the stream's domain cuts a requested
        # calibration short. With an earlier pass the request is dropped and
        # the lanes return to that pass, calibrated rising RETURN_CYCLES after
        # the last release and cal_fallback from the cut on. Without one the
        # request is kept, and the calibration starts again at the release
        # and takes its whole time from then.
        host = self.host_checker
        runs = []
        for case in self.checks["calibration_resets"]:
            stream, cause = case["stream"], case["cause"]
            label = f"stream {stream.upper()} calibration with a {cause}"
            if cause not in ("hold", "stop"):
                self.fail(f"{label}: cause must be hold or stop")
                continue
            requests = [t for t in self.host.transfers
                        if t.op.get("label") == case["request"] and t.complete_write]
            if not requests:
                self.fail(f"{label}: no complete write labelled {case['request']!r}")
                continue
            request = requests[-1].end
            levels = host.calibrated[stream]
            falls = [t for t in levels.falls() if request <= t <= request + host_check.LATENCY_CROSS]
            if not falls:
                self.fail(f"{label}: calibrated did not fall within "
                          f"{host_check.LATENCY_CROSS / 1e3:.0f} ns of the request at "
                          f"{request / 1e6:.3f} us")
                continue
            whole = self.power_on_calibration(stream)
            if whole is None:
                self.fail(f"{label}: no power-on calibration to give the whole time")
                continue
            returns = self.has_copy(stream, falls[0])

            # The hold or stop must begin while the calibration runs
            if cause == "hold":
                spans = host.stream_holds("ab".index(stream))
            else:
                spans = [tuple(stop) for stop in self.expect["streams"][stream]["stops"]]
            inside = [(begin, end) for begin, end in spans if falls[0] < begin < falls[0] + whole]
            if not inside:
                self.fail(f"{label}: no {cause} of the stream while its calibration ran")
                continue
            begin, end = inside[0]
            resets = host.resets[f"rst_{stream}"]
            cut = [t for t in resets.rises() if begin <= t <= begin + CAL_RESET_PS]
            if not cut:
                self.fail(f"{label}: rst_{stream} did not assert within {CAL_RESET_PS / 1e3:.0f} ns "
                          f"of the {cause} at {begin / 1e6:.3f} us")
                continue
            releases = [t for t in resets.falls() if t >= end]
            if not releases:
                self.fail(f"{label}: rst_{stream} never released after the {cause}")
                continue
            rises = [t for t in levels.rises() if t > falls[0]]
            rise = rises[0] if rises else math.inf

            # A later request that reaches the capture before the end wins
            winner = None
            if case.get("overtaken_by"):
                winner = self.write_end(case["overtaken_by"], label)
                if winner is None:
                    continue

            if not returns:
                release = releases[0]
                took = rise - release
                self.note(f"{label}: no earlier pass, requested at {request / 1e6:.3f} us, "
                          f"{cause} at {begin / 1e6:.3f} us after "
                          f"{(begin - falls[0]) / 1e6:.3f} us of calibration, released at "
                          f"{release / 1e6:.3f} us, calibrated {took / 1e6:.3f} us later, whole "
                          f"time {whole / 1e6:.3f} us")
                if rise < release:
                    self.fail(f"{label}: calibrated at {rise / 1e6:.3f} us, before the release at "
                              f"{release / 1e6:.3f} us")
                elif not whole - host_check.CAL_EARLY <= took <= whole + host_check.CAL_LATE:
                    self.fail(f"{label}: calibrated {took / 1e6:.3f} us after the release, not its "
                              f"whole time of {whole / 1e6:.3f} us")
                runs.append(dict(stream=stream, label=label, request=request, end=release + whole))
                continue

            self.check_return(label, stream, releases[0], falls[0], rise, winner)
            release = max([t for t in resets.falls() if t < min(rise, winner or math.inf)],
                          default=releases[0])
            predicted = release + self.return_ps(stream)
            if winner is not None:
                runs.append(dict(stream=stream, label=label, request=request, end=math.inf))
                continue
            took = (rise - release) / (4 * self.expect["streams"][stream]["bit_period"])
            self.note(f"{label}: requested at {request / 1e6:.3f} us, {cause} at "
                      f"{begin / 1e6:.3f} us after {(begin - falls[0]) / 1e6:.3f} us of "
                      f"calibration, last release at {release / 1e6:.4f} us, calibrated "
                      f"{took:.1f} cycles later, returned to the earlier pass")
            if round(took) != RETURN_CYCLES + RESET_COPY:
                self.fail(f"{label}: calibrated {took:.1f} cycles after the last release, the "
                          f"return takes {RETURN_CYCLES} after the capture's reset copy falls")
            runs.append(dict(stream=stream, label=label, request=request, end=predicted))

        # Requests whose calibration still runs when the run ends
        for case in self.checks.get("calibration_unfinished", []):
            request = self.write_end(case["request"], f"stream {case['stream'].upper()}")
            if request is not None:
                runs.append(dict(stream=case["stream"], label=case["request"], request=request,
                                 end=math.inf))

        # cal_error stays low, since every calibration passes
        for stream in sorted({case["stream"] for case in self.checks["calibration_resets"]}):
            levels = [int(line[2]) for line in self.logs.control if line[1] == f"cal_error_{stream}"]
            if not levels:
                self.fail(f"stream {stream.upper()}: cal_error not in the control log")
            elif any(levels):
                self.fail(f"stream {stream.upper()}: cal_error set during the run")
        self.check_calibration_status(runs)

    def check_return(self, label, stream, release, request_fall, rise, winner):
        # cal_fallback rises at the cut, which the capture sees once its
        # clock runs, and falls only at a later request
        fallback = self.host_checker.cal_fallback[stream]
        if not fallback.changes and not any(line[1] == f"cal_fb_{stream}"
                                            for line in self.logs.control):
            self.fail(f"{label}: cal_fallback not in the control log")
            return
        rises = [t for t in fallback.rises() if request_fall <= t <= release]
        if not rises:
            self.fail(f"{label}: cal_fallback did not rise before the release at "
                      f"{release / 1e6:.4f} us")
            return
        falls = [t for t in fallback.falls() if t > rises[0]]
        if winner is None:
            if falls and falls[0] < rise:
                self.fail(f"{label}: cal_fallback fell at {falls[0] / 1e6:.4f} us, before the "
                          f"end of the return")
            if rise == math.inf:
                self.fail(f"{label}: the return never ended")
            return
        if not falls or not winner <= falls[0] <= winner + host_check.LATENCY_CROSS:
            self.fail(f"{label}: cal_fallback did not fall within "
                      f"{host_check.LATENCY_CROSS / 1e3:.0f} ns of the request at "
                      f"{winner / 1e6:.4f} us")
        if rise < math.inf:
            self.fail(f"{label}: calibrated rose at {rise / 1e6:.4f} us, although the request at "
                      f"{winner / 1e6:.4f} us won over the return")
        else:
            self.note(f"{label}: the request at {winner / 1e6:.4f} us won over the return, "
                      f"cal_fallback fell at {falls[0] / 1e6:.4f} us and calibrated stays 0")

    def check_calibration_status(self, runs):
        # Every STATUS read against the calibration outcomes of the Sweep
        # Detector Interface, section 2.2: calibrated and cal_error 0 while a
        # calibration runs, 1 and 0 once it has passed. A read near the
        # request or near the end may see either level.
        host = self.host_checker
        bits = {"a": (5, 7), "b": (6, 8)}
        lag = host_check.LATENCY_CROSS
        checked = running = 0
        for transfer in self.host.transfers:
            if "STATUS" not in getattr(transfer, "registers", {}):
                continue
            value = transfer.registers["STATUS"]
            t0, t1 = transfer.address_done - lag, transfer.end
            checked += 1
            for stream in sorted({run["stream"] for run in runs}):
                own = [run for run in runs if run["stream"] == stream]
                allowed = set()
                for t in (t0, t1):
                    allowed.add(0 if any(run["request"] < t < run["end"] for run in own) else 1)
                for run in own:
                    if t0 - lag <= run["request"] <= t1 or \
                            run["end"] - host_check.CAL_EARLY <= t1 and \
                            t0 <= run["end"] + host_check.CAL_LATE:
                        allowed |= {0, 1}
                owners = host_check.STATUS_OWNERS[f"calibrated_{stream}"]
                if any(host.reset_near(domain, transfer.address_done,
                                       host_check.LATENCY_READY + lag, t1 - transfer.address_done)
                       for domain in owners):
                    allowed.add(0)
                powered = host.calibrated[stream].rises()
                if not powered or t0 <= powered[0] + lag:
                    allowed.add(0)
                if allowed == {0}:
                    running += 1
                calibrated, error = ((value >> bit) & 1 for bit in bits[stream])
                name = host.label(transfer)
                if calibrated not in allowed:
                    self.fail(f"{name}: STATUS 0x{value:04x} calibrated_{stream} is {calibrated} "
                              f"at {t1 / 1e6:.3f} us, the calibration outcome gives "
                              f"{sorted(allowed)}")
                if error:
                    self.fail(f"{name}: STATUS 0x{value:04x} cal_error_{stream} is 1 at "
                              f"{t1 / 1e6:.3f} us")
        self.note(f"{checked} STATUS reads of calibrated and cal_error as the calibration "
                  f"outcomes give them, {running} stream readings during a calibration")
        if not running:
            self.fail("no STATUS read while a calibration ran")

    # ------------------------------------------------------------------------
    def run(self):
        # Each failure is booked to the step or scenario check that found it
        steps = [self.check_run, self.split_segments, self.check_words, self.check_resume,
                 self.build_sweeps, self.check_reset_alone, self.check_records,
                 self.find_table_entries, self.check_table_contents, self.check_early_timeout,
                 self.check_beams, self.check_latency, self.check_table_deadline]

        # A stream that fails its calibration by design gives no samples, so
        # only the calibration and the host port are checked
        failed = [stream.upper() for stream in "ab"
                  if not self.expect["calibration"][stream]["calibrated"]]
        if failed:
            steps = [self.check_run]
            self.sweeps = []
            self.note(f"{'streams' if len(failed) > 1 else 'stream'} {' and '.join(failed)} "
                      f"{'fail their calibrations' if len(failed) > 1 else 'fails its calibration'} "
                      f"by design: samples, records, table and beam-select not checked")
        for step in steps:
            self.stage = step.__name__
            step()
        scenario_checks = [("peak_on_last_chip", self.check_peaks),
                           ("snr_within_db", self.check_snr),
                           ("order_by_set_snr", self.check_order),
                           ("offset_range", self.check_offset_range),
                           ("table_ranks", self.check_table_ranks),
                           ("across_wrap", self.check_across_wrap),
                           ("early_peak", self.check_early_peak),
                           ("guard_lost", self.check_guard_lost),
                           ("noise_windows", self.check_noise_windows),
                           ("startup_stops", self.check_startup_stops),
                           ("hold_resume", self.check_hold_resume)]
        for name, step in scenario_checks:
            if name in self.checks and self.checks[name] is not False:
                self.stage = name
                step()
        self.stage = "host"
        self.host_checker.run()

        for name, step in [("hold_timing", self.host_checker.check_hold_timing),
                           ("startup_holds", self.host_checker.check_startup_holds),
                           ("calibration_holds", self.host_checker.check_calibration_holds),
                           ("calibration_time", self.host_checker.calibration.check_time),
                           ("calibration_requests", self.host_checker.check_calibration_requests)]:
            if self.checks.get(name):
                self.stage = name
                step()

        # Needs the host's register reads
        if self.checks.get("release_frames"):
            self.stage = "release_frames"
            self.check_release_frames()
        if self.checks.get("calibration_resets"):
            self.stage = "calibration_resets"
            self.check_calibration_resets()


def known_failure_problems(expect, failed_stages):
    """Ways in which a run leaves its scenario's known failure, if it has one."""
    # A known failure names each check that it fails, with the range of
    # failures that its reason states, so that it never waives a whole
    # scenario and its figures stay true.
    if not expect.get("expect_fail"):
        return []
    allowed = expect.get("expect_fail_checks")
    if not isinstance(allowed, dict) or not allowed:
        return ["a known failure must name its checks and their failure counts in expect_fail_checks"]
    problems = []
    stray = sorted(set(failed_stages) - set(allowed))
    if stray:
        problems.append(f"failures outside the known failure's checks ({', '.join(sorted(allowed))}): "
                        + ", ".join(f"{stage} ({failed_stages[stage]})" for stage in stray))
    for stage, bounds in sorted(allowed.items()):
        if (not isinstance(bounds, list) or len(bounds) != 2
                or not all(type(bound) is int for bound in bounds) or not 1 <= bounds[0] <= bounds[1]):
            problems.append(f"expect_fail_checks {stage}: give the failure count as [least, most], "
                            f"least 1 or more")
            continue
        # A run without any failure is left to be booked as XPASS
        count = failed_stages.get(stage, 0)
        if failed_stages and not bounds[0] <= count <= bounds[1]:
            problems.append(f"{stage} failed {count} times, the known failure states "
                            f"{bounds[0]} to {bounds[1]}")
    return problems


def main():
    # Exit code 1 is a failure of the checks, 2 a run that could not be
    # checked or a run outside its known failure (see known_failure_problems)
    parser = argparse.ArgumentParser(description="Check one testbench run against the model")
    parser.add_argument("folder")
    args = parser.parse_args()
    try:
        checker = Checker(args.folder)
        checker.run()
    except CheckError as error:
        print(f"FAIL {error}")
        return 2
    except host_check.CheckError as error:
        print(f"FAIL {error}")
        return 2
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL cannot read the run: {type(error).__name__}: {error}")
        return 2
    except Exception as error:  # a crash of the checker never counts as a known failure
        print(f"FAIL checker crashed: {type(error).__name__}: {error}")
        return 2
    for note in checker.notes:
        print(f"  {note}")
    for failure in checker.failures[:40]:
        print(f"FAIL {failure}")
    if len(checker.failures) > 40:
        print(f"FAIL ... and {len(checker.failures) - 40} more")
    print("PASS" if not checker.failures else f"{len(checker.failures)} failures")
    problems = known_failure_problems(checker.expect, checker.failed_stages)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 2
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
