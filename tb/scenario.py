# ----------------------------------------------------------------------------
# scenario.py  Testbench stimulus from a scenario definition
# ----------------------------------------------------------------------------
# Usage: python3 tb/scenario.py tests/cases/<name>.json [--out build/tb/<name>]
#
# Files written to <out>/stim, read by tb/tb_top.sv and tb/check.py:
#
#   config.txt       "key value" lines: stream timing, lane skews, stops, limits
#   stream_a.hex     one sample word {I[7:0], Q[7:0]} per line, training first
#   stream_b.hex
#   events.txt       "time_ps code value" lines in time order (codes below)
#   expect.json      the expanded scenario, frame positions and checks
#   sent_a.npy       words as driven at the pins (bits skipped by a stop removed)
#   sent_b.npy
#   host.txt         host operations for tb/qspi_host.sv, one per line
#   host.json        the same operations with their checks, for tb/check.py
#   triggers.txt     "stream arm_ps cycles length_ps" stops placed by tb_top.sv
#
# Scenario file (JSON). "slots" selects the compiled model (SLOT_COUNT_RESET),
# "cal_dwell" a model of its own with that CAL_DWELL in place of the
# testbench's 8, and "set" is ci, full or gate (run by name only, as on the
# netlist). "clocks" gives ppm_a (stream A against the 30 MHz
# reference), phase_b_ns and the sinusoidal wander of B against A (wander_ppm
# peak frequency offset, wander_period_us). "skew" draws every lane's skew
# from +-frac_ps plus +-bits whole bits, and "lanes" sets a stream's lanes one
# by one: skew_bits and skew_ps (whole bits plus ps, in place of the drawn
# skews) and zone_ps (a transition zone that closes the lane's eye by its
# width, see tb_top.sv). Each entry of "sweeps" has "frames"
# (count), optional spacing_ns, gap_ns (from the previous sweep's last frame),
# sweep_lead_ns (null: no sweep start) and "params": per-frame values or lists
# (cycled) of sector, snr_db (null: frame absent), offset (samples), cfo_hz,
# level_rms, multipath, start_phase_ns (frame start against the first chip)
# and strobe, where a key ending in _a or _b applies to that stream only.
# "generate" names a parameter generator for long sweeps. "stops" and
# "resets" name a sweep and frame and give at_ns and length_ns; a reset may
# add then_pulse (sweep_start or frame_start at its release). A stop or
# reset without a sweep is placed at at_ns from the end of training, a reset
# with repeat and step_ns is copied, and a stop with clock_mhz runs the
# stream's fabric clock at that frequency in place of stopping it. A stop's
# "then" list places further stops of length_ns settle_cycles clk_sys cycles
# after the stream's capture sequencer next enters settling (triggers.txt).
# "index_wrap" (at_ns, from a sweep and frame or from the end of training)
# has the testbench load the sample index so that it wraps then. "host"
# lists the host's quad-SPI operations (see expand_host), and a sweep's
# slot_count is the count the host writes for it. "checks" turns on the
# scenario's own checks in tb/check.py, and "expect_fail" marks a known
# failure with its reason. "expect_fail_checks" must then give each check
# that fails in it with its least and most failures, as {"check": [1, 3]}.
# A failure of any other check, or a count outside the range, fails the run.
#
# Time base. Bit n of stream s starts at bit_start + n * bit_period +
# wander_amp * sin(2 pi n / wander_len) ps. Frame k has a first-chip time T_k
# at the pins, common to both streams, and starts in each stream at the real
# bit index where that formula reaches T_k (plus the stream's own extra
# offset). Times in the scenario file are in ns from the end of training.

import argparse
import json
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model.tx import FrameSpec, make_stream, to_words, training_words  # noqa: E402

import host_map as H  # noqa: E402
import calibration as calibration_model  # noqa: E402

BIT_PS          = 1e6 / 480
REF_HALF_PS     = 1e6 / 30 / 2
STROBE_HIGH_PS  = 40000
SECTOR_SETUP_PS = 20000

# Event codes, as in tb_top.sv
EV_SWEEP_START = 1
EV_FRAME_START = 2
EV_SECTOR_ID   = 3
EV_BOARD_RESET = 4
EV_DOMAIN_RST  = 5
EV_ON_RELEASE  = 6
EV_END         = 9

DOMAINS = {"a": 0, "b": 1, "sys": 2, "bus": 3}

FRAME_KEYS = ("snr_db", "offset", "cfo_hz", "level_rms", "multipath")

# ============================================================================
# Stream timing
# ============================================================================

class StreamTiming:

    def __init__(self, bit_start, bit_period, wander_amp=0.0, wander_len=1.0):
        self.bit_start  = bit_start
        self.bit_period = bit_period
        self.wander_amp = wander_amp
        self.wander_len = wander_len

    def time(self, n):
        t = self.bit_start + n * self.bit_period
        if self.wander_amp != 0.0:
            t += self.wander_amp * math.sin(2 * math.pi * n / self.wander_len)
        return t

    def times(self, count):
        n = np.arange(count, dtype=float)
        t = self.bit_start + n * self.bit_period
        if self.wander_amp != 0.0:
            t = t + self.wander_amp * np.sin(2 * np.pi * n / self.wander_len)
        return t

    def index_at(self, t):
        # Real bit index where the bit start time reaches t (monotonic, |wander'| << 1)
        n = (t - self.bit_start) / self.bit_period
        for _ in range(50):
            error = self.time(n) - t
            slope = self.bit_period
            if self.wander_amp != 0.0:
                slope += self.wander_amp * 2 * math.pi / self.wander_len * \
                    math.cos(2 * math.pi * n / self.wander_len)
            step = error / slope
            n -= step
            if abs(step) < 1e-9:
                break
        return n

# ============================================================================
# Frame parameter generators for long sweeps
# ============================================================================

def generate_dr1(count, rng):
    return dict(snr_db=rng.permutation(np.round(np.linspace(-3, 35, count), 2)).tolist(),
                level_rms=rng.permutation(np.round(np.geomspace(8, 90, count), 2)).tolist(),
                cfo_hz=np.round(rng.uniform(-3e6, 3e6, count)).tolist(),
                offset=np.round(rng.uniform(0, 2, count), 3).tolist())


def generate_dr2(count, rng):
    strong = rng.permutation(np.round(np.linspace(24, 34, count // 2), 2))
    weak = rng.permutation(np.round(np.linspace(4, 15, count - count // 2), 2))
    snr = [float(strong[k // 2]) if k % 2 == 0 else float(weak[k // 2]) for k in range(count)]
    return dict(snr_db=snr, snr_db_b=[v - 0.5 for v in snr],
                cfo_hz=np.round(rng.uniform(-2e6, 2e6, count)).tolist(),
                offset=np.round(rng.uniform(0, 1, count), 3).tolist())


def generate_dr4(count, rng):
    return dict(snr_db=np.round(rng.uniform(10, 28, count), 2).tolist(),
                offset_b=[[0.0, 24.0, 44.0, 50.0, 54.0, 58.0][k % 6] for k in range(count - 1)]
                + [54.0],
                cfo_hz=np.round(rng.uniform(-2e6, 2e6, count)).tolist())


def generate_dr4_missing_last(count, rng):
    params = generate_dr4(count, rng)
    params["snr_db_b"] = params["snr_db"][:-1] + [None]
    return params


GENERATORS = {"dr1": generate_dr1, "dr2": generate_dr2, "dr4": generate_dr4,
              "dr4_missing_last": generate_dr4_missing_last}

# ============================================================================
# Scenario expansion
# ============================================================================

def pick(values, k):
    if isinstance(values, list):
        return values[k % len(values)]
    return values


def expand(case):
    defaults = dict(snr_db=20.0, offset=0.0, cfo_hz=0.0, level_rms=32.0, multipath=[])
    sweeps = []
    cursor = None
    for index, sweep in enumerate(case["sweeps"]):
        params = dict(sweep.get("params", {}))
        if "generate" in sweep:
            rng = np.random.default_rng([case.get("seed", 1), index])
            params = {**GENERATORS[sweep["generate"]](sweep["frames"], rng), **params}
        count = sweep["frames"]
        spacing = sweep.get("spacing_ns", 1000.0)
        if "first_ns" in sweep:
            first = sweep["first_ns"]
        elif cursor is None:
            first = 1000.0
        else:
            first = cursor + sweep.get("gap_ns", spacing)
        frames = []
        for k in range(count):
            frame = dict(time_ns=first + k * spacing + pick(params.get("jitter_ns", 0.0), k),
                         sector=int(pick(params.get("sector", [16 * index + k]), k)) & 0xFF,
                         start_phase_ns=float(pick(params.get("start_phase_ns", 0.0), k)),
                         strobe=bool(pick(params.get("strobe", True), k)),
                         streams={})
            for stream in "ab":
                spec = {}
                for key in FRAME_KEYS:
                    own = f"{key}_{stream}"
                    if own in params:
                        spec[key] = pick(params[own], k)
                    elif key in params:
                        spec[key] = pick(params[key], k)
                    else:
                        spec[key] = defaults[key]
                spec["offset"] = float(spec["offset"])
                frame["streams"][stream] = spec
            frames.append(frame)
        cursor = frames[-1]["time_ns"]
        lead = sweep.get("sweep_lead_ns", 200.0)
        start = None if lead is None else frames[0]["time_ns"] - lead
        sweeps.append(dict(start_ns=start, frames=frames))
    return sweeps


def frame_by_ref(sweeps, ref):
    return sweeps[ref["sweep"]]["frames"][ref["frame"]]

# ============================================================================
# Host operations
# ============================================================================
# Each entry of "host" is one operation or {"group": [...], "repeat": n}.
# A value {"from": a, "step": b} becomes a + k * b in copy k of a repeat.
# Trigger: at_ns (from the end of training), after_ns (after the previous
# operation's CS_n high time, the default), or on "irq" / "bus_release" with
# delay_ns and timeout_us, waited for from at_ns or from the last frame of
# wait_sweep. Kind: read (address, bytes), write (address, data, edges more
# SCK), command (an unknown command byte, then edges more SCK), release
# (CONTROL bit 0) or sweep_read (sweep n, slots, whole burst or by region).
# An address is a number, a register name, MAP_END (the first unmapped
# byte) or {"table" | "snippet_a" | "snippet_b": slot, "offset": bytes},
# where slot "last" is SLOTS_MAX - 1.
# Options: cut_edges (CS_n rises after that SCK rise), pauses [[edge, ns]],
# tail_ns (last SCK rise to CS_n rise), cs_high_ns, release_edge, period_ns,
# retries. Checks: sweep (expected contents), expect (register values),
# refused (a ready byte must not come), label.

HOST_DEFAULTS = dict(tail_ns=10.0, cs_high_ns=100.0, release_edge=H.ADDRESS_EDGE,
                     period_ns=20.0, retries=2, cut_edges=-1, pauses=[])


def unroll(value, copy):
    if isinstance(value, dict) and "step" in value:
        return value["from"] + copy * value["step"]
    return value


def sweep_reads(op, slots):
    base = {key: value for key, value in op.items() if key not in ("sweep_read", "whole", "slots")}
    sweep = op["sweep_read"]
    if op.get("whole"):
        return [dict(base, read=0, bytes=H.SWEEP_BYTES, sweep=sweep, whole=True)]
    follow = {key: value for key, value in base.items()
              if key not in ("at_ns", "after_ns", "on", "delay_ns", "timeout_us", "label")}
    return [dict(base, read=0, bytes=H.TABLE_BASE + H.ENTRY_BYTES * slots, sweep=sweep),
            dict(follow, read=H.SNIPPET_A_BASE, bytes=H.SNIPPET_BYTES * slots, sweep=sweep,
                 after_ns=0.0),
            dict(follow, read=H.SNIPPET_B_BASE, bytes=H.SNIPPET_BYTES * slots, sweep=sweep,
                 after_ns=0.0)]


def expand_host(case, sweeps, payload_ps):
    flat = []
    for item in case.get("host", []):
        for copy in range(item.get("repeat", 1)):
            for op in item.get("group", [item]):
                op = {key: unroll(value, copy) for key, value in op.items()
                      if key not in ("group", "repeat")}
                if "label" in op and item.get("repeat", 1) > 1:
                    op["label"] = f"{op['label']}#{copy}"
                if "sweep_read" in op:
                    slots = op.get("slots", sweep_slot_count(case, op["sweep_read"]))
                    flat += sweep_reads(op, slots)
                elif op.get("release"):
                    flat.append(dict({k: v for k, v in op.items() if k != "release"},
                                     write="CONTROL", data=H.CONTROL_RELEASE))
                else:
                    flat.append(op)

    # An event trigger waits from at_ns, or from its sweep's last frame
    waited = []
    for op in flat:
        if "on" in op and ("at_ns" in op or "wait_sweep" in op):
            start = op["at_ns"] if "at_ns" in op else sweeps[op["wait_sweep"]]["frames"][-1]["time_ns"]
            waited.append(dict(wait=True, at_ns=start))
            op = {key: value for key, value in op.items() if key != "at_ns"}
        waited.append(op)
    flat = waited

    ops = []
    for number, op in enumerate(flat):
        full = dict(HOST_DEFAULTS, **op)
        full["id"] = number
        if "at_ns" in op:
            full["trigger"], full["trigger_ps"] = H.ON_TIME, payload_ps + op["at_ns"] * 1e3
        elif "on" in op:
            full["trigger"] = {"irq": H.ON_IRQ, "bus_release": H.ON_RELEASE}[op["on"]]
            full["trigger_ps"] = op.get("delay_ns", 0.0) * 1e3
        else:
            full["trigger"], full["trigger_ps"] = H.ON_AFTER, op.get("after_ns", 0.0) * 1e3
        full["timeout_ps"] = op.get("timeout_us", 100.0) * 1e6
        if "read" in op:
            full["kind"], full["address"], full["count"], full["data"] = \
                H.KIND_READ, H.address_of(op["read"]), op.get("bytes", 4), 0
        elif "write" in op:
            full["kind"], full["address"], full["count"], full["data"] = \
                H.KIND_WRITE, H.address_of(op["write"]), op.get("edges", 0), op["data"]
        elif op.get("wait"):
            full["kind"], full["address"], full["count"], full["data"] = H.KIND_WAIT, 0, 0, 0
        elif "command" in op:
            full["kind"], full["address"], full["count"], full["data"] = \
                H.KIND_OTHER, H.address_of(op.get("address", 0)), op.get("edges", 16), op["command"]
        else:
            raise ValueError(f"host operation {number} has no read, write or command: {op}")
        ops.append(full)
    return ops


def sweep_slot_count(case, number):
    return case["sweeps"][number].get("slot_count", case["slots"])


def host_duration_ps(op):
    if op["kind"] == H.KIND_WAIT:
        return 0.0
    period = op["period_ns"] * 1e3
    edges = H.transfer_edges(op["kind"], op["count"], op["cut_edges"])
    busy = (edges + 0.5) * period + op["tail_ns"] * 1e3 + op["cs_high_ns"] * 1e3
    busy += sum(pause for _, pause in op["pauses"]) * 1e3
    # A read answered not ready is cut after eight data bytes and repeated
    return busy + op["retries"] * (H.READ_EDGES + 16) * period


def host_end_ps(ops, sweeps, payload_ps):
    # Rough end of the host's operations, so that the streams outlast them;
    # an interrupt is taken to come 5 us after its sweep's last frame
    cursor = 0.0
    for op in ops:
        if op["trigger"] == H.ON_TIME:
            cursor = max(cursor, op["trigger_ps"])
        elif op["trigger"] == H.ON_AFTER:
            cursor += op["trigger_ps"]
        else:
            number = op.get("sweep", op.get("wait_sweep"))
            if number is not None:
                last = sweeps[number]["frames"][-1]["time_ns"]
                cursor = max(cursor, payload_ps + (last + 5000.0) * 1e3)
            cursor += op["trigger_ps"] + 2e6
        cursor += host_duration_ps(op)
    return cursor


def write_host(ops, out):
    with open(os.path.join(out, "stim", "host.txt"), "w") as handle:
        for op in ops:
            fields = [op["id"], op["trigger"], f"{op['trigger_ps']:.3f}", f"{op['timeout_ps']:.3f}",
                      op["kind"], f"{op['address']:06x}", op["count"], f"{op['data'] & 0xFFFFFFFF:08x}",
                      op["cut_edges"], f"{op['tail_ns'] * 1e3:.3f}", f"{op['cs_high_ns'] * 1e3:.3f}",
                      op["release_edge"], f"{op['period_ns'] * 1e3:.3f}", op["retries"],
                      len(op["pauses"])]
            for edge, pause in op["pauses"]:
                fields += [edge, f"{pause * 1e3:.3f}"]
            handle.write(" ".join(str(field) for field in fields) + "\n")
    with open(os.path.join(out, "stim", "host.json"), "w") as handle:
        json.dump(ops, handle, indent=1)

# ============================================================================
# Build
# ============================================================================

def build(case, out):
    rng = np.random.default_rng(case.get("seed", 1))
    slots = case["slots"]
    training_ps = case.get("training_us", 600.0) * 1e6
    clocks = case.get("clocks", {})

    # Stream timing
    period = BIT_PS / (1 + clocks.get("ppm_a", 0.0) * 1e-6)
    start_a = clocks.get("start_a_ns", 100.0) * 1e3
    start_b = start_a + clocks.get("phase_b_ns", 0.0) * 1e3
    wander_len = clocks.get("wander_period_us", 100.0) * 1e6 / period
    wander_amp = clocks.get("wander_ppm", 0.0) * 1e-6 * wander_len * period / (2 * math.pi)
    timing = {"a": StreamTiming(start_a, period),
              "b": StreamTiming(start_b, period, wander_amp, wander_len)}
    payload_ps = start_a + training_ps

    sweeps = expand(case)
    last_ns = max((frame["time_ns"] for sweep in sweeps for frame in sweep["frames"]),
                  default=0.0)
    end_ps = payload_ps + (last_ns + case.get("tail_ns", 3000.0)) * 1e3
    host_ops = expand_host(case, sweeps, payload_ps)
    if host_ops:
        end_ps = max(end_ps, host_end_ps(host_ops, sweeps, payload_ps) +
                     case.get("host_tail_us", 5.0) * 1e6)

    # Lane skew: fractional and whole bits, drawn per lane
    skew_cfg = case.get("skew", {})
    skews = {}
    for stream in "ab":
        fraction = skew_cfg.get("frac_ps", 0.0)
        whole = skew_cfg.get("bits", 0)
        frac = rng.uniform(-fraction, fraction, 16) if fraction else np.zeros(16)
        bits = rng.integers(-whole, whole + 1, 16) if whole else np.zeros(16, dtype=int)
        skews[stream] = (frac + bits * period).tolist()

    # Lanes set one by one, and the calibration result they must give
    zones, calibration = {}, {}
    for stream in "ab":
        lanes = case.get("lanes", {}).get(stream, {})
        if "skew_bits" in lanes:
            skews[stream] = [bits * period + frac for bits, frac in
                             zip(lanes["skew_bits"], lanes.get("skew_ps", [0.0] * 16))]
        zones[stream] = [float(zone) for zone in lanes.get("zone_ps", [0.0] * 16)]
        if len(skews[stream]) != 16 or len(zones[stream]) != 16:
            raise ValueError(f"stream {stream}: lane settings need 16 values each")
        if max(zones[stream]) > period - 2 * calibration_model.HOLD_PS:
            raise ValueError(f"stream {stream}: a transition zone must stay shorter than "
                             f"{period - 2 * calibration_model.HOLD_PS:.0f} ps")
        slope = timing[stream].wander_amp * 2 * math.pi / (timing[stream].wander_len * period)
        slack = slope * (max(abs(skew) for skew in skews[stream]) + 2 * period +
                         calibration_model.TAP_PS * calibration_model.TAPS)
        calibration[stream] = calibration_model.stream_results(skews[stream], zones[stream],
                                                               period, slack)
        if calibration[stream]["outcome_open"]:
            raise ValueError(f"stream {stream}: edge taps leave open whether the calibration "
                             f"passes")

    # Clock stops, absolute ps
    stops = {"a": [], "b": []}
    periods = {"a": [], "b": []}
    triggers = []
    for stop in case.get("stops", []):
        begin = payload_ps + stop.get("at_ns", 0.0) * 1e3
        if "sweep" in stop:
            begin += frame_by_ref(sweeps, stop)["time_ns"] * 1e3
        stops[stop["stream"]].append((begin, begin + stop["length_ns"] * 1e3))
        # The forwarded clock toggles once per bit, four bits per fabric cycle
        periods[stop["stream"]].append(1e6 / (4 * stop["clock_mhz"]) if stop.get("clock_mhz") else 0.0)
        for then in stop.get("then", []):
            if then["settle_cycles"] < 1:
                raise ValueError("a triggered stop begins at least one clk_sys cycle into settling")
            triggers.append(dict(stream=stop["stream"], arm_ps=begin,
                                 settle_cycles=int(then["settle_cycles"]),
                                 length_ps=then["length_ns"] * 1e3))

    # Samples per stream
    config = [("slot_count", slots), ("ref_half", REF_HALF_PS), ("payload_time", payload_ps),
              ("time_limit", end_ps + case.get("time_limit_us", 40.0) * 1e6)]
    wrap_ps = None
    if "index_wrap" in case:
        wrap = case["index_wrap"]
        wrap_ps = payload_ps + wrap.get("at_ns", 0.0) * 1e3
        if "sweep" in wrap:
            wrap_ps += frame_by_ref(sweeps, wrap)["time_ns"] * 1e3
        config.append(("index_wrap", wrap_ps))
    expect_streams = {}
    os.makedirs(os.path.join(out, "stim"), exist_ok=True)
    for number, stream in enumerate("ab"):
        clock = timing[stream]
        total = int(math.ceil(clock.index_at(end_ps))) + 64
        total += -total % 4
        train = int(math.ceil(clock.index_at(payload_ps)))
        length = total - train
        starts, specs, first_chip = [], [], []
        for sweep in sweeps:
            for frame in sweep["frames"]:
                spec = frame["streams"][stream]
                position = clock.index_at(payload_ps + frame["time_ns"] * 1e3) - train
                position += spec["offset"]
                whole = int(math.floor(position))
                starts.append(whole)
                specs.append(FrameSpec(sector=frame["sector"], snr_db=spec["snr_db"],
                                       offset=position - whole, cfo_hz=spec["cfo_hz"],
                                       level_rms=spec["level_rms"],
                                       multipath=[(d, complex(g[0], g[1]))
                                                  for d, g in spec["multipath"]]))
                first_chip.append(train + position)
        noise = case.get("noise_rms", {}).get(stream)
        payload = make_stream(starts, specs, length, seed=case.get("seed", 1) * 2 + number,
                              noise_rms=noise)
        words = np.concatenate([training_words(train, seed=number * 37),
                                to_words(payload)]).astype(np.int64)
        with open(os.path.join(out, "stim", f"stream_{stream}.hex"), "w") as handle:
            handle.write("\n".join(f"{word:04x}" for word in words.tolist()))
            handle.write("\n")

        bit_times = clock.times(total)
        driven = np.ones(total, dtype=bool)
        for begin, end in stops[stream]:
            driven &= ~((bit_times >= begin) & (bit_times < end))
        np.save(os.path.join(out, "stim", f"sent_{stream}.npy"), words[driven])
        np.save(os.path.join(out, "stim", f"driven_{stream}.npy"), np.flatnonzero(driven))

        config += [(f"{stream}_bit_start", clock.bit_start), (f"{stream}_bit_period", clock.bit_period),
                   (f"{stream}_wander_amp", clock.wander_amp),
                   (f"{stream}_wander_len", clock.wander_len), (f"{stream}_samples", total)]
        config += [(f"{stream}_skew_{k}", value) for k, value in enumerate(skews[stream])]
        config += [(f"{stream}_zone_{k}", value) for k, value in enumerate(zones[stream]) if value]
        for (begin, end), bit in zip(stops[stream], periods[stream]):
            config += [(f"{stream}_stop_begin", begin), (f"{stream}_stop_end", end)]
            if bit:
                config.append((f"{stream}_stop_period", bit))
        expect_streams[stream] = dict(train=train, total=total, first_chip=first_chip,
                                      bit_start=clock.bit_start, bit_period=clock.bit_period,
                                      wander_amp=clock.wander_amp, wander_len=clock.wander_len,
                                      stops=stops[stream],
                                      stop_mhz=[1e6 / (4 * bit) if bit else 0.0
                                                for bit in periods[stream]])

    # Radio control and resets
    # The board reset falls after time zero, so that every asynchronous reset sees an edge
    events = [(10000.0, EV_BOARD_RESET, 0), (case.get("board_reset_ns", 500.0) * 1e3, EV_BOARD_RESET, 1)]
    for sweep in sweeps:
        if sweep["start_ns"] is not None:
            t = payload_ps + sweep["start_ns"] * 1e3
            events += [(t, EV_SWEEP_START, 1), (t + STROBE_HIGH_PS, EV_SWEEP_START, 0)]
        for frame in sweep["frames"]:
            t = payload_ps + (frame["time_ns"] + frame["start_phase_ns"]) * 1e3
            events.append((t - SECTOR_SETUP_PS, EV_SECTOR_ID, frame["sector"]))
            # A frame without its own strobe gets one from a reset release
            if frame["strobe"]:
                events += [(t, EV_FRAME_START, 1), (t + STROBE_HIGH_PS, EV_FRAME_START, 0)]
    resets = []
    for reset in case.get("resets", []):
        for copy in range(reset.get("repeat", 1)):
            resets.append(dict({k: v for k, v in reset.items() if k not in ("repeat", "step_ns")},
                               at_ns=reset.get("at_ns", 0.0) + copy * reset.get("step_ns", 0.0)))
    for reset in resets:
        t = payload_ps + reset.get("at_ns", 0.0) * 1e3
        if "sweep" in reset:
            t += frame_by_ref(sweeps, reset)["time_ns"] * 1e3
        if reset["domain"] == "board":
            events += [(t, EV_BOARD_RESET, 0), (t + reset["length_ns"] * 1e3, EV_BOARD_RESET, 1)]
            continue
        domain = DOMAINS[reset["domain"]]
        events += [(t, EV_DOMAIN_RST, domain << 4 | 1),
                   (t + reset["length_ns"] * 1e3, EV_DOMAIN_RST, domain << 4)]
        if reset.get("then_pulse"):
            line = {"sweep_start": 1, "frame_start": 2}[reset["then_pulse"]]
            events.append((t + reset["length_ns"] * 1e3 + 1.0, EV_ON_RELEASE, domain << 4 | line))
    events.append((end_ps, EV_END, 0))
    events.sort(key=lambda event: event[0])

    with open(os.path.join(out, "stim", "events.txt"), "w") as handle:
        for t, code, value in events:
            handle.write(f"{t:.3f} {code} {value}\n")
    with open(os.path.join(out, "stim", "config.txt"), "w") as handle:
        for key, value in config:
            handle.write(f"{key} {float(value):.9f}\n")

    triggers.sort(key=lambda trigger: trigger["arm_ps"])
    with open(os.path.join(out, "stim", "triggers.txt"), "w") as handle:
        for trigger in triggers:
            handle.write(f"{'ab'.index(trigger['stream'])} {trigger['arm_ps']:.3f} "
                         f"{trigger['settle_cycles']} {trigger['length_ps']:.3f}\n")

    write_host(host_ops, out)
    for number, sweep in enumerate(sweeps):
        sweep["slot_count"] = sweep_slot_count(case, number)
    expect = dict(name=case["name"], slots=slots, payload_ps=payload_ps, end_ps=end_ps,
                  sweeps=sweeps, streams=expect_streams, stops=case.get("stops", []),
                  resets=resets, triggers=triggers, index_wrap_ps=wrap_ps,
                  checks=case.get("checks", {}), calibration=calibration,
                  expect_fail=case.get("expect_fail"),
                  expect_fail_checks=case.get("expect_fail_checks"))
    with open(os.path.join(out, "stim", "expect.json"), "w") as handle:
        json.dump(expect, handle, indent=1)
    return expect


def load_case(path):
    with open(path) as handle:
        case = json.load(handle)
    case.setdefault("name", os.path.splitext(os.path.basename(path))[0])
    return case


def main():
    parser = argparse.ArgumentParser(description="Write testbench stimulus for one scenario")
    parser.add_argument("case")
    parser.add_argument("--out")
    args = parser.parse_args()
    case = load_case(args.case)
    out = args.out or os.path.join(ROOT, "build", "tb", case["name"])
    expect = build(case, out)
    frames = sum(len(sweep["frames"]) for sweep in expect["sweeps"])
    print(f"{case['name']}: {len(expect['sweeps'])} sweeps, {frames} frames, "
          f"{expect['end_ps'] / 1e6:.1f} us -> {out}")


if __name__ == "__main__":
    main()
