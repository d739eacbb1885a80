# ----------------------------------------------------------------------------
# host_check.py  Host port checks for tb/check.py
# ----------------------------------------------------------------------------
# Reads <folder>/stim/host.json and <folder>/log/host.txt. Register values
# are held as timelines of exact changes, each with the latency within
# which the host may still see the value before it.

import json
import math
import os
from dataclasses import dataclass, field

import cal_check
import host_map as H
from host_map import P

LATENCY_CROSS  = 1.0e6    # a change in clk_sys or clk_a reaching a host read
LATENCY_LOSS   = 2.5e6    # clock stop or wrong frequency to its loss flag
LATENCY_RESUME = 5.0e6    # clock return to live and ready again
LATENCY_READY  = 1.5e6    # domain reset release to its crossings unblocked
SETTLE_WRITE   = 1.0e6    # a write this close to a reset edge may or may not be taken
READ_LIMIT_PS  = 5e9      # the 5 ms limit of a whole sweep's readout
OVERWRITE_NEAR = 0.3e6    # completion this close to a release or clk_sys reset may go either way
CAL_EARLY      = 0.5e6    # a restarted calibration against its whole time
CAL_LATE       = 2.0e6
HOLD_TAKEN     = 0.2e6    # SOFT_RESET write to the stream domain's reset, either edge
STARTUP_MIN    = 56 * 1e6 / 90.0    # capture start-up, three steps of 8 and 32 cycles
STARTUP_MAX    = 0.76e6   # clock return to the domain's release, the start-up included
STARTUP_COVER  = 40 * 1e6 / 90.0    # a return just before the divider release, 8 and 32 cycles

# Soft-reset paths from the SCK edge of the eighth data nibble (interface, section 4.7)
HOLD_SET        = (89e3, 133e3)
SYS_RELEASE     = (111e3, 156e3)
STREAM_RELEASE  = (108e3, 161e3)
STARTUP_RELEASE = (719e3, 772e3)
HOLD_REACH      = 133e3         # nibble edge to the hold at the sequencers, 2 clk_sys edges
SYS_PERIOD      = 1e6 / 90.0
SETTLE_CYCLES   = 32
RELEASE_AFTER_RUNNING = 60e3    # settling end to the domain's release, request flop and 2 edges
CAL_LANE_SLACK  = 1e6           # lane 0 of a restarted calibration against that of power-on

# Sequencer phases of reset_ctrl
PHASE_HELD, PHASE_SETTLING, PHASE_RUNNING = 0, 4, 5

# Domains that STATUS bits come from, clk_sys where not listed
STATUS_OWNERS = {"ready_a": ("sys", "a"), "ready_b": ("sys", "a", "b"), "live_b": ("sys", "a", "b"),
                 "calibrated_a": ("a",), "cal_error_a": ("a",), "calibrated_b": ("a", "b"),
                 "cal_error_b": ("a", "b")}


class CheckError(Exception):
    pass

# ============================================================================
# Host log
# ============================================================================

@dataclass
class Transfer:
    op:           dict
    attempt:      int
    start:        float
    end:          float = None
    edges:        int = 0
    address_done: float = -1.0
    last_rise:    float = -1.0
    ready:        int = None
    ready_time:   float = None
    data:         list = field(default_factory=list)
    nibble:       int = None
    errors:       list = field(default_factory=list)

    @property
    def kind(self):
        return self.op["kind"]

    @property
    def complete_write(self):
        return self.kind == H.KIND_WRITE and self.edges >= H.WRITE_EDGES


class HostLog:

    def __init__(self, folder):
        path = os.path.join(folder, "stim", "host.json")
        self.ops = []
        if os.path.exists(path):
            with open(path) as handle:
                self.ops = json.load(handle)
        by_id = {op["id"]: op for op in self.ops}
        self.transfers = []
        self.irq = []
        self.publishes = []
        self.host_buffer = []
        self.timeouts = []
        self.done = None
        path = os.path.join(folder, "log", "host.txt")
        if not os.path.exists(path):
            raise CheckError(f"missing log {path}")
        current = {}
        with open(path) as handle:
            for line in handle:
                f = line.split()
                if not f:
                    continue
                tag = f[0]
                if tag == "start":
                    transfer = Transfer(op=by_id[int(f[1])], attempt=int(f[2]), start=float(f[3]))
                    current[(int(f[1]), int(f[2]))] = transfer
                    self.transfers.append(transfer)
                elif tag in ("ready", "byte", "nibble", "end", "error"):
                    transfer = current[(int(f[1]), int(f[2]))]
                    if tag == "ready":
                        transfer.ready, transfer.ready_time = int(f[3], 16), float(f[4])
                    elif tag == "byte":
                        transfer.data.append((int(f[4], 16), float(f[5])))
                    elif tag == "nibble":
                        transfer.nibble = int(f[4], 16)
                    elif tag == "end":
                        transfer.end, transfer.edges = float(f[3]), int(f[4])
                        transfer.address_done, transfer.last_rise = float(f[5]), float(f[6])
                    else:
                        transfer.errors.append((float(f[3]), " ".join(f[4:])))
                elif tag == "irq":
                    self.irq.append((float(f[2]), int(f[1])))
                elif tag == "publish":
                    self.publishes.append(float(f[1]))
                elif tag == "host_buffer":
                    self.host_buffer.append((float(f[2]), int(f[1])))
                elif tag == "timeout":
                    self.timeouts.append((int(f[1]), float(f[2])))
                elif tag == "done":
                    self.done = float(f[1])
                elif tag == "wait":
                    pass
                else:
                    raise CheckError(f"unparsed line in host.txt: {line.strip()}")

    def transfers_of(self, op):
        return [t for t in self.transfers if t.op is op or t.op["id"] == op["id"]]

    def final(self, op):
        own = self.transfers_of(op)
        return own[-1] if own else None

# ============================================================================
# Timelines
# ============================================================================

def choices(value):
    # A value, a frozenset of possible values, or None for unknown
    if isinstance(value, frozenset):
        return set(value)
    return {value}


class Timeline:
    # Piecewise constant, each change with the latency within which the
    # previous value may still be seen. None stands for unknown, and a
    # frozenset for a value that is one of its members.

    def __init__(self, initial):
        self.points = [(-math.inf, initial, 0.0)]

    def set(self, t, value, latency=0.0):
        if t < self.points[-1][0]:
            raise CheckError("timeline change out of order")
        self.points.append((t, value, latency))

    def allowed(self, t0, t1):
        values = set()
        index = 0
        for number, (t, _, _) in enumerate(self.points):
            if t <= t0:
                index = number
        values |= choices(self.points[index][1])
        back = index
        while back > 0 and self.points[back][0] + self.points[back][2] > t0:
            values |= choices(self.points[back - 1][1])
            back -= 1
        for t, value, _ in self.points[index + 1:]:
            if t > t1:
                break
            values |= choices(value)
        return values


class Levels:
    # A logged signal level as a list of (time, level) changes

    def __init__(self, changes, initial=0):
        self.changes = sorted(changes)
        self.initial = initial

    def at(self, t):
        level = self.initial
        for when, value in self.changes:
            if when > t:
                break
            level = value
        return level

    def high_during(self, t0, t1):
        return self.at(t0) == 1 or any(t0 <= t <= t1 and v == 1 for t, v in self.changes)

    def high_throughout(self, t0, t1):
        return self.at(t0) == 1 and not any(t0 <= t <= t1 and v == 0 for t, v in self.changes)

    def rises(self):
        return [t for t, v in self.changes if v == 1]

    def falls(self):
        return [t for t, v in self.changes if v == 0]

# ============================================================================
# Checker
# ============================================================================

class HostChecker:

    def __init__(self, checker, log):
        self.main = checker
        self.log = log
        self.fail = checker.fail
        self.note = checker.note
        self.payload = checker.expect["payload_ps"]
        control = checker.logs.control
        self.resets = {name: Levels([(float(c[0]), int(c[2])) for c in control if c[1] == name])
                       for name in ("rst_a", "rst_b", "rst_sys", "rst_bus")}
        self.board = Levels([(float(c[0]), int(c[2])) for c in control if c[1] == "board_rst_n"],
                            initial=1)
        self.calibrated = {s: Levels([(float(c[0]), int(c[2])) for c in control if c[1] == f"cal_{s}"])
                           for s in "ab"}
        self.cal_error = {s: Levels([(float(c[0]), int(c[2])) for c in control
                                     if c[1] == f"cal_err_{s}"]) for s in "ab"}
        self.reads_by_label = {}
        self.register_checks = {}

    # ------------------------------------------------------------------------
    # Reset state
    # ------------------------------------------------------------------------
    def in_reset(self, domain, t0, t1=None):
        # Logic of the domain held in reset at any time in [t0, t1]
        t1 = t0 if t1 is None else t1
        if self.board.at(t0) == 0 or any(t0 <= t <= t1 for t in self.board.falls()):
            return True
        return self.resets[f"rst_{domain}"].high_during(t0, t1)

    def board_low(self, t0, t1):
        # Board reset, or the power-on reset before the PLL first locks
        falls = self.resets["rst_bus"].falls()
        if not falls or t0 < falls[0]:
            return True
        return self.board.at(t0) == 0 or any(t0 <= t <= t1 for t in self.board.falls())

    def reset_near(self, domain, t, before, after=0.0):
        levels = self.resets[f"rst_{domain}"]
        edges = [when for when, _ in levels.changes] + [when for when, _ in self.board.changes]
        return self.in_reset(domain, t) or any(t - before <= e <= t + after for e in edges)

    def write_fate(self, transfer):
        # taken, refused (counted or not) or unknown, for a write transfer
        op = transfer.op
        if not transfer.complete_write:
            return "cut"
        toggle = transfer.last_rise
        if self.reset_near("bus", toggle, SETTLE_WRITE, 0.3e6):
            return "dropped" if self.in_reset("bus", toggle) and \
                not self.reset_near("bus", toggle, 0.3e6, 0.3e6) else "unknown"
        name = H.NAMES.get(op["address"] & ~3)
        domain = self.write_domain(name, op["data"])
        if domain is None:
            return "taken"
        if self.reset_near(domain, toggle, SETTLE_WRITE, SETTLE_WRITE):
            if self.resets[f"rst_{domain}"].high_throughout(toggle - SETTLE_WRITE, toggle + SETTLE_WRITE):
                return "refused"
            return "unknown"
        return "taken"

    def slot_count_at(self, t):
        # Slot count taken by a sweep start at t: the reset value, or the last
        # SLOT_COUNT write taken at least 1 us before, as the scheduler clamps it
        value = self.main.expect["slots"]
        events = [(when, "reset", None) for when in self.resets["rst_sys"].rises()]
        events += [(when, "reset", None) for when in self.board.falls()]
        events += [(transfer.end, "write", transfer) for transfer in self.log.transfers
                   if transfer.complete_write and
                   transfer.op["address"] == H.REGISTERS["SLOT_COUNT"]]
        for when, kind, transfer in sorted(events, key=lambda event: event[0]):
            if when + 1e6 > t:
                break
            if kind == "reset":
                value = self.main.expect["slots"]
            elif self.write_fate(transfer) == "taken":
                value = transfer.op["data"] & 0xFF
        return min(max(value, 1), P.SLOTS_MAX)

    @staticmethod
    def write_domain(name, data):
        if name in ("SLOT_COUNT", "ECC_INJECT"):
            return "sys"
        if name == "CONTROL":
            if data & H.CONTROL_CALIBRATE_A:
                return "a"
            if data & H.CONTROL_CALIBRATE_B:
                return "b"
            return "sys"
        return None

    # ------------------------------------------------------------------------
    # Register timelines
    # ------------------------------------------------------------------------
    def build_timelines(self):
        main = self.main
        slot_reset = main.expect["slots"]
        names = H.REGISTERS
        self.lines = {name: Timeline(None) for name in names}
        self.status = {bit: Timeline(None) for bit in H.STATUS_BITS}
        self.irq_expected = Timeline(None)
        self.holder = Timeline(None)
        state = {}
        status = {}

        def power_on():
            state.update({name: 0 for name in names})
            state["ID"] = H.ID_VALUE
            state["IRQ_MASK"] = 1
            state["SLOT_COUNT"] = slot_reset
            state["HOST_SWEEP"] = None
            state["CONTROL"] = None
            for name in ("FRAMES_EXTRA", "FRAMES_DROPPED", "RECORDS_LOST", "RECORDS_UNMATCHED",
                         "EXTRA_A", "EXTRA_B", "UNASSIGNED_A", "UNASSIGNED_B",
                         "WINDOW_OVERFLOW_A", "WINDOW_OVERFLOW_B",
                         "RECORD_DROP_A", "RECORD_DROP_B", "UNSTAMPED", "SLIPS_B", "RESTARTS",
                         "ECC_CORRECTED", "ECC_UNCORRECTABLE", "CLOCK_EDGES"):
                state[name] = None
            status.update({bit: None for bit in H.STATUS_BITS})
            status.update(loss_a=0, loss_b=0, host_holds=0, cal_error_a=0, cal_error_b=0)
            state["_publishes"] = 0

        events = []
        for when, level in self.board.changes:
            events.append((when, 0, "board", level))
        for name, levels in self.resets.items():
            for when, level in levels.changes:
                events.append((when, 1, name, level))
        for when in self.log.publishes:
            events.append((when, 2, "publish", None))
        for transfer in self.log.transfers:
            if transfer.kind == H.KIND_WRITE and transfer.end is not None:
                events.append((transfer.end, 3, "write", transfer))
            if self.reads_double_error(transfer):
                events.append((transfer.start, 3, "ecc_double", transfer))
        for s, stream in enumerate("ab"):
            for number, (begin, end) in enumerate(main.expect["streams"][stream]["stops"]):
                events.append((begin, 4, "loss", s))
                events.append((end, 4, "return", s))
        for when in self.inject_landings:
            events.append((when, 5, "inject_done", None))
        for sweep in main.sweeps:
            if sweep["aborted"]:
                later = [s["start"] for s in main.sweeps if s["start"] > sweep["start"]]
                if later:
                    events.append((min(later), 6, "abort", None))
        for when, stream in self.detection_times():
            events.append((when, 7, "detect", stream))
        for overwrite in self.overwrites():
            events.append((overwrite["time"], 6, "overwrite", overwrite["near"]))
        events.sort(key=lambda event: (event[0], event[1]))

        power_on()
        down = {"a": False, "b": False}

        def emit(t, latency, names_changed=None, bits=None):
            for name in names_changed or []:
                self.lines[name].set(t, state[name], latency)
            for bit in bits or []:
                self.status[bit].set(t, status[bit], latency)
            self.irq_expected.set(t, irq_level(), latency)

        def irq_level():
            if state["_bus_reset"]:
                return 0
            if state["IRQ_STATUS"] is None or state["IRQ_MASK"] is None:
                return None
            levels = {int(state["IRQ_STATUS"] & mask != 0) for mask in choices(state["IRQ_MASK"])}
            return levels.pop() if len(levels) == 1 else frozenset(levels)

        state["_bus_reset"] = True
        all_bits = list(H.STATUS_BITS)
        for t, _, kind, value in events:
            if kind == "board":
                if value == 0:
                    power_on()
                    state["_bus_reset"] = True
                    for bit in ("ready_sys", "ready_a", "ready_b"):
                        status[bit] = 0
                    emit(t, 0.0, list(names), all_bits)
                continue
            if kind.startswith("rst_"):
                domain = kind[4:]
                ready_bit = {"sys": "ready_sys", "a": "ready_a", "b": "ready_b"}.get(domain)
                if value == 1:
                    if domain == "bus":
                        state["_bus_reset"] = True
                        if self.board.at(t) == 1 and state["BUS_RESETS"] is not None:
                            state["BUS_RESETS"] = (state["BUS_RESETS"] + 1) & 0xFFFF
                        for name in ("IRQ_STATUS", "WRITES_REFUSED", "ECC_CORRECTED",
                                     "ECC_UNCORRECTABLE"):
                            state[name] = 0
                        state["IRQ_MASK"] = 1
                        emit(t, 0.0, ["IRQ_STATUS", "IRQ_MASK", "WRITES_REFUSED", "BUS_RESETS",
                                      "ECC_CORRECTED", "ECC_UNCORRECTABLE"])
                    elif domain == "sys":
                        state["SLOT_COUNT"] = slot_reset
                        state["_publishes"] = 0
                        for name in ("SWEEPS_ABORTED", "SWEEPS_OVERWRITTEN", "ECC_INJECT"):
                            state[name] = 0
                        # Not fixed by the documents for a clk_sys reset alone
                        for name in ("HOST_SWEEP", "CLOCK_LOSSES", "BUS_RESETS"):
                            state[name] = None
                        status["loss_a"] = status["loss_b"] = None
                        status[ready_bit] = 0
                        emit(t, LATENCY_CROSS, ["SLOT_COUNT", "SWEEPS_ABORTED", "SWEEPS_OVERWRITTEN",
                                                "ECC_INJECT", "HOST_SWEEP", "CLOCK_LOSSES",
                                                "BUS_RESETS"],
                             [ready_bit, "loss_a", "loss_b"])
                    elif domain == "a":
                        state["DETECTIONS_A"] = state["DETECTIONS_B"] = 0
                        status[ready_bit] = 0
                        emit(t, LATENCY_CROSS, ["DETECTIONS_A", "DETECTIONS_B"], [ready_bit])
                    else:
                        status[ready_bit] = 0
                        emit(t, LATENCY_CROSS, [], [ready_bit])
                else:
                    if domain == "bus":
                        state["_bus_reset"] = False
                        emit(t, 0.0)
                    elif ready_bit and self.board.at(t) == 1:
                        status[ready_bit] = 1
                        changed = [ready_bit]
                        if domain in down and not down[domain]:
                            status[f"live_{domain}"] = 1
                            changed.append(f"live_{domain}")
                        emit(t, LATENCY_RESUME, [], changed)
                continue
            if kind == "publish":
                state["_publishes"] += 1
                sweep = self.published_sweep(t)
                state["HOST_SWEEP"] = None if sweep is None else \
                    sweep["tag"] | sweep["slot_count"] << 8 | (state["_publishes"] & 0xFFFF) << 16
                if state["IRQ_STATUS"] is not None:
                    state["IRQ_STATUS"] |= H.IRQ_PUBLISH
                status["host_holds"] = 1
                self.holder.set(t, sweep["number"] if sweep else None, LATENCY_CROSS)
                emit(t, LATENCY_CROSS, ["HOST_SWEEP", "IRQ_STATUS"], ["host_holds"])
                continue
            if kind == "write":
                transfer = value
                fate = self.write_fate(transfer)
                transfer.fate = fate
                name = H.NAMES.get(transfer.op["address"] & ~3)
                data = transfer.op["data"]
                if fate == "refused":
                    if state["WRITES_REFUSED"] is not None:
                        state["WRITES_REFUSED"] += 1
                    emit(t, 0.0, ["WRITES_REFUSED"])
                    continue
                if fate in ("cut", "dropped") or name is None:
                    continue
                if fate == "unknown":
                    state["WRITES_REFUSED"] = None
                    if name in ("SLOT_COUNT", "IRQ_MASK") and state[name] is not None:
                        new = data & (0xFF if name == "SLOT_COUNT" else 0xF)
                        state[name] = frozenset(choices(state[name]) | {new})
                    elif name in ("ECC_INJECT", "SOFT_RESET", "IRQ_STATUS"):
                        state[name] = None
                    if name == "CONTROL":
                        state["IRQ_STATUS"] = None
                        status["host_holds"] = status["loss_a"] = status["loss_b"] = None
                    emit(t, 0.0, ["WRITES_REFUSED", name, "IRQ_STATUS"],
                         ["host_holds", "loss_a", "loss_b"])
                    continue
                if name == "SLOT_COUNT":
                    state[name] = data & 0xFF
                    emit(t, LATENCY_CROSS, [name])
                elif name == "IRQ_MASK":
                    state[name] = data & 0xF
                    emit(t, 0.0, [name])
                elif name == "IRQ_STATUS":
                    if state[name] is not None:
                        state[name] &= ~data & 0xF
                    emit(t, 0.0, [name])
                elif name == "SOFT_RESET":
                    state[name] = data & 0x7
                    emit(t, 0.0, [name])
                elif name == "ECC_INJECT":
                    armed = 1 if data & 0x8080 else 0
                    state[name] = data & 0x3FFFF | armed << 31
                    emit(t, LATENCY_CROSS, [name])
                elif name == "CONTROL":
                    bits = []
                    if data & H.CONTROL_RELEASE:
                        if state["IRQ_STATUS"] is not None:
                            state["IRQ_STATUS"] &= ~H.IRQ_PUBLISH
                        status["host_holds"] = 0
                        bits.append("host_holds")
                    if data & H.CONTROL_CLEAR_LOSS:
                        status["loss_a"] = status["loss_b"] = 0
                        bits += ["loss_a", "loss_b"]
                    # The release clears the interrupt in clk_bus at once
                    emit(t, 0.0, ["IRQ_STATUS"])
                    emit(t, LATENCY_CROSS, [], bits)
                continue
            if kind == "ecc_double":
                if state["IRQ_STATUS"] is not None:
                    state["IRQ_STATUS"] |= H.IRQ_ECC
                emit(t, value.end - t + 0.5e6, ["IRQ_STATUS"])
                continue
            if kind in ("loss", "return"):
                stream = "ab"[value]
                live = f"live_{stream}"
                if kind == "loss":
                    down[stream] = True
                    if state["CLOCK_LOSSES"] is not None:
                        state["CLOCK_LOSSES"] += 1 << (8 * value)
                    if state["IRQ_STATUS"] is not None:
                        state["IRQ_STATUS"] |= H.IRQ_LOSS_A << value
                    status[f"loss_{stream}"] = 1
                    status[live] = 0
                    emit(t, LATENCY_LOSS, ["CLOCK_LOSSES", "IRQ_STATUS"], [f"loss_{stream}", live])
                else:
                    down[stream] = False
                    status[live] = 1
                    emit(t, LATENCY_RESUME, [], [live])
                continue
            if kind == "inject_done":
                if state["ECC_INJECT"] is not None:
                    state["ECC_INJECT"] &= 0x3FFFF
                emit(t, LATENCY_CROSS, ["ECC_INJECT"])
                continue
            if kind == "abort":
                if state["SWEEPS_ABORTED"] is not None:
                    state["SWEEPS_ABORTED"] = (state["SWEEPS_ABORTED"] + 1) & 0xFFFF
                emit(t, LATENCY_CROSS, ["SWEEPS_ABORTED"])
                continue
            if kind == "overwrite":
                count = state["SWEEPS_OVERWRITTEN"]
                if count is not None:
                    counts = {(v + 1) & 0xFFFF for v in choices(count)}
                    if value:
                        counts |= choices(count)
                    state["SWEEPS_OVERWRITTEN"] = counts.pop() if len(counts) == 1 else \
                        frozenset(counts)
                emit(t, LATENCY_CROSS, ["SWEEPS_OVERWRITTEN"])
                continue
            if kind == "detect":
                name = f"DETECTIONS_{'AB'[value]}"
                if state[name] is not None:
                    state[name] = min(0xFFFF, state[name] + 1)
                emit(t, LATENCY_CROSS, [name])
                continue

    def reads_double_error(self, transfer):
        # A ready read that takes either half of a table word planted with two
        # flipped bits, in the sweep that the host buffer holds. Both halves
        # come from one fetch, so a read that starts on the high half counts.
        if transfer.kind != H.KIND_READ or transfer.ready != H.READY or transfer.end is None:
            return False
        first = transfer.op["address"] & ~3
        last = first + len(transfer.data)
        publishes = [t for t in self.log.publishes if t < transfer.start]
        holder = self.published_sweep(publishes[-1]) if publishes else None
        for planted in self.injections:
            if len(planted["bits"]) != 2 or planted["owner"] is None or holder is None or \
                    planted["owner"][0] != holder["number"]:
                continue
            address = H.TABLE_BASE + H.ENTRY_BYTES * planted["owner"][1] + 8 * planted["word"]
            if any(first <= place < last for place in (address, address + 4)):
                return True
        return False

    def detection_times(self):
        return [(t, stream) for t, stream, _, _, _ in self.main.logs.detect]

    def published_sweep(self, t):
        # The sweep that the last publish up to t handed over
        found = None
        for when, sweep in self.handovers():
            if when <= t:
                found = sweep
        return found

    def overwrites(self):
        self.handovers()
        return self.overwrite_list

    def note_overwrites(self):
        for overwrite in self.overwrites():
            case = "a hand-over ran" if overwrite["handover"] else "the host held its buffer"
            either = ", within 0.3 us of a release or reset, so either count" \
                if overwrite["near"] else ""
            self.note(f"sweep {overwrite['sweep']['number']} completed at "
                      f"{overwrite['time'] / 1e6:.3f} us while {case}: SWEEPS_OVERWRITTEN "
                      f"+1{either}")

    def handovers(self):
        # Each publish with the sweep it hands over, by the ownership rules of
        # the Sweep Detector Specification, section 6.4. A sweep that completes
        # while a hand-over runs waits like one that finds the host holding,
        # so the newest complete sweep is not always the one published. Every
        # sweep that waits is counted in SWEEPS_OVERWRITTEN (overwrite_list).
        if getattr(self, "handover_list", None) is not None:
            return self.handover_list
        events = []
        for sweep in self.main.sweeps:
            events.append((sweep["start"], 1, "start", sweep))
            if sweep["complete"] and not sweep["aborted"] and sweep["slots"]:
                events.append((sweep["slots"][-1]["time"], 2, "complete", sweep))
        for transfer in self.log.transfers:
            op = transfer.op
            if transfer.complete_write and op["address"] & ~3 == H.REGISTERS["CONTROL"] and \
                    op["data"] & H.CONTROL_RELEASE and self.write_fate(transfer) == "taken":
                events.append((transfer.end, 3, "release", None))
        events += [(when, 0, "publish", None) for when in self.log.publishes]
        events += [(when, 4, "reset", None) for when in self.resets["rst_sys"].rises()]
        events += [(when, 4, "power_on", None) for when in self.board.falls()]
        events.sort(key=lambda event: event[:2])

        self.handover_list = []
        self.overwrite_list = []
        edges = [when for when, _, kind, _ in events if kind in ("release", "reset", "power_on")]
        edges += self.resets["rst_sys"].falls() + self.board.rises()
        released, running, waiting = True, None, None
        for when, _, kind, sweep in events:
            if kind == "start" and waiting is not None:
                waiting = None
            elif kind == "complete":
                if released and running is None:
                    running, released = sweep, False
                else:
                    waiting = sweep
                    self.overwrite_list.append(dict(
                        time=when, sweep=sweep, handover=running is not None,
                        near=any(abs(when - edge) < OVERWRITE_NEAR for edge in edges)))
            elif kind == "release" and running is None and not released:
                if waiting is not None:
                    running, waiting = waiting, None
                else:
                    released = True
            elif kind == "publish":
                if running is None:
                    self.note(f"publish at {when / 1e6:.3f} us with no hand-over the ownership "
                              f"rules start")
                self.handover_list.append((when, running))
                running = None
            elif kind == "reset":
                released = released or running is not None
                running, waiting = None, None
            elif kind == "power_on":
                released, running, waiting = True, None, None
        return self.handover_list

    # ------------------------------------------------------------------------
    # Calibration requests
    # ------------------------------------------------------------------------
    def request_fate(self, transfer, stream):
        # The fate of the calibration part of a CONTROL write for one stream
        toggle = transfer.last_rise
        if self.reset_near("bus", toggle, SETTLE_WRITE, 0.3e6):
            return "unknown"
        if self.reset_near(stream, toggle, SETTLE_WRITE, SETTLE_WRITE):
            if self.resets[f"rst_{stream}"].high_throughout(toggle - SETTLE_WRITE,
                                                            toggle + SETTLE_WRITE):
                return "refused"
            return "unknown"
        return "taken"

    def check_calibrations(self):
        # An accepted request starts the stream's calibration again, and
        # nothing else does. A request that finds the calibration running
        # starts it again from the first lane, so that run then ends its whole
        # time after the later request.
        for s, stream in enumerate("ab"):
            bit = (H.CONTROL_CALIBRATE_A, H.CONTROL_CALIBRATE_B)[s]
            causes, accepted = [], []
            for transfer in self.log.transfers:
                op = transfer.op
                if op["kind"] != H.KIND_WRITE or op["address"] & ~3 != H.REGISTERS["CONTROL"] or \
                        not transfer.complete_write or not op["data"] & bit:
                    continue
                fate = self.request_fate(transfer, stream)
                if fate != "refused":
                    causes.append(transfer.end)
                if fate == "taken":
                    accepted.append(transfer.end)
            reruns = self.main.calibration_reruns(stream)
            for fall, rise in reruns:
                if not any(0 <= fall - t <= LATENCY_CROSS for t in causes):
                    self.fail(f"stream {stream.upper()}: calibration started again at "
                              f"{fall / 1e6:.3f} us without a host request")
            runs = self.calibration_runs(stream, reruns, accepted)
            for t in accepted:
                if any(begin < t < end and t != cause for begin, end, cause, _ in runs):
                    continue
                started = [(fall, rise) for fall, rise in reruns if 0 <= fall - t <= LATENCY_CROSS]
                if not started:
                    self.fail(f"stream {stream.upper()}: calibration request at {t / 1e6:.3f} us "
                              f"was accepted but no calibration started")
                    continue
                fall, rise = started[0]
                took = "still running at the end" if rise == math.inf else \
                    f"calibrated again after {(rise - fall) / 1e6:.1f} us"
                self.note(f"stream {stream.upper()}: calibration request at {t / 1e6:.3f} us "
                          f"started at {fall / 1e6:.3f} us, {took}")
            self.check_restarts_of_calibration(stream, runs, accepted)

    def calibration_runs(self, stream, reruns, accepted):
        # Each calibration as (begin, end, cause, requested): from the stream
        # domain's first release after a board reset, or from the accepted
        # request that lowered the calibrated level, to the level's rise
        levels = self.calibrated[stream]
        releases = self.resets[f"rst_{stream}"].falls()
        runs = []
        starts = set()
        for board in [-math.inf] + self.board.rises():
            first = [t for t in releases if t > board]
            if not first or first[0] in starts or levels.at(first[0]) == 1:
                continue
            starts.add(first[0])
            rise = [t for t in levels.rises() if t > first[0]]
            runs.append((first[0], rise[0] if rise else math.inf, None, False))
        for fall, rise in reruns:
            cause = [t for t in accepted if 0 <= fall - t <= LATENCY_CROSS]
            if cause:
                runs.append((cause[-1], rise, cause[-1], True))
        return runs

    def check_restarts_of_calibration(self, stream, runs, accepted):
        # The whole time of a calibration is taken from the runs of the same
        # stream that no request restarted
        label = f"stream {stream.upper()}"
        whole = [end - begin for begin, end, cause, _ in runs if end != math.inf and
                 not any(begin < t < end and t != cause for t in accepted)]
        for begin, end, cause, _ in runs:
            restarts = [t for t in accepted if begin < t < end and t != cause]
            if not restarts:
                continue
            later = max(restarts)
            if end == math.inf:
                self.fail(f"{label}: calibration restarted at {later / 1e6:.3f} us did not end "
                          f"before the run ended")
                continue
            if not whole:
                self.fail(f"{label}: calibration restarted at {later / 1e6:.3f} us, but no "
                          f"calibration of the stream ran without a restart to give its whole time")
                continue
            took = end - later
            reference = min(whole)
            self.note(f"{label}: calibration begun at {begin / 1e6:.3f} us restarted at "
                      f"{later / 1e6:.3f} us ({len(restarts)} restarts), ended "
                      f"{took / 1e6:.3f} us after it, whole time {reference / 1e6:.3f} us")
            if not reference - CAL_EARLY <= took <= reference + CAL_LATE:
                self.fail(f"{label}: calibration restarted at {later / 1e6:.3f} us ended "
                          f"{took / 1e6:.3f} us after the restart, its whole time is "
                          f"{reference / 1e6:.3f} us")

    # ------------------------------------------------------------------------
    # Stream holds and clock returns
    # ------------------------------------------------------------------------
    def stream_holds(self, bit):
        # SOFT_RESET hold intervals of one stream, from the writes taken
        holds = []
        begin = None
        writes = [t for t in self.log.transfers if t.complete_write and
                  t.op["address"] & ~3 == H.REGISTERS["SOFT_RESET"]]
        events = [(t.end, "write", t) for t in writes] + \
            [(t, "board", None) for t in self.board.falls()]
        for when, kind, transfer in sorted(events, key=lambda event: event[0]):
            if kind == "board" or self.write_fate(transfer) != "taken":
                level = 0 if kind == "board" else None
            else:
                level = (transfer.op["data"] >> bit) & 1
            if level is None:
                continue
            if level and begin is None:
                begin = when
            elif not level and begin is not None:
                holds.append((begin, when))
                begin = None
        if begin is not None:
            holds.append((begin, math.inf))
        return holds

    def check_holds(self):
        # A hold keeps the stream's domain in reset. A stopped clock that
        # returns releases it only through the capture start-up, which a hold
        # set while the clock is stopped defers until the hold is lifted.
        cases = []
        for bit, stream in enumerate("ab"):
            resets = self.resets[f"rst_{stream}"]
            info = self.main.expect["streams"][stream]
            stops = [stop for stop, mhz in zip(info["stops"], info.get("stop_mhz", [])) if not mhz]
            label = f"stream {stream.upper()}"
            # A start-up whose divider release follows the return covers the stop
            # (specification, section 9.4), so the release may come that soon
            for begin, end in stops:
                early = [t for t in resets.falls() if begin <= t < end + STARTUP_COVER]
                if early:
                    self.fail(f"{label}: domain released at {early[0] / 1e6:.4f} us, "
                              f"{(early[0] - end) / 1e3:.0f} ns after the clock returned at "
                              f"{end / 1e6:.4f} us, too soon for a start-up that releases the "
                              f"divider after the return")
            for h0, h1 in self.stream_holds(bit):
                if h1 - h0 > HOLD_TAKEN:
                    if resets.at(h0 + HOLD_TAKEN) != 1:
                        self.fail(f"{label}: domain not in reset {HOLD_TAKEN / 1e3:.0f} ns after "
                                  f"the hold written at {h0 / 1e6:.4f} us")
                    early = [t for t in resets.falls() if h0 + HOLD_TAKEN <= t <= h1]
                    if early:
                        self.fail(f"{label}: domain released at {early[0] / 1e6:.4f} us while "
                                  f"the hold of {h0 / 1e6:.4f} us was still set")
                if h1 == math.inf:
                    cases.append("held")
                    continue
                case, low, high = "alone", h1, h1 + HOLD_TAKEN
                for s0, s1 in stops:
                    if h0 < s1 and h1 > s0 and h1 >= s1:
                        case, low, high = "stop", h1 + STARTUP_MIN, h1 + HOLD_TAKEN + STARTUP_MAX
                    elif h0 < s1 and h1 > s0:
                        case = "within stop"
                        low, high = s1 + STARTUP_MIN, max(h1 + HOLD_TAKEN, s1 + STARTUP_MAX)
                    elif s1 <= h0 < s1 + STARTUP_MIN:
                        case = "start-up"
                        low = max(h1, s1 + STARTUP_MIN)
                        high = max(h1 + HOLD_TAKEN, s1 + STARTUP_MAX)
                cases.append(case)
                release = [t for t in resets.falls() if t > h1 - HOLD_TAKEN]
                if not release:
                    self.fail(f"{label}: domain never released after the hold lifted at "
                              f"{h1 / 1e6:.4f} us")
                    continue
                self.note(f"{label}: hold {h0 / 1e6:.4f} to {h1 / 1e6:.4f} us ({case}), domain "
                          f"released at {release[0] / 1e6:.4f} us, expected {low / 1e6:.4f} to "
                          f"{high / 1e6:.4f} us")
                if not low <= release[0] <= high:
                    self.fail(f"{label}: domain released at {release[0] / 1e6:.4f} us after the "
                              f"hold lifted at {h1 / 1e6:.4f} us ({case}), expected "
                              f"{low / 1e6:.4f} to {high / 1e6:.4f} us")
        wanted = self.main.checks.get("hold_cases")
        if wanted is not None and cases != wanted:
            self.fail(f"stream holds fell in the cases {cases}, the scenario is about {wanted}")

    # ------------------------------------------------------------------------
    # Hold timing and holds during a start-up or a calibration
    # ------------------------------------------------------------------------
    def trace(self, name):
        return Levels([(float(c[0]), int(c[2])) for c in self.main.logs.control if c[1] == name])

    def soft_reset_writes(self):
        # SOFT_RESET writes taken, with the register value before each
        value = 0
        writes = []
        events = [(t.last_rise, "write", t) for t in self.log.transfers if t.complete_write and
                  t.op["address"] & ~3 == H.REGISTERS["SOFT_RESET"]]
        events += [(t, "board", None) for t in self.board.falls()]
        for when, kind, transfer in sorted(events, key=lambda event: event[0]):
            if kind == "board":
                value = 0
            elif self.write_fate(transfer) == "taken":
                writes.append((when, value, transfer.op["data"] & 7))
                value = transfer.op["data"] & 7
        return writes

    def check_hold_timing(self):
        # Each hold set and lifted against the bounds of the reset table,
        # from the SCK rise of the write's eighth data nibble
        measured = 0
        for edge, before, after in self.soft_reset_writes():
            for bit, domain in enumerate(("a", "b", "sys")):
                old, new = (before >> bit) & 1, (after >> bit) & 1
                if old == new:
                    continue
                resets = self.resets[f"rst_{domain}"]
                label = f"clk_{domain} hold {'set' if new else 'lifted'} by the write of " \
                        f"{edge / 1e6:.4f} us"
                if new:
                    if resets.at(edge + HOLD_SET[0]) == 1 and \
                            not any(edge < t <= edge + HOLD_SET[0] for t in resets.rises()):
                        self.note(f"{label}: domain already in reset, not timed")
                        continue
                    case, bounds, edges = "hold set", HOLD_SET, resets.rises()
                elif domain == "sys":
                    case, bounds, edges = "clk_sys released", SYS_RELEASE, resets.falls()
                else:
                    phases = self.trace(f"phase_{domain}")
                    lost = self.trace(f"lost_{domain}")
                    held = self.trace(f"hold_in_{domain}")
                    lifted = [t for t in held.falls() if edge < t < edge + HOLD_REACH]
                    if not lifted:
                        self.fail(f"{label}: the hold never reached the sequencer")
                        continue
                    phase = phases.at(lifted[0])
                    later = [level for t, level in phases.changes if t > lifted[0]]
                    if phase != PHASE_HELD or lost.at(lifted[0]):
                        self.note(f"{label}: sequencer phase {phase}, clock lost "
                                  f"{lost.at(lifted[0])}, not timed")
                        continue
                    if later and later[0] == PHASE_RUNNING:
                        case, bounds = "stream released", STREAM_RELEASE
                    else:
                        case, bounds = "start-up after lift", STARTUP_RELEASE
                    edges = resets.falls()
                after_edge = [t - edge for t in edges if t > edge]
                if not after_edge:
                    self.fail(f"{label}: no {case} edge of rst_{domain} after it")
                    continue
                delay = after_edge[0]
                measured += 1
                self.note(f"{label}: {case} {delay / 1e3:.1f} ns after the nibble edge, bound "
                          f"{bounds[0] / 1e3:.0f} to {bounds[1] / 1e3:.0f} ns")
                if not bounds[0] <= delay <= bounds[1]:
                    self.fail(f"{label}: {case} {delay / 1e3:.1f} ns after the nibble edge, "
                              f"outside {bounds[0] / 1e3:.0f} to {bounds[1] / 1e3:.0f} ns")
        if not measured:
            self.fail("hold timing asked, but no hold was set or lifted in a timed case")

    def check_startup_holds(self):
        # A hold that reaches a sequencer during its start-up does not stop
        # it. The hold is looked at only at the end of settling, and a hold
        # lifted before then has no effect (interface, section 4.7).
        cases = []
        for stream in "ab":
            label = f"stream {stream.upper()}"
            phases = self.trace(f"phase_{stream}")
            held = self.trace(f"hold_in_{stream}")
            resets = self.resets[f"rst_{stream}"]
            for t_set in held.rises():
                phase = phases.at(t_set)
                if phase in (PHASE_HELD, PHASE_RUNNING):
                    continue
                lifts = [t for t in held.falls() if t > t_set]
                t_lift = lifts[0] if lifts else math.inf
                entry = [t for t, level in phases.changes if level == PHASE_SETTLING]
                if phase == PHASE_SETTLING:
                    entry = [t for t in entry if t <= t_set][-1:]
                else:
                    entry = [t for t in entry if t > t_set][:1]
                if not entry:
                    self.fail(f"{label}: hold at {t_set / 1e6:.4f} us in phase {phase}, "
                              f"no settling logged")
                    continue
                settle = entry[0]
                ends = [(t, level) for t, level in phases.changes if t > settle]
                if not ends:
                    self.fail(f"{label}: settling from {settle / 1e6:.4f} us never ended")
                    continue
                settle_end, next_phase = ends[0]
                where = "first 24 cycles" if phase < PHASE_SETTLING else "settling"
                lifted = "before" if t_lift < settle_end else "after"
                case = f"{where}, lifted {lifted} settling end"
                cases.append(case)
                release = [t for t in resets.falls() if t > t_set]
                release = release[0] if release else math.inf
                again = [t for t, level in phases.changes if level == 1 and t_set < t < release]
                length = settle_end - settle
                self.note(f"{label}: hold {t_set / 1e6:.4f} to {t_lift / 1e6:.4f} us ({case}), "
                          f"settling {settle / 1e6:.4f} to {settle_end / 1e6:.4f} us, then "
                          f"phase {next_phase}, released {release / 1e6:.4f} us")
                if abs(length - SETTLE_CYCLES * SYS_PERIOD) > SYS_PERIOD / 2:
                    self.fail(f"{label}: settling of {length / 1e3:.1f} ns under the hold of "
                              f"{t_set / 1e6:.4f} us, expected {SETTLE_CYCLES} cycles")
                if again:
                    self.fail(f"{label}: start-up ran again at {again[0] / 1e6:.4f} us after the "
                              f"hold of {t_set / 1e6:.4f} us")
                if lifted == "before":
                    if next_phase != PHASE_RUNNING or \
                            not 0 <= release - settle_end <= RELEASE_AFTER_RUNNING:
                        self.fail(f"{label}: hold lifted at {t_lift / 1e6:.4f} us before the "
                                  f"settling end at {settle_end / 1e6:.4f} us, but the next phase "
                                  f"is {next_phase} and the release came at {release / 1e6:.4f} us")
                elif next_phase != PHASE_HELD or release < t_lift:
                    self.fail(f"{label}: hold still set at the settling end at "
                              f"{settle_end / 1e6:.4f} us, but the next phase is {next_phase} "
                              f"and the release came at {release / 1e6:.4f} us")
        wanted = self.main.checks.get("startup_holds")
        if cases != wanted:
            self.fail(f"holds during a start-up fell in the cases {cases}, the scenario is "
                      f"about {wanted}")

    def check_calibration_holds(self):
        # A hold during a calibration cuts it short. It starts again from the
        # first lane at the release, and calibrated stays low meanwhile
        # (interface, section 2.2).
        seen = 0
        for stream in "ab":
            label = f"stream {stream.upper()}"
            held = self.trace(f"hold_in_{stream}")
            lanes = self.trace(f"cal_lane_{stream}")
            loads = self.trace(f"cal_load_{stream}").rises()
            calibrated = self.calibrated[stream]
            resets = self.resets[f"rst_{stream}"]
            first = [t for t in loads if t < (held.rises() or [math.inf])[0]]
            lane_one = [t for t in lanes.changes if first and t[0] > first[0] and t[1] == 1]
            for t_set in held.rises():
                if calibrated.at(t_set) == 1:
                    continue
                lane = lanes.at(t_set)
                lifts = [t for t in held.falls() if t > t_set]
                release = [t for t in resets.falls() if lifts and t > lifts[0]]
                if not release:
                    self.fail(f"{label}: hold at {t_set / 1e6:.4f} us during the calibration "
                              f"was never released")
                    continue
                release = release[0]
                seen += 1
                if lane == 0:
                    self.fail(f"{label}: hold at {t_set / 1e6:.4f} us found the calibration "
                              f"on lane 0, so a cut cannot be told from a restart")
                rise = [t for t in calibrated.rises() if t > t_set]
                rise = rise[0] if rise else math.inf
                restart = [t for t in loads if release <= t <= release + LATENCY_CROSS]
                if not restart:
                    self.fail(f"{label}: no calibration load within 1 us of the release at "
                              f"{release / 1e6:.4f} us")
                    continue
                lane_zero = lanes.at(restart[0])
                next_one = [t for t, level in lanes.changes if t > restart[0] and level == 1]
                if not first or not lane_one or not next_one:
                    self.fail(f"{label}: lane steps of the calibrations not logged")
                    continue
                whole_lane = lane_one[0][0] - first[0]
                took_lane = next_one[0] - restart[0]
                last_lane = [t for t, level in lanes.changes if restart[0] < t < rise and
                             level == 15]
                self.note(f"{label}: hold at {t_set / 1e6:.4f} us on lane {lane}, released "
                          f"{release / 1e6:.4f} us, calibration loaded {restart[0] / 1e6:.4f} us "
                          f"on lane {lane_zero}, lane 0 took {took_lane / 1e6:.3f} us against "
                          f"{whole_lane / 1e6:.3f} us at power-on, calibrated "
                          f"{rise / 1e6:.4f} us")
                if lane_zero != 0 or abs(took_lane - whole_lane) > CAL_LANE_SLACK:
                    self.fail(f"{label}: calibration after the release at {release / 1e6:.4f} us "
                              f"did not start again from lane 0")
                if rise == math.inf or not last_lane:
                    self.fail(f"{label}: calibration restarted at {restart[0] / 1e6:.4f} us "
                              f"did not sweep every lane and end")
        if not seen:
            self.fail("calibration holds asked, but no hold fell in a calibration")

    # ------------------------------------------------------------------------
    # Planted ECC errors
    # ------------------------------------------------------------------------
    def find_injections(self):
        # ECC_INJECT holds one injection. A write with an enable arms it or
        # replaces the armed one, a write with neither enable and a clk_sys
        # reset disarm it, and the first table write of its word index after
        # arming plants it.
        self.injections = []
        self.inject_landings = []
        table = self.main.logs.table
        events = []
        for transfer in self.log.transfers:
            op = transfer.op
            if op["kind"] != H.KIND_WRITE or op["address"] & ~3 != H.REGISTERS["ECC_INJECT"] or \
                    not transfer.complete_write:
                continue
            fate = self.write_fate(transfer)
            if fate == "unknown":
                self.fail(f"ECC_INJECT write at {transfer.end / 1e6:.3f} us: too close to a reset "
                          f"to tell whether it was taken")
            if fate == "taken":
                events.append((transfer.end, "write", op["data"]))
        events += [(when, "reset", None) for when in self.resets["rst_sys"].rises()]
        events += [(when, "reset", None) for when in self.board.falls()]
        events.sort(key=lambda event: event[0])
        events.append((math.inf, "end", None))

        armed = None
        for when, kind, data in events:
            if armed is not None:
                later = [(t, address, value) for t, address, value in table
                         if t > armed["time"] and address & 3 == armed["word"]]
                hit = later[0] if later else None
                if hit is None and kind == "end":
                    self.fail(f"ECC_INJECT write at {armed['time'] / 1e6:.3f} us: no table word "
                              f"{armed['word']} written afterwards")
                elif hit is not None and hit[0] - armed["time"] < SETTLE_WRITE:
                    self.fail(f"ECC_INJECT write at {armed['time'] / 1e6:.3f} us: table word "
                              f"{armed['word']} written {(hit[0] - armed['time']) / 1e3:.0f} ns "
                              f"later, too close to tell whether it was planted")
                elif hit is not None and hit[0] < when:
                    self.plant_injection(armed, hit)
                elif hit is not None and kind == "write" and hit[0] - when < SETTLE_WRITE:
                    self.fail(f"ECC_INJECT write at {when / 1e6:.3f} us: table word "
                              f"{armed['word']} written {(hit[0] - when) / 1e3:.0f} ns later, too "
                              f"close to tell whether the armed injection was replaced first")
                elif hit is not None:
                    self.note(f"ECC_INJECT of {armed['time'] / 1e6:.3f} us "
                              f"{'replaced' if kind == 'write' and data & 0x8080 else 'disarmed'} "
                              f"at {when / 1e6:.3f} us, before table word {armed['word']} was "
                              f"written")
                armed = None
            if kind == "write" and data & 0x8080:
                bits = [data & 0x7F] if data & 0x80 else []
                if data & 0x8000:
                    bits.append((data >> 8) & 0x7F)
                armed = dict(time=when, word=(data >> 16) & 3, bits=bits)

    def plant_injection(self, armed, hit):
        word, bits = armed["word"], armed["bits"]
        owner = None
        for sweep in self.main.sweeps:
            for entry in sweep["slots"]:
                if entry.get("table") and entry["table"].get(word) == hit:
                    owner = (sweep["number"], entry["slot"])
        self.inject_landings.append(hit[0])
        # Bit numbers above 71 flip nothing
        flipped = sorted({bit for bit in bits if bit < 72})
        self.injections.append(dict(time=hit[0], word=word, bits=flipped, owner=owner))
        self.note(f"ECC_INJECT bits {bits} planted in word {word} of "
                  f"{'sweep %d slot %d' % owner if owner else 'no known slot'} at "
                  f"{hit[0] / 1e6:.3f} us")

    # ------------------------------------------------------------------------
    # Expected sweep contents
    # ------------------------------------------------------------------------
    def expected_sweep(self, number):
        main = self.main
        sweeps = [s for s in main.sweeps if s["number"] == number]
        if not sweeps:
            self.fail(f"host read names sweep {number}, which never started")
            return {}
        sweep = sweeps[0]
        if sweep["dropped"] or sweep["aborted"] or not sweep["complete"]:
            self.fail(f"host read names sweep {number}, which did not complete")
            return {}
        results = main.slot_results(sweep)
        order = {slot: position for position, slot in enumerate(main.model_rank(results))}
        expected = {}
        for entry in sweep["slots"]:
            words = main.expected_entry(sweep, entry, rank=order[entry["slot"]])
            if words is None:
                continue
            for word, (value, mask) in enumerate(words):
                for planted in self.injections:
                    if planted["owner"] == (number, entry["slot"]) and planted["word"] == word \
                            and len(planted["bits"]) == 2:
                        for bit in planted["bits"]:
                            if bit < 64:
                                value ^= 1 << bit
                base = H.TABLE_BASE + H.ENTRY_BYTES * entry["slot"] + 8 * word
                for k in range(8):
                    if (mask >> (8 * k)) & 0xFF == 0xFF:
                        expected[base + k] = (value >> (8 * k)) & 0xFF
                    elif (mask >> (8 * k)) & 0xFF:
                        expected[base + k] = ((value >> (8 * k)) & 0xFF, (mask >> (8 * k)) & 0xFF)
        self.expected_snippets(sweep, results, expected)
        return expected

    def expected_snippets(self, sweep, results, expected):
        try:
            from model.rx import index_distance
            from model.snippet import SNIPPET_SAMPLES, snippet_bytes, snippet_start
        except ImportError as error:
            if not getattr(self, "snippet_missing", False):
                self.fail(f"snippet model not available ({error}): snippet bytes cannot be checked")
                self.snippet_missing = True
            return
        main = self.main
        for entry, result in zip(sweep["slots"], results):
            for s, record in enumerate((result.rec_a, result.rec_b)):
                if record is None or record.kind != 0:
                    continue
                number = entry["segment"]
                if number is None:
                    continue
                begin, end = main.segments[number]
                samples = main.logs.words[s][begin:end].reshape(-1)
                first = index_distance(snippet_start(record.peak), main.origins[number][0])
                if first + SNIPPET_SAMPLES > len(samples):
                    self.note(f"sweep {sweep['number']} slot {entry['slot']} stream {'AB'[s]}: "
                              f"snippet outside the logged samples, not compared")
                    continue
                data = bytes(snippet_bytes(samples, record.peak, main.origins[number][0]))
                if len(data) != H.SNIPPET_BYTES:
                    self.fail(f"snippet model gave {len(data)} bytes, expected {H.SNIPPET_BYTES}")
                    return
                base = (H.SNIPPET_A_BASE, H.SNIPPET_B_BASE)[s] + H.SNIPPET_BYTES * entry["slot"]
                for k, value in enumerate(data):
                    expected[base + k] = value

    # ------------------------------------------------------------------------
    # Transfers
    # ------------------------------------------------------------------------
    def check_protocol(self):
        if self.log.done is None:
            self.fail("host did not finish its operations before the run ended")
        for op_id, t in self.log.timeouts:
            self.fail(f"host operation {op_id}: its trigger did not come (timed out at "
                      f"{t / 1e6:.3f} us)")
        for transfer in self.log.transfers:
            for t, text in transfer.errors[:3]:
                self.fail(f"host operation {self.label(transfer)} at {t / 1e6:.3f} us: {text}")
            if transfer.end is None:
                self.fail(f"host operation {self.label(transfer)}: transfer never ended")
        streams_end = self.main.expect["end_ps"]
        if self.log.done is not None and self.log.done > streams_end:
            self.fail(f"host finished at {self.log.done / 1e6:.3f} us, after the streams ended at "
                      f"{streams_end / 1e6:.3f} us (raise host_tail_us)")

    @staticmethod
    def label(transfer):
        op = transfer.op
        name = op.get("label", f"#{op['id']}")
        return f"{name} (attempt {transfer.attempt})" if transfer.attempt else name

    def check_reads(self):
        expected_cache = {}
        self.not_ready_quiet = 0
        self.settle_figures = []
        for transfer in self.log.transfers:
            op = transfer.op
            if transfer.kind != H.KIND_READ or transfer.end is None:
                continue
            if "label" in op:
                self.reads_by_label.setdefault(op["label"], transfer)
            if transfer.ready is None:
                continue
            name = self.label(transfer)
            # The target decides on the ready byte at the last dummy cycle
            decision = transfer.ready_time - 2 * op["period_ns"] * 1e3
            por = self.board_low(transfer.start - 0.1e6, transfer.ready_time)
            refused_reset = self.in_reset("bus", decision)

            # Ready byte
            if transfer.ready not in (H.READY, H.NOT_READY) and not (por and transfer.ready == 0xFF):
                self.fail(f"{name}: ready byte 0x{transfer.ready:02x}, expected 0xa5 or 0x00")
                continue
            if transfer.ready != H.READY:
                stray = [b for b, _ in transfer.data if b != 0]
                if stray and transfer.ready == H.NOT_READY:
                    self.fail(f"{name}: {len(stray)} nonzero data bytes after a not-ready byte")
                if not refused_reset and not por and not op.get("refused") and \
                        not self.reset_near("bus", transfer.address_done, LATENCY_READY):
                    self.not_ready_quiet += 1
                    if transfer is self.log.final(op):
                        self.fail(f"{name}: not ready with clk_bus out of reset, "
                                  f"{op['retries']} retries")
                continue
            if refused_reset:
                self.fail(f"{name}: ready byte 0xa5 with clk_bus in reset at the last dummy "
                          f"cycle ({decision / 1e6:.4f} us)")
                continue
            if op.get("refused"):
                self.fail(f"{name}: accepted, the scenario expects it refused")

            # Bytes received before a clk_bus reset cut the burst
            cut = [t for t in self.resets["rst_bus"].rises() + self.board.falls()
                   if transfer.start <= t <= transfer.end]
            valid = [(b, t) for b, t in transfer.data if not cut or t < cut[0]]
            if cut:
                self.note(f"{name}: clk_bus reset at {cut[0] / 1e6:.4f} us cut the burst after "
                          f"{len(valid)} of {len(transfer.data)} bytes")
            transfer.valid = valid
            self.check_registers(transfer, valid)
            self.check_unmapped(transfer, valid)
            self.calibration.check_read(transfer, valid)
            if "sweep" in op:
                number = op["sweep"]
                if number not in expected_cache:
                    expected_cache[number] = self.expected_sweep(number)
                self.check_contents(transfer, valid, expected_cache[number], number)
                self.check_holder(transfer, number)
        if self.not_ready_quiet:
            self.note(f"{self.not_ready_quiet} reads answered not ready with clk_bus out of reset")
        if self.settle_figures:
            self.note(f"STATUS read zero up to {max(self.settle_figures) / 1e3:.0f} ns after a "
                      f"clk_bus reset ended ({len(self.settle_figures)} reads)")

    def check_unmapped(self, transfer, valid):
        base = transfer.op["address"] & ~3
        read = 0
        wrong = []
        for k, (value, _) in enumerate(valid):
            address = (base + k) & H.ADDRESS_MASK
            if address < H.MAP_END:
                continue
            read += 1
            if value:
                wrong.append((address, value))
        if wrong:
            listed = ", ".join(f"0x{a:06x}: 0x{v:02x}" for a, v in wrong[:4])
            self.fail(f"{self.label(transfer)}: {len(wrong)} of {read} unmapped bytes are not "
                      f"zero, first {listed}")
        elif read:
            self.note(f"{self.label(transfer)}: {read} unmapped bytes read zero")

    def check_contents(self, transfer, valid, expected, number):
        base = transfer.op["address"] & ~3
        compared = 0
        wrong = []
        for k, (value, t) in enumerate(valid):
            address = (base + k) & H.ADDRESS_MASK
            want = expected.get(address)
            if want is None:
                continue
            if isinstance(want, tuple):
                good = value & want[1] == want[0] & want[1]
            else:
                good = value == want
            compared += 1
            if not good:
                wrong.append((address, value, want))
        name = self.label(transfer)
        if wrong:
            first = ", ".join(f"0x{a:06x}: 0x{v:02x} (model {w if isinstance(w, int) else w[0]:#04x})"
                              for a, v, w in wrong[:4])
            self.fail(f"{name}: {len(wrong)} of {compared} bytes of sweep {number} differ from "
                      f"the model, first {first}")
        elif compared == 0:
            self.fail(f"{name}: no byte of sweep {number} could be compared")
        else:
            self.note(f"{name}: {compared} bytes of sweep {number} equal the model")
        transfer.compared = compared

    def check_holder(self, transfer, number):
        allowed = self.holder.allowed(transfer.address_done, transfer.end)
        if None in allowed:
            return
        if number not in allowed:
            self.fail(f"{self.label(transfer)}: reads sweep {number}, but the host buffer holds "
                      f"sweep {sorted(allowed)} (from the publishes)")

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------
    def register_words(self, transfer, valid):
        # A burst reaches the registers again after 0xFFFFFC
        base = transfer.op["address"] & ~3
        for index in range(len(valid) // 4):
            address = (base + 4 * index) & H.ADDRESS_MASK
            if address >= H.REGISTER_BYTES:
                continue
            value = sum(valid[4 * index + k][0] << (8 * k) for k in range(4))
            yield address, value, valid[4 * index][1]

    def check_registers(self, transfer, valid):
        transfer.registers = {}
        name = self.label(transfer)
        for address, value, t in self.register_words(transfer, valid):
            register = H.NAMES.get(address)
            transfer.registers[register or address] = value
            t0 = transfer.address_done
            # Values from clk_sys and clk_a read zero until their crossings
            # have passed a snapshot again after a clk_bus reset
            settling = [t - fall for fall in self.resets["rst_bus"].falls()
                        if t0 - LATENCY_READY <= fall <= t]
            if register is None:
                if H.RESERVED_FIRST <= address <= H.RESERVED_LAST and value:
                    self.fail(f"{name}: reserved address 0x{address:02x} reads 0x{value:08x}")
                continue
            if register in H.COUNTERS and value >> 16:
                self.fail(f"{name}: {register} 0x{value:08x} has bits above 15")
            if value & H.ZERO_BITS.get(register, 0):
                self.fail(f"{name}: {register} 0x{value:08x} sets bits that read zero")
            domain = H.DOMAIN[register]
            if domain != "bus" and register != "CONTROL":
                lag = LATENCY_CROSS
                if self.resets[f"rst_{domain}"].high_throughout(t0 - lag, t) and \
                        self.board.at(t0) == 1:
                    if value != 0:
                        self.fail(f"{name}: {register} reads 0x{value:08x} while {domain} is in "
                                  f"reset, expected 0")
                    continue
                if self.reset_near(domain, t0, LATENCY_READY + lag, 0.0):
                    continue
            else:
                lag = 0.0
            if register == "STATUS":
                if settling and value & 1 == 0 and not self.in_reset("sys", t0 - LATENCY_CROSS, t):
                    self.settle_figures.append(settling[-1])
                self.check_status(name, value, t0, t, zero_allowed=bool(settling))
                continue
            if register == "RESTARTS":
                self.check_restarts(name, value, t0 - LATENCY_CROSS, t)
                continue
            if register == "CLOCK_EDGES":
                self.check_edges(name, value, t0, t)
                continue
            allowed = self.lines[register].allowed(t0 - lag, t)
            if None in allowed:
                continue
            if settling and domain != "bus":
                allowed.add(0)
            if register == "SLOT_COUNT":
                allowed |= {min(v, P.SLOTS_MAX) if v else 1 for v in allowed}
            if value not in allowed:
                listed = ", ".join(f"0x{v:x}" for v in sorted(allowed))
                self.fail(f"{name}: {register} reads 0x{value:x} at {t / 1e6:.4f} us, expected "
                          f"{listed}")
            self.register_checks[register] = self.register_checks.get(register, 0) + 1

    def check_status(self, name, value, t0, t1, zero_allowed=False):
        for bit, label in enumerate(H.STATUS_BITS):
            got = (value >> bit) & 1
            if label in ("ready_sys", "ready_a", "ready_b"):
                allowed = self.status[label].allowed(t0 - LATENCY_CROSS, t1)
            elif label in ("calibrated_a", "calibrated_b"):
                levels = self.calibrated[label[-1]]
                allowed = {levels.at(t0 - LATENCY_CROSS), levels.at(t1)}
            elif label in ("cal_error_a", "cal_error_b"):
                levels = self.cal_error[label[-1]]
                allowed = {levels.at(t0 - LATENCY_CROSS), levels.at(t1)}
            elif label == "host_buffer":
                levels = Levels(self.log.host_buffer, initial=1)
                allowed = {levels.at(t0 - LATENCY_CROSS), levels.at(t1)} | \
                    {v for when, v in levels.changes if t0 - LATENCY_CROSS <= when <= t1}
            elif label in ("handover", "sweep_active", "abort_flag"):
                continue
            else:
                allowed = self.status[label].allowed(t0 - LATENCY_CROSS, t1)
            # A bit reads zero while a domain that it comes from is held
            if any(self.reset_near(domain, t0, LATENCY_READY + LATENCY_CROSS, t1 - t0)
                   for domain in STATUS_OWNERS.get(label, ("sys",))):
                allowed = set(allowed) | {0}
            # Stream B is live only once calibrated and centred. The documents
            # do not say what live_b reads while a requested calibration runs.
            if label == "live_b":
                levels = self.calibrated["b"]
                if not levels.high_throughout(t0 - LATENCY_RESUME, t1):
                    continue
            if label.startswith("live_") or label.startswith("ready_") and label != "ready_sys":
                stream_events = [e for s in "ab" for stop in self.main.expect["streams"][s]["stops"]
                                 for e in stop]
                if any(t0 - LATENCY_RESUME <= e <= t1 for e in stream_events) or \
                        self.reset_near("a", t0, LATENCY_RESUME) or \
                        self.reset_near("b", t0, LATENCY_RESUME):
                    continue
            if None in allowed:
                continue
            if zero_allowed:
                allowed.add(0)
            if got not in allowed:
                self.fail(f"{name}: STATUS 0x{value:04x} bit {bit} ({label}) is {got} at "
                          f"{t1 / 1e6:.4f} us, expected {sorted(allowed)}")

    def check_restarts(self, name, value, t0, t1):
        main = self.main
        first = main.cycle_at(t0)
        last = main.cycle_at(t1)
        if main.logs.cycle_time[first] > t0 or last <= first:
            return
        counts = set()
        for k in range(first, last + 1):
            counts.add(int(main.logs.restart[0][k]) | int(main.logs.restart[1][k]) << 8)
        if value not in counts:
            self.fail(f"{name}: RESTARTS 0x{value:04x}, the receive core had "
                      f"{', '.join(f'0x{c:04x}' for c in sorted(counts))}")

    def check_edges(self, name, value, t0, t1):
        # Edges of the divided clock per 1 us: 2 x f / 8 for a fabric clock f
        for s, stream in enumerate("ab"):
            got = (value >> (8 * s)) & 0xFF
            info = self.main.expect["streams"][stream]
            events = [e for stop in info["stops"] for e in stop]
            if any(t0 - 2.5e6 <= e <= t1 for e in events) or t0 < self.payload:
                continue
            rate = 120.0
            for (begin, end), mhz in zip(info["stops"], info.get("stop_mhz", [])):
                if begin <= t0 <= end:
                    rate = mhz
            want = 2 * rate / 8
            low, high = math.floor(want) - 1, math.ceil(want) + 1
            if rate == 120.0:
                low, high = 29, 31
            if not low <= got <= high:
                self.fail(f"{name}: CLOCK_EDGES of clock {stream.upper()} is {got} with the clock "
                          f"at {rate:.0f} MHz, expected {low} to {high}")

    # ------------------------------------------------------------------------
    # Interrupt line
    # ------------------------------------------------------------------------
    def check_irq(self):
        levels = Levels(self.log.irq)
        checked = 0
        for t, level in self.log.irq:
            allowed = self.irq_expected.allowed(t - 0.2e6, t)
            if None in allowed or t < self.payload - 500e6:
                continue
            checked += 1
            if level not in allowed:
                self.fail(f"host_irq {'rose' if level else 'fell'} at {t / 1e6:.4f} us, "
                          f"expected {sorted(allowed)}")
        for transfer in self.log.transfers:
            t = transfer.start
            allowed = self.irq_expected.allowed(t - 0.3e6, t)
            if None in allowed:
                continue
            checked += 1
            if levels.at(t) not in allowed:
                self.fail(f"host_irq is {levels.at(t)} at {self.label(transfer)} "
                          f"({t / 1e6:.4f} us), expected {sorted(allowed)}")
        for t in self.resets["rst_bus"].rises():
            fall = [when for when in self.resets["rst_bus"].falls() if when > t]
            end = fall[0] if fall else t
            if levels.high_during(t + 0.1e6, end) and end > t + 0.1e6:
                self.fail(f"host_irq high while clk_bus is in reset ({t / 1e6:.3f} us)")
        self.note(f"host_irq: {len(self.log.irq)} changes, {checked} points checked")

    # ------------------------------------------------------------------------
    # Scenario expectations
    # ------------------------------------------------------------------------
    def check_expectations(self):
        for op in self.log.ops:
            spec = op.get("expect")
            if not spec:
                continue
            transfer = self.log.final(op)
            name = op.get("label", f"#{op['id']}")
            if transfer is None or transfer.ready != H.READY or not hasattr(transfer, "registers"):
                self.fail(f"{name}: no ready read to check its expectations on")
                continue
            for register, rule in spec.items():
                if register == "irq":
                    level = Levels(self.log.irq).at(transfer.ready_time)
                    if level != rule:
                        self.fail(f"{name}: host_irq {level}, expected {rule}")
                    continue
                if register not in transfer.registers:
                    self.fail(f"{name}: {register} not in the read")
                    continue
                value = transfer.registers[register]
                self.apply_rule(name, register, value, rule)

    def apply_rule(self, name, register, value, rule):
        if isinstance(rule, int):
            if value != rule:
                self.fail(f"{name}: {register} 0x{value:x}, expected 0x{rule:x}")
            return
        shift, mask = rule.get("shift", 0), rule.get("mask", 0xFFFFFFFF)
        field = (value >> shift) & mask
        if "bits" in rule:
            for bit, level in rule["bits"].items():
                if (value >> int(bit)) & 1 != level:
                    self.fail(f"{name}: {register} 0x{value:x} bit {bit} is "
                              f"{(value >> int(bit)) & 1}, expected {level}")
        if "equals" in rule and field != rule["equals"]:
            self.fail(f"{name}: {register} field 0x{field:x}, expected 0x{rule['equals']:x}")
        if "range" in rule and not rule["range"][0] <= field <= rule["range"][1]:
            self.fail(f"{name}: {register} field {field}, expected {rule['range']}")
        if "since" in rule:
            earlier = self.reads_by_label.get(rule["since"])
            if earlier is None or not hasattr(earlier, "registers") or \
                    register not in earlier.registers:
                self.fail(f"{name}: no earlier read {rule['since']} of {register}")
                return
            before = (earlier.registers[register] >> shift) & mask
            delta = (field - before) & mask
            low, high = rule.get("delta", [0, 0]) if isinstance(rule.get("delta"), list) else \
                (rule.get("delta", 0), rule.get("delta", 0))
            if not low <= delta <= high:
                self.fail(f"{name}: {register} field went from {before} to {field} "
                          f"(+{delta}), expected +{low}..{high}")
            else:
                self.note(f"{name}: {register} +{delta} since {rule['since']}")

    # ------------------------------------------------------------------------
    # Readout time
    # ------------------------------------------------------------------------
    def check_read_time(self):
        for transfer in self.log.transfers:
            op = transfer.op
            if not op.get("whole") or transfer.ready != H.READY or transfer.end is None:
                continue
            burst = transfer.end - transfer.start
            sequence = burst
            previous = [t for t in self.log.transfers if t.end is not None and t.end <= transfer.start]
            following = [t for t in self.log.transfers if t.start >= transfer.end]
            status = [t for t in previous if t.kind == H.KIND_READ][-1:]
            release = [t for t in following if t.kind == H.KIND_WRITE and
                       t.op["address"] == H.REGISTERS["CONTROL"]][:1]
            if status and release:
                sequence = release[0].end - status[0].start
            self.note(f"sweep readout: burst of {len(transfer.data)} bytes in {burst / 1e9:.4f} "
                      f"ms, status read to release {sequence / 1e9:.4f} ms, limit "
                      f"{READ_LIMIT_PS / 1e9:.0f} ms")
            if len(transfer.data) != H.SWEEP_BYTES:
                self.fail(f"sweep readout: {len(transfer.data)} bytes read, the sweep burst is "
                          f"{H.SWEEP_BYTES}")
            if sequence > READ_LIMIT_PS:
                self.fail(f"sweep readout took {sequence / 1e9:.4f} ms, limit 5 ms")

    # ------------------------------------------------------------------------
    def run(self):
        self.check_protocol()
        self.find_injections()
        self.build_timelines()
        self.note_overwrites()
        self.calibration = cal_check.CalibrationCheck(self)
        self.check_reads()
        if self.register_checks.get("SWEEPS_OVERWRITTEN"):
            self.note(f"SWEEPS_OVERWRITTEN checked on {self.register_checks['SWEEPS_OVERWRITTEN']} "
                      f"reads against the sweeps that waited")
        self.calibration.summary()
        self.check_irq()
        self.check_calibrations()
        self.check_holds()
        self.check_expectations()
        self.check_read_time()
        reads = sum(1 for t in self.log.transfers if t.kind == H.KIND_READ)
        writes = sum(1 for t in self.log.transfers if t.kind == H.KIND_WRITE)
        ready = sum(1 for t in self.log.transfers if t.ready == H.READY)
        self.note(f"host: {reads} reads ({ready} ready), {writes} writes, "
                  f"{sum(len(t.data) for t in self.log.transfers)} bytes read")
