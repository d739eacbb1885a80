# ----------------------------------------------------------------------------
# cal_check.py  Calibration result words read over the host port
# ----------------------------------------------------------------------------

import math

import calibration as C
import host_map as H
import host_check as HC
from scenario import StreamTiming

LATENCY_WORD  = 1.3e6    # a change in the stream's domain reaching the clk_bus copy
LATENCY_RETURN = 1.70e6  # the end of a return to the words of the last pass
LATENCY_RESET = 3 * 1e6 / 60     # the domain's reset to zero words, 3 clk_bus cycles
REWRITE_PS    = 2.0e6    # a release of the domain or of clk_bus to every word rewritten
CLK_A_PS      = 4e6 / 480
PREFETCH      = 16 + 4 + 3   # words fetched ahead of the pins: FIFO, queue and read pipeline
BUS_PS        = 1e6 / 60
FETCH_CYCLES  = 8            # address in to the first word fetched: 6 counted and 2 of margin

# Calibration states of a stream, as a timeline value
ZERO    = "zero"
RUNNING = "running"
ENDED   = "ended"


class CalibrationCheck:

    def __init__(self, host):
        self.host = host
        self.main = host.main
        self.fail = host.fail
        self.note = host.note
        control = self.main.logs.control
        self.levels = {}
        for stream in "ab":
            for name in (f"cal_{stream}", f"cal_err_{stream}"):
                self.levels[name] = HC.Levels([(float(c[0]), int(c[2])) for c in control
                                            if c[1] == name])
        self.expected = self.main.expect.get("calibration", {})
        dwell = [int(line[1]) for line in self.main.logs.status_lines if line[0] == "cal_dwell"]
        if len(dwell) != 1:
            raise HC.CheckError("status.txt gives no single cal_dwell line")
        # No lane is judged before its 128 taps have dwelt
        self.first_lane_ps = C.TAPS * dwell[0] * CLK_A_PS
        self.dwell = dwell[0]
        self.words_read = 0
        self.words_compared = 0
        self.words_running = 0
        self.words_reset = 0
        self.words_open = 0
        self.problem_lanes = {stream: [k for k, lane in enumerate(self.expected[stream]["lanes"])
                                       if lane["problems"]] for stream in self.expected}

    # ------------------------------------------------------------------------
    # Calibration runs
    # ------------------------------------------------------------------------
    def begins(self, stream):
        # Times at which the words are cleared: the domain's first release
        # after a board reset, an accepted request, and a release that ends a
        # reset of the domain during a calibration
        host = self.host
        releases = host.resets[f"rst_{stream}"].falls()
        ends = self.ends(stream)
        clears = []
        for board in [-math.inf] + host.board.rises():
            first = [t for t in releases if t > board]
            if first:
                clears.append(first[0])
        bit = H.CONTROL_CALIBRATE_A if stream == "a" else H.CONTROL_CALIBRATE_B
        for transfer in host.log.transfers:
            op = transfer.op
            if op["kind"] == H.KIND_WRITE and op["address"] & ~3 == H.REGISTERS["CONTROL"] and \
                    transfer.complete_write and op["data"] & bit and \
                    host.request_fate(transfer, stream) == "taken":
                clears.append(transfer.end)
        for release in releases:
            earlier = [t for t in clears if t < release]
            if earlier and not any(max(earlier) < t < release for t in ends) and \
                    not self.has_copy(stream, max(earlier)):
                clears.append(release)
        return sorted(set(clears))

    def has_copy(self, stream, t):
        # A pass since the last board reset, to which a cut calibration returns
        boards = [fall for fall in self.host.board.falls() if fall < t]
        since = boards[-1] if boards else -math.inf
        return any(since < rise < t for rise in self.levels[f"cal_{stream}"].rises())

    def ends(self, stream):
        return sorted(self.levels[f"cal_{stream}"].rises() + self.levels[f"cal_err_{stream}"].rises())

    def timeline(self, stream):
        # State of the words. They read zero while the domain is held in
        # reset and until rewritten after its release, and a release that is
        # no clear gives back the state from before the reset, since the
        # words are kept.
        line = HC.Timeline(ZERO)
        clears = self.begins(stream)
        resets = self.host.resets[f"rst_{stream}"]
        events = [(t, 0, "board") for t in self.host.board.falls()]
        events += [(t, 1, "reset") for t in resets.rises()]
        events += [(t, 2, "release") for t in resets.falls()]
        events += [(t, 3, "request") for t in clears if t not in resets.falls()]
        events += [(t, 4, "end") for t in self.ends(stream)]
        state, before = ZERO, ZERO
        for t, _, kind in sorted(events):
            latency = LATENCY_WORD
            if kind == "board":
                state, before, latency = ZERO, ZERO, LATENCY_RESET
            elif kind == "reset":
                if state != ZERO:
                    before = state
                state, latency = ZERO, LATENCY_RESET
            elif kind == "release":
                # A calibration cut short after a pass returns to it, and
                # the words read zero until the return ends
                if t in clears:
                    state = (RUNNING, t)
                elif isinstance(before, tuple):
                    state = ZERO
                else:
                    state = before
                latency = REWRITE_PS
            elif kind == "request":
                state = (RUNNING, t)
            else:
                if state == ZERO:
                    latency = LATENCY_RETURN
                state = ENDED
            line.set(t, state, latency)
        return line

    def bus_reset_near(self, t0, t1):
        # Each word reads zero from a clk_bus reset until it is rewritten
        resets = self.host.resets["rst_bus"]
        for rise in resets.rises():
            later = [fall for fall in resets.falls() if fall >= rise]
            end = (later[0] if later else math.inf) + REWRITE_PS
            if rise <= t1 and end >= t0:
                return True
        return False

    # ------------------------------------------------------------------------
    # Words of one read
    # ------------------------------------------------------------------------
    def words_of(self, transfer, valid):
        base = transfer.op["address"] & ~3
        for index in range(len(valid) // 4):
            address = (base + 4 * index) & H.ADDRESS_MASK
            if not H.CAL_A_BASE <= address < H.MAP_END:
                continue
            offset = address - H.CAL_A_BASE
            stream = "ab"[offset // 64]
            value = sum(valid[4 * index + k][0] << (8 * k) for k in range(4))
            # The back end fetches a word once the address is in and up to
            # PREFETCH words before its first byte leaves the pins. It fills
            # the empty FIFO at one word per clk_bus cycle, so each of the
            # first 16 words is fetched within a few cycles of the address.
            first = max(transfer.address_done,
                        valid[4 * index][1] - PREFETCH * 8 * transfer.op["period_ns"] * 1e3)
            last = valid[4 * index + 3][1]
            if index < 16:
                last = min(last, transfer.address_done + (FETCH_CYCLES + index) * BUS_PS)
            yield stream, (offset % 64) // 4, value, first, last

    def check_read(self, transfer, valid):
        if not hasattr(self, "lines"):
            self.lines = {stream: self.timeline(stream) for stream in "ab"}
        name = self.host.label(transfer)
        running = {"a": [], "b": []}
        for stream, lane, value, first, last in self.words_of(transfer, valid):
            self.words_read += 1
            label = f"{name}: CAL_{stream.upper()}_LANE {lane} 0x{value:08x}"
            states = self.lines[stream].allowed(first, last)

            # A lane with edge taps may end with any word that their verdicts give
            finals = self.expected[stream]["lanes"][lane]["words"]
            allowed = []
            if ZERO in states or self.bus_reset_near(first, last):
                allowed.append(("reset", {0}))
            if ENDED in states:
                allowed.append(("ended", set(finals)))
            for state in states:
                if isinstance(state, tuple):
                    allowed.append(("running", set().union(*(self.running_words(final, last - state[1])
                                                             for final in finals))))
            if any(value in words for _, words in allowed):
                self.words_compared += 1
                if len(finals) > 1 and any(words != {0} for _, words in allowed):
                    self.words_open += 1
                if value == 0 and "reset" in [kind for kind, _ in allowed]:
                    self.words_reset += 1
                if [kind for kind, _ in allowed] == ["running"]:
                    self.words_running += 1
                    running[stream].append((lane, value))
                continue
            kinds = " or ".join(kind for kind, _ in allowed)
            self.fail(f"{label} does not fit the calibration {kinds} "
                      f"({self.describe(value, finals[0])})")
        for stream, words in running.items():
            self.check_order(name, stream, words)
            if words:
                swept = sum(C.unpack(value)["swept"] for _, value in words)
                aligned = sum(C.unpack(value)["align_done"] for _, value in words)
                self.note(f"{name}: stream {stream.upper()} read while calibrating, {swept} of "
                          f"{len(words)} lanes swept, {aligned} aligned")

    def running_words(self, final, since_clear):
        # While a calibration runs a word is zero until its lane's sweep is
        # judged, then holds its eye fields, then its alignment too
        if since_clear < self.first_lane_ps:
            return {0}
        swept = final & C.EYE_MASK
        aligned = final & (C.EYE_MASK | C.ALIGN_MASK)
        words = {0, swept}
        if C.unpack(final)["align_done"]:
            words.add(aligned)
        return words

    def check_order(self, name, stream, words):
        # Lanes are swept in turn and aligned only once every lane is swept
        swept = [lane for lane, value in words if C.unpack(value)["swept"]]
        unswept = [lane for lane, value in words if not C.unpack(value)["swept"]]
        if swept and unswept and min(unswept) < max(swept):
            self.fail(f"{name}: stream {stream.upper()} lane {max(swept)} swept before lane "
                      f"{min(unswept)}")
        aligned = [lane for lane, value in words if C.unpack(value)["align_done"]]
        if aligned and unswept:
            self.fail(f"{name}: stream {stream.upper()} lane {aligned[0]} aligned while lane "
                      f"{unswept[0]} is not swept")

    @staticmethod
    def describe(value, final):
        got, want = C.unpack(value), C.unpack(final)
        fields = [f"{key} {got[key]}/{want[key]}" for key in got if got[key] != want[key]]
        return "read/final: " + ", ".join(fields) if fields else "equal to the final word"

    # ------------------------------------------------------------------------
    # Calibration time
    # ------------------------------------------------------------------------
    def check_time(self):
        # Stream clock cycles from the engine's load to calibrated or
        # cal_error, against the count of its steps for the lane settings
        control = self.main.logs.control
        timed = 0
        for stream in "ab":
            info = self.main.expect["streams"][stream]
            clock = StreamTiming(info["bit_start"], info["bit_period"], info["wander_amp"],
                                 info["wander_len"])
            loads = [float(c[0]) for c in control if c[1] == f"cal_load_{stream}"]
            resets = self.host.resets[f"rst_{stream}"].rises()
            lanes = self.expected[stream]["lanes"]
            if any(len(lane["words"]) > 1 for lane in lanes):
                self.fail(f"stream {stream.upper()}: edge taps leave the calibration time open")
                continue
            counted = C.calibration_cycles(lanes, self.dwell)
            bound = C.calibration_bound(self.dwell)
            for end in self.ends(stream):
                start = [t for t in loads if t < end]
                if not start or any(start[-1] < t < end for t in resets):
                    continue
                # The engine spends one idle cycle before its load
                cycles = round((clock.index_at(end) - clock.index_at(start[-1])) / 4) + 1
                period = 4 * info["bit_period"]
                timed += 1
                self.note(f"stream {stream.upper()}: calibration of {cycles:,} cycles "
                          f"({cycles * period / 1e9:.3f} ms at {1e6 / period:.3f} MHz), counted "
                          f"{counted:,} for the lane settings, bound {bound:,} at CAL_DWELL "
                          f"{self.dwell}")
                if cycles != counted:
                    self.fail(f"stream {stream.upper()}: calibration took {cycles:,} cycles, the "
                              f"lane settings give {counted:,}")
                if cycles > bound:
                    self.fail(f"stream {stream.upper()}: calibration took {cycles:,} cycles, more "
                              f"than the bound of {bound:,}")
        if not timed:
            self.fail("no calibration ran from its load to its end without a reset")

    # ------------------------------------------------------------------------
    def summary(self):
        for stream in self.expected:
            if self.problem_lanes[stream]:
                self.note(f"stream {stream.upper()}: lanes {self.problem_lanes[stream]} have taps "
                          f"on the edge of the eye and are compared with each word their "
                          f"verdicts give")
        if self.main.checks.get("calibration_results"):
            for stream in self.expected:
                if self.problem_lanes[stream]:
                    self.fail(f"stream {stream.upper()}: the lane settings leave lanes "
                              f"{self.problem_lanes[stream]} open "
                              f"({self.expected[stream]['lanes'][self.problem_lanes[stream][0]]['problems'][0]})")
            if self.words_compared == 0:
                self.fail("no calibration result word was compared")
        if self.words_read:
            self.note(f"calibration results: {self.words_read} words read, {self.words_compared} "
                      f"equal to an expected word ({self.words_running} while a calibration ran, "
                      f"{self.words_reset} zero in or after a reset, {self.words_open} of lanes with "
                      f"edge taps)")
