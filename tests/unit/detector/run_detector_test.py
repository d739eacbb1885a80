#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_detector_test.py  Receive core against the bit-exact model
# ----------------------------------------------------------------------------
# Builds the stimulus, runs tb_receive_core in Verilator and compares every
# detection, record and counter with model.rx. Exit status 0 only on a pass.

import argparse
import subprocess
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import rx, tx                      # noqa: E402
from model.params import PARAMS as P          # noqa: E402

RTL = ["sweep_pkg.sv", "sweep_tables_pkg.sv", "sync_bits.sv", "mult18.sv", "rx_frontend.sv",
       "golay_correlator.sv", "frame_detector.sv", "window_unit.sv", "stream_dsp.sv",
       "receive_core.sv"]
TB = Path(__file__).resolve().parent / "tb_receive_core.sv"

SYNC_CYCLES  = 2          # pin to stamp, two flops
MSG_DELAY    = 12         # clk_a cycles from pin to window message
SLOT_SPACING = 640        # samples between slots
SWEEP_SLOTS  = 28         # windows per sweep tag
QUIET_SLOTS  = (30, 36)   # slots whose input is halved, a 6 dB noise step each way
BLANK_SLOT   = 3          # its gap is all zero, so the noise floor acts
START_ABSENT = (9, 20)    # first cycles of stream A and B without data, as after a reset
EARLY_START  = (40, 220)  # one frame per stream ahead of slot 0: no gap on A, measured on B
RESTART      = (0, 5)     # restart counts driven on stream A and B
NOMINAL      = (P.T_NOM_A, P.T_NOM_B)
B_DELAY      = P.T_NOM_B - P.T_NOM_A   # stream B's crossing, ahead of the receive core
EDGE_LOW     = [nominal - P.WIN_EARLY for nominal in NOMINAL]
EDGE_HIGH    = [nominal + P.WIN_LATE for nominal in NOMINAL]

# ============================================================================
# Scenario
# ============================================================================

@dataclass
class Slot:
    kind: str                  # frame, pair, none, edge, holdoff, nowindow, repeat, burst
    frames_a: list
    frames_b: list
    window: bool = True


def frame(snr_db, offset=0.0, cfo_hz=0.0, multipath=None):
    return (snr_db, offset, cfo_hz, multipath or [])


def build_slots(rng):
    slots = []

    # ordinary frames, start lane swept by the offset
    # The frames after the blank gap are kept at 20 dB, so that both are found
    # and the noise floor acts on every seed.
    for k in range(8):
        snr_a, snr_b = float(rng.uniform(-3, 35)), float(rng.uniform(0, 30))
        if k == BLANK_SLOT:
            snr_a = snr_b = 20.0
        slots.append(Slot("frame",
                          [frame(snr_a, k * 0.5 + float(rng.uniform(0, 1)),
                                 float(rng.uniform(-2e6, 2e6)))],
                          [frame(snr_b, k * 0.75, float(rng.uniform(-2e6, 2e6)))]))

    # two frames in one window, on A only and on both
    slots.append(Slot("pair", [frame(20.0, -60.0), frame(25.0, 80.0)], [frame(15.0, 0.0)]))
    slots.append(Slot("pair", [frame(30.0, -40.0), frame(12.0, 100.0)],
                      [frame(18.0, -50.0), frame(22.0, 90.0)]))

    # frame with no window
    slots.append(Slot("nowindow", [frame(20.0)], [frame(20.0)], window=False))

    # window with no frame
    slots.append(Slot("none", [], []))

    # peaks at the window edges: the stamp is chosen after the model run
    for k in range(16):
        slots.append(Slot("edge", [frame(25.0, 0.75 * k)], [frame(10.0, 24.0)]))

    # second frame near the hold-off end of the first
    for spacing in (118, 124, 126, 128, 130, 132, 134, 138):
        slots.append(Slot("holdoff", [frame(25.0, -70.0), frame(25.0, -70.0 + spacing)],
                          [frame(30.0, 0.0, 0.0, [(float(spacing), 0.6)])]))

    # message without a new stamp
    slots.append(Slot("repeat", [frame(15.0)], [frame(15.0)]))

    # strong frames, sidelobes well above the noise
    slots.append(Slot("frame", [frame(35.0, 3.0)], [frame(35.0, -3.0, 1e6)]))

    # CFO past a quarter turn either way, and past the saturated ends of the code
    for cfo in (90e6, 114e6):
        slots.append(Slot("frame", [frame(30.0, 1.0, cfo)], [frame(30.0, 2.0, -cfo)]))

    # blocks without data at and next to the noise window, see ABSENT
    for _ in ABSENT:
        slots.append(Slot("absent", [frame(20.0, 0.3)], [frame(20.0, 0.6)]))

    # a frame in the oldest of four open windows, the queue full when it is found
    slots.append(Slot("burst", [frame(25.0, 0.5)], [frame(25.0, 0.25)]))
    return slots


BURST_WINDOWS = 4         # windows of a burst slot, the slot's own first
BURST_SPACING = 16        # pin cycles between them


def cfo_cases(detections):
    # half-turn up (MI < 0 and MQ > 0), half-turn down, saturated high and low
    return {"half-turn up":   sum(d.mi < 0 and d.mq > 0 for d in detections),
            "half-turn down": sum(d.mi < 0 and d.mq <= 0 for d in detections),
            "saturated high": sum(d.cfo == 32767 for d in detections),
            "saturated low":  sum(d.cfo == -32768 for d in detections)}


# Blocks without data per stream, relative to the first (w0) and last (w1)
# block of the noise window of the slot's detection: one block either side
# of the window (measured), the window's first or last block (no gap), and a
# long stop that ends before the window or inside it
ABSENT = [
    (("w0", -1, -1),   ("w0", 0, 0)),
    (("w1", 0, 0),     ("w1", 1, 1)),
    (("w0", -50, -1),  ("w0", -50, 10)),
]


def nominal_start(slot_index):
    return 1000 + slot_index * SLOT_SPACING


def absent_blocks(slots, traces, length):
    # present flags per stream, from the windows of a first run with every block present
    present = [np.ones(length // 4, dtype=bool) for _ in range(2)]
    for stream in range(2):
        present[stream][:START_ABSENT[stream]] = False
    absent_slots = [k for k, slot in enumerate(slots) if slot.kind == "absent"]
    for k, spans in zip(absent_slots, ABSENT):
        for stream in range(2):
            start = nominal_start(k) + (B_DELAY if stream else 0)
            peaks = [d.peak for d in traces[stream].detections if start < d.peak < start + 400]
            last = peaks[0] // 4 - P.NOISE_LAG
            edges = {"w0": last - 31, "w1": last}
            anchor, low, high = spans[stream]
            present[stream][edges[anchor] + low:edges[anchor] + high + 1] = False
    return present


def build_streams(slots, seed, length):
    streams = []
    for stream in range(2):
        starts = [EARLY_START[stream]]
        specs = [tx.FrameSpec(sector=0, snr_db=20.0, offset=0.0)]
        for k, slot in enumerate(slots):
            for snr_db, offset, cfo, multipath in (slot.frames_a if stream == 0 else slot.frames_b):
                starts.append(nominal_start(k) + (B_DELAY if stream else 0))
                specs.append(tx.FrameSpec(sector=k, snr_db=snr_db, offset=offset, cfo_hz=cfo,
                                          multipath=multipath))
        samples = tx.make_stream(starts, specs, length, seed=seed + stream, noise_rms=4.0)
        quiet = slice(nominal_start(QUIET_SLOTS[0]) - 200, nominal_start(QUIET_SLOTS[1]) - 200)
        samples[quiet] >>= 1
        samples[nominal_start(BLANK_SLOT) - 300:nominal_start(BLANK_SLOT)] = 0
        streams.append(samples)
    return streams


def choose_pins(slots, detections_a, rng):
    # frame start pin cycle per slot; the stamp is 4 * (pin + SYNC_CYCLES)
    pins = []
    edge_cases = []
    used = {0: 0, 1: 0, 2: 0, 3: 0}
    for k, slot in enumerate(slots):
        if not slot.window:
            continue
        stamp = nominal_start(k) + 259 - P.T_NOM_A + int(rng.integers(-8, 8))
        if slot.kind == "edge":
            lo, hi = nominal_start(k) + 200, nominal_start(k) + 360
            peaks = [d.peak for d in detections_a if lo <= d.peak <= hi]
            if peaks:
                peak = peaks[0]
                low, high = EDGE_LOW[0], EDGE_HIGH[0]
                choice = {0: (low, high), 1: (high + 1,), 2: (low - 2, high + 2),
                          3: (low - 1,)}[peak % 4]
                missing = [c for c in choice if c not in edge_cases]
                relation = missing[0] if missing else choice[used[peak % 4] % len(choice)]
                used[peak % 4] += 1
                stamp = peak - relation
                edge_cases.append(relation)
        pins.append((k, stamp // 4 - SYNC_CYCLES))
        if slot.kind == "burst":
            pins += [(len(slots) + j, stamp // 4 - SYNC_CYCLES + BURST_SPACING * j)
                     for j in range(1, BURST_WINDOWS)]
    return pins, edge_cases


def write_stimulus(path, streams, present, pins, slots, cycles, rng, stress=False):
    control = np.zeros(cycles, dtype=np.int64)
    if stress:
        # five windows opened 16 cycles apart, the fifth finds four open
        burst = nominal_start(len(slots)) // 4
        pins = pins + [(len(slots) + BURST_WINDOWS + j, burst + 16 * j) for j in range(5)]
    for k, pin in pins:
        control[pin:pin + 5] |= 1
        message = ((k & 0xFF) << 3) | (((k // SWEEP_SLOTS) & 3) << 1) | (k & 1)
        control[pin + MSG_DELAY] |= 2 | (message << 2)
        if k < len(slots) and slots[k].kind == "repeat":
            control[pin + MSG_DELAY + 40] |= 2 | (message << 2)
    ready = rng.random(cycles) < 0.7
    if stress:
        # the record FIFO stays full over several slots
        stall = nominal_start(4) // 4
        ready[stall:stall + 1200] = False
    control |= ready.astype(np.int64) << 13
    control |= present[0][:cycles].astype(np.int64) << 14
    control |= present[1][:cycles].astype(np.int64) << 15

    def words(x):
        raw = ((x[:, 0] & 0xFF) << 8) | (x[:, 1] & 0xFF)
        raw = raw.reshape(-1, 4).astype(np.uint64)
        return (raw[:, 0] | (raw[:, 1] << np.uint64(16)) | (raw[:, 2] << np.uint64(32)) |
                (raw[:, 3] << np.uint64(48)))

    wa, wb = words(streams[0]), words(streams[1])
    with open(path, "w") as out:
        out.write(f"{cycles}\n")
        for c in range(cycles):
            out.write(f"{int(wa[c]):016x} {int(wb[c]):016x} {int(control[c]):04x}\n")

# ============================================================================
# Model side
# ============================================================================

def search_starts(trace):
    # start sample n0 of every search, by the serial rule
    passes = (trace.energy >= P.P_MIN) & ((trace.mag2 << P.RHO_SHIFT) >= P.RHO_NUM * 128 * trace.energy)
    starts, holdoff_end, idle_from, blocked = [], -1, 0, 0
    for n0 in np.flatnonzero(passes).tolist():
        if n0 < idle_from:
            continue
        if n0 <= holdoff_end:
            blocked += 1
            continue
        last = n0 + P.LOOKAHEAD - 1
        if last >= len(trace.mag2):
            break
        peak = n0 + int(np.argmax(trace.mag2[n0:last + 1]))
        starts.append((n0, peak, holdoff_end))
        holdoff_end = peak + P.HOLDOFF
        idle_from = last + 1
    return starts, blocked


def expected_counts(detections, windows, stream):
    extra = unassigned = 0
    taken = set()
    for d in detections:
        owner = None
        for i, w in enumerate(windows):
            if w.stamp + EDGE_LOW[stream] <= d.peak <= w.stamp + EDGE_HIGH[stream]:
                owner = i
                break
        if owner is None:
            unassigned += 1
        elif owner in taken:
            extra += 1
        else:
            taken.add(owner)
    return extra, unassigned

# ============================================================================
# Run and compare
# ============================================================================

def build(obj, rtl):
    obj.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style",
               "--top-module", "tb_receive_core", "-j", "4", "--Mdir", str(obj), "-o", "tb",
               *[str(rtl / f) for f in RTL], str(TB)]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return obj / "tb"


def parse_log(path):
    log = {"D": [], "S": [], "M": [], "R": [], "P": [], "E": [], "C": None, "X": None}
    with open(path) as lines:
        for line in lines:
            field = line.split()
            if not field:
                continue
            if field[0] in ("D", "S", "M", "R", "P"):
                log[field[0]].append([int(v) for v in field[1:]])
            elif field[0] == "E":
                log["E"].append(line.strip())
            elif field[0] == "C":
                log["C"] = [int(v) for v in field[1:]]
            elif field[0] == "X":
                log["X"] = int(field[1])
            else:
                raise ValueError(f"unparsed log line: {line!r}")
    if log["C"] is None or log["X"] is None:
        raise ValueError("log has no end")
    return log


def signed16(v):
    return v - 65536 if v >= 32768 else v


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "det" / "unit"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL under test")
    parser.add_argument("--stress", action="store_true",
                        help="window overflow and a long record stall, records may be dropped")
    parser.add_argument("--plant", choices=["none", "snr", "record"], default="none",
                        help="corrupt the model result to show that the compare fails")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    slots = build_slots(rng)
    length = 4 * ((nominal_start(len(slots)) + 1600) // 4)
    streams = build_streams(slots, args.seed * 10, length)
    traces = [rx.ReceiveChain().run(x) for x in streams]
    present = absent_blocks(slots, traces, length)
    for x, flags in zip(streams, present):
        x[np.repeat(~flags, 4)] = 0
    traces = [rx.ReceiveChain().run(x, present=flags) for x, flags in zip(streams, present)]
    pins, edge_cases = choose_pins(slots, traces[0].detections, rng)
    cycles = length // 4
    name = f"{'stress_' if args.stress else ''}{args.seed}"
    stim = out / f"stim_{name}.txt"
    write_stimulus(stim, streams, present, pins, slots, cycles, rng, args.stress)

    binary = build(out / "obj", Path(args.rtl))
    log_path = out / f"log_{name}.txt"
    subprocess.run([str(binary), f"+stim={stim}", f"+log={log_path}"], check=True,
                   stdout=subprocess.DEVNULL)
    log = parse_log(log_path)

    failures = []

    def check(condition, text):
        if not condition:
            failures.append(text)

    check(log["X"] == 0 and not log["E"], f"testbench errors: {log['E'][:5]}")

    # stamps
    stamps = [s[1] for s in log["S"]]
    all_pins = [pin for _, pin in pins]
    if args.stress:
        burst = nominal_start(len(slots)) // 4
        all_pins += [burst + 16 * j for j in range(5)]
    check(stamps == [4 * (pin + SYNC_CYCLES) for pin in all_pins],
          "stamps differ from pin cycle + synchronizer")

    # windows, as the window unit sees messages and stamps
    events = sorted([(s[0], 0, s[1]) for s in log["S"]] + [(m[0], 1, m[1], m[2]) for m in log["M"]])
    windows, fresh, last_stamp, unstamped = [], False, None, 0
    for event in events:
        if event[1] == 0:
            fresh, last_stamp = True, event[2]
        elif fresh:
            windows.append(rx.Window(slot=event[2], tag=event[3], stamp=last_stamp))
            fresh = False
        else:
            unstamped += 1

    # the model again, with the sweep restarts of these windows
    noise_events = {}
    restarts = rx.sweep_restarts(windows)
    traces = [rx.ReceiveChain().run(x, restarts, noise_events, flags)
              for x, flags in zip(streams, present)]

    # detections and records per stream
    latencies, input_latencies, record_latencies = [], [], []
    for stream in range(2):
        model_dets = traces[stream].detections
        if args.plant == "snr" and stream == 1 and model_dets:
            model_dets[0].snr ^= 1
        rtl_dets = [d for d in log["D"] if d[0] == stream]
        got = [(d[2], d[3], d[4]) for d in rtl_dets]
        want = [(d.peak, d.snr, d.cfo & 0xFFFF) for d in model_dets]
        check(got == want, f"stream {stream}: detections differ\n  rtl   {got}\n  model {want}")

        starts, _ = search_starts(traces[stream])
        for (n0, peak, _), d in zip(starts, rtl_dets):
            if peak == d[2]:
                latencies.append((d[5] - 4 * ((n0 + P.LOOKAHEAD - 1) // 4)) // 4)
                input_latencies.append(d[1] - (n0 + P.LOOKAHEAD - 1) // 4)
        for d in rtl_dets:
            cycles_to_record = [r[0] - d[1] for r in log["R"]
                                if r[1] == stream and r[4] == 0 and r[5] == d[2]]
            record_latencies += cycles_to_record

        model_records = rx.assign_windows(model_dets, windows, stream, restart=RESTART[stream])
        if args.plant == "record" and stream == 0 and model_records:
            model_records[-1].slot ^= 1
        want_records = sorted((r.stamp, r.slot, r.tag, r.kind, r.peak, r.restart, r.snr,
                               r.cfo & 0xFFFF, r.offset) for r in model_records)
        rtl_records = sorted((r[6], r[2], r[3], r[4], r[5], r[7], r[8], r[9], signed16(r[10]))
                             for r in log["R"] if r[1] == stream)
        counts = log["C"]
        check(counts[stream] == len(model_dets), f"stream {stream}: detection count")
        if args.stress:
            # every record is the model's, and each one missing is counted
            missing = list(want_records)
            unknown = []
            for record in rtl_records:
                if record in missing:
                    missing.remove(record)
                else:
                    unknown.append(record)
            check(not unknown, f"stream {stream}: records not in the model: {unknown}")
            check(len(missing) == counts[6 + stream] + counts[8 + stream],
                  f"stream {stream}: {len(missing)} records missing, overflow "
                  f"{counts[6 + stream]} and drops {counts[8 + stream]} counted")
            check(counts[6 + stream] > 0 and counts[8 + stream] > 0,
                  f"stream {stream}: no window overflow or no drop")
        else:
            check(rtl_records == want_records,
                  f"stream {stream}: records differ\n  rtl   {rtl_records}\n  model {want_records}")
            extra, unassigned = expected_counts(model_dets, windows, stream)
            check(counts[2 + stream] == extra,
                  f"stream {stream}: extra count {counts[2 + stream]} != {extra}")
            check(counts[4 + stream] == unassigned,
                  f"stream {stream}: unassigned count {counts[4 + stream]} != {unassigned}")
            check(counts[6 + stream] == 0, f"stream {stream}: window overflow")
            check(counts[8 + stream] == 0, f"stream {stream}: records dropped")

        progress = np.array([p[1 + stream] for p in log["P"]], dtype=np.int64)
        check(np.all(np.diff(progress) >= 0), f"stream {stream}: progress index steps back")
    check(log["C"][10] == unstamped, f"unstamped count {log['C'][10]} != {unstamped}")

    # The burst frame belongs to the oldest window, which must still be open
    # with the three after it when the detection is made, so the queue is full.
    burst_slot = next(k for k, slot in enumerate(slots) if slot.kind == "burst")
    burst_owned = []
    for stream in range(2):
        model_records = rx.assign_windows(traces[stream].detections, windows, stream)
        head = [r for r in model_records if r.slot == burst_slot]
        later = [r for r in model_records if len(slots) < r.slot < len(slots) + BURST_WINDOWS]
        burst_owned.append(len(head) == 1 and head[0].kind == rx.KIND_DETECT and
                           len(later) == BURST_WINDOWS - 1 and
                           all(r.kind == rx.KIND_MISS for r in later))
        detection = [d for d in log["D"] if d[0] == stream and head and d[2] == head[0].peak]
        opens = sorted(m[0] for m in log["M"] if len(slots) < m[1] < len(slots) + BURST_WINDOWS)
        check(detection and len(opens) == BURST_WINDOWS - 1 and opens[-1] < detection[0][1],
              f"stream {stream}: the burst's four windows are not all open at its detection")
    check(all(burst_owned), f"burst frame not owned by the oldest window: {burst_owned}")

    # coverage of the cases the test is for
    starts_a, blocked_a = search_starts(traces[0])
    starts_b, blocked_b = search_starts(traces[1])
    all_starts = starts_a + starts_b
    lanes = sorted({n0 % 4 for n0, _, _ in all_starts})
    near_holdoff = [n0 - hold for n0, _, hold in all_starts if hold >= 0 and n0 - hold <= 8]
    ex_a, un_a = expected_counts(traces[0].detections, windows, 0)
    # detections beside and inside blocks without data
    gap_cases = set()
    for stream in range(2):
        absent = np.flatnonzero(~present[stream][START_ABSENT[stream]:]) + START_ABSENT[stream]
        for d in traces[stream].detections:
            last = d.peak // 4 - P.NOISE_LAG
            inside = any(last - 31 <= block <= last for block in absent)
            beside = any(block in (last - 32, last + 1) for block in absent)
            if inside:
                gap_cases.add("no gap" if d.snr == P.SNR_NO_GAP else "measured inside")
            elif beside:
                gap_cases.add("measured beside")
    early = [[d for d in trace.detections if d.peak < nominal_start(0)] for trace in traces]
    gap_start = 4 * (P.NOISE_LAG + 31)
    if len(early[0]) == 1 and 4 * P.NOISE_LAG <= early[0][0].peak < gap_start and \
            early[0][0].snr == P.SNR_NO_GAP:
        gap_cases.add("window before index 0")
    if len(early[1]) == 1 and early[1][0].peak >= gap_start and early[1][0].snr != P.SNR_NO_GAP:
        gap_cases.add("measured after the first blocks without data")
    coverage = {
        "start lanes": lanes,
        "window edge relations": sorted(set(edge_cases)),
        "extra detections (two in a window), A": ex_a,
        "detections in no window, A": un_a,
        "passing samples blocked by hold-off": blocked_a + blocked_b,
        "starts within 8 samples after a hold-off end": near_holdoff,
        "unstamped messages": unstamped,
        "miss records": sum(1 for r in log["R"] if r[4] == 1),
        "noise average events, both streams": noise_events,
        "CFO cases, both streams": cfo_cases(traces[0].detections + traces[1].detections),
        "no-gap cases of blocks without data": sorted(gap_cases),
        "burst frame owned by the oldest of four windows": burst_owned,
    }
    check(lanes == [0, 1, 2, 3], "not every start lane covered")
    low, high = EDGE_LOW[0], EDGE_HIGH[0]
    check({low, high} <= set(edge_cases) and set(edge_cases) & {low - 1, low - 2} and
          set(edge_cases) & {high + 1, high + 2}, "window edges not covered")
    # The hold-off is longer than a window, so two detections never share one
    # here, and tb_window_unit covers that case with detections it drives.
    check(ex_a > 0 or P.WIN_EARLY + P.WIN_LATE < P.HOLDOFF,
          "two-in-a-window case not covered")
    check(un_a > 0, "no-window case not covered")
    check(blocked_a + blocked_b > 0, "hold-off never blocked a start")
    check(gap_cases == {"no gap", "measured beside", "window before index 0",
                        "measured after the first blocks without data"},
          f"no-gap cases not all covered: {sorted(gap_cases)}")
    check(P.NOISE_AVERAGE_SHIFT == 0 or
          all(noise_events.get(event, 0) > 0
              for event in ("sweep restart", "gate restart", "full weight", "noise floor")),
          "noise average: sweep restart, gate restart, full weight or noise floor not covered")
    check(all(coverage["CFO cases, both streams"].values()),
          "CFO half-turns or saturated codes not covered")

    print(f"seed {args.seed}: {cycles} cycles, {len(windows)} windows, "
          f"{len(traces[0].detections)} + {len(traces[1].detections)} detections, "
          f"{len(log['R'])} records")
    for name, value in coverage.items():
        print(f"  {name:45s} {value}")
    if latencies:
        print(f"  look-ahead end at the detector input to det_valid: "
              f"{min(latencies)} to {max(latencies)} cycles")
        print(f"  look-ahead end at the core input to det_valid:     "
              f"{min(input_latencies)} to {max(input_latencies)} cycles")
    if record_latencies:
        print(f"  det_valid to record_valid:                         "
              f"{min(record_latencies)} to {max(record_latencies)} cycles")
    for text in failures:
        print("FAIL:", text)
    print("PASS" if not failures else "FAILED")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
