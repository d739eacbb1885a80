#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# measure_snr.py  Per-frame SNR error of the noise estimate variants
# ----------------------------------------------------------------------------
# Usage: python3 scripts/measure_snr.py [--quick] [--seed N] [--sweep-frames N]
#                                       [--variant NAME=CONST:VALUE,... ...]
#                                       [--only NAME ...] [--json FILE]

import argparse
import json
import math
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from types import SimpleNamespace

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.params import load_params                                          # noqa: E402
from model.rx import (KIND_DETECT, ReceiveChain, Window, assign_windows,     # noqa: E402
                      sweep_restarts)
from model.tx import FrameSpec, from_words, make_stream                      # noqa: E402
from measure_rates import fmt, table                                         # noqa: E402

sys.path.insert(0, os.path.join(ROOT, "tb"))
import scenario                                                              # noqa: E402

SPACING      = 480       # samples between frame starts, 1 us
FIRST_START  = 1200
FRAMES       = 128       # frames per stream
PEAK_DELAY   = 259.5     # first chip to metric peak, samples, plus the offset
PEAK_SLACK   = 2.0
CODE_PER_DB  = 4
ZERO_DB_CODE = 64
WORKERS      = 2

# The variants compared by default: one gap on the rounded filter output,
# the fine noise path alone, the sweep average alone, and both
GAP     = {"NOISE_FRAC": 0, "NOISE_FLOOR": 0, "NOISE_BITS": 23}
FINE    = {"NOISE_FRAC": 2, "NOISE_FLOOR": 136, "NOISE_BITS": 27}
SINGLE  = {"NOISE_AVERAGE_SHIFT": 0, "NOISE_GATE": 0}
AVERAGE = {"NOISE_AVERAGE_SHIFT": 4, "NOISE_AVERAGE_FRAC": 4, "NOISE_GATE": 48}

VARIANTS = {
    "gap":          {**GAP, **SINGLE},
    "fine":         {**FINE, **SINGLE},
    "average":      {**GAP, **AVERAGE},
    "fine+average": {**FINE, **AVERAGE},
}

# ============================================================================
# One stream of frames
# ============================================================================

def run_stream(job):
    params = job["params"]
    rng = np.random.default_rng(job["seed"])
    count = job.get("frames", FRAMES)
    starts = [FIRST_START + k * SPACING for k in range(count)]
    snr_values = job["snr"] if isinstance(job["snr"], list) else [job["snr"]]
    frames = []
    for k in range(count):
        frames.append(FrameSpec(sector=k, snr_db=snr_values[k % len(snr_values)],
                                offset=float(rng.uniform(0, 1)),
                                cfo_hz=float(rng.uniform(-2e6, 2e6)),
                                level_rms=job.get("level", 32.0)))
    length = FIRST_START + count * SPACING + 2 * SPACING
    length += -length % 4
    samples = make_stream(starts, frames, length, seed=job["seed"] + 7919,
                          noise_rms=job.get("noise_rms"))

    # A new sweep tag every sweep_frames windows
    nominal = int(np.floor(PEAK_DELAY))
    sweep_frames = job["sweep_frames"]
    windows = [Window(slot=k % sweep_frames, tag=(k // sweep_frames) % 4,
                      stamp=start + nominal - params.T_NOM_A)
               for k, start in enumerate(starts)]
    trace = ReceiveChain(params).run(samples, sweep_restarts(windows, params))
    records = assign_windows(trace.detections, windows, 0, params=params)

    rows = []
    for k, (frame, start, record) in enumerate(zip(frames, starts, records)):
        expected = start + frame.offset + PEAK_DELAY
        detected = record.kind == KIND_DETECT
        right = detected and abs(record.peak - expected) <= PEAK_SLACK
        rows.append(dict(snr_db=frame.snr_db, position=k % sweep_frames, detected=detected,
                         right_peak=right,
                         error=((record.snr - ZERO_DB_CODE) / CODE_PER_DB - frame.snr_db)
                         if right else None))
    return dict(rows=rows, extra=len(trace.detections) - sum(r["detected"] for r in rows))


def run_noise(job):
    samples = make_stream([], [], job["length"], seed=job["seed"], noise_rms=job["noise_rms"])
    return len(ReceiveChain(job["params"]).run(samples).detections)


def run_jobs(function, jobs):
    with ProcessPoolExecutor(max_workers=WORKERS) as pool:
        return list(pool.map(function, jobs))

# ============================================================================
# Three methods side by side
# ============================================================================
# Method 1 is one gap on the rounded filter output, method 2 the model's own
# and method 3 the frame's own energy, at the peaks of method 2. Method 3 is
# not in the model, so it is worked out here on the model's trace, in three
# forms: frame (128 P - |M|^2), frame-self (less |M|^2 / 4) and quadrature
# (the energy of d at right angles to M, which needs sum d^2). Each gives the
# noise energy per term Z = 2 S N + N^2 and the signal term X, and the SNR
# of the filter output is sqrt(X) / (sqrt(X + Z) - sqrt(X)).

LEVELS      = (8.0, 16.0, 32.0, 48.0, 90.0)
SET_POINTS  = (5, 10, 15, 20, 25, 30, 35)
FRAME_KINDS = ("frame", "frame-self", "quadrature")
TAGS        = 4          # sweep tags, two bits


def sample_snr_db(snr_db, level):
    # SNR of the 8-bit samples: the set noise plus 1/12 LSB^2 per rail of rounding
    return -10 * math.log10(10 ** (-snr_db / 10) + 1 / (6 * level ** 2))


def frame_estimates(trace, peak):
    energy = int(trace.energy[peak])
    mag2 = int(trace.mag2[peak])
    index = peak - 2 * np.arange(128)
    index = index[index >= 0]
    d = trace.d[index, 0] + 1j * trace.d[index, 1]
    turn = np.exp(-1j * math.atan2(int(trace.mq[peak]), int(trace.mi[peak])))
    quadrature = float(np.sum((d * turn).imag ** 2))
    excess = {"frame": 128 * energy - mag2,
              "frame-self": 128 * energy - mag2 - (mag2 >> 2),
              "quadrature": 2 * 128 * quadrature}
    out = {}
    for kind, value in excess.items():
        z = max(value, 1) / (127 * 128)
        x = max(mag2 / 128 ** 2 - z / 128, 1e-9)
        out[kind] = 10 * math.log10(math.sqrt(x) / (math.sqrt(x + z) - math.sqrt(x)))
    return out


def method_rows(samples, starts, frames, windows, params, clean=None):
    gap = SimpleNamespace(**{**vars(params), **GAP, **SINGLE})
    trace_gap = ReceiveChain(gap).run(samples)
    trace = ReceiveChain(params).run(samples, sweep_restarts(windows, params))
    records_gap = assign_windows(trace_gap.detections, windows, 0, params=gap)
    records = assign_windows(trace.detections, windows, 0, params=params)
    rows = []
    for k, (frame, start) in enumerate(zip(frames, starts)):
        if frame.snr_db is None:
            continue
        expected = start + frame.offset + PEAK_DELAY
        record, first = records[k], records_gap[k]
        if record.kind != KIND_DETECT or abs(record.peak - expected) > PEAK_SLACK:
            rows.append(dict(snr_db=frame.snr_db, right_peak=False))
            continue
        row = dict(snr_db=frame.snr_db, level=frame.level_rms, right_peak=True, slot=record.slot,
                   sample_db=sample_snr_db(frame.snr_db, frame.level_rms),
                   gap=(first.snr - ZERO_DB_CODE) / CODE_PER_DB,
                   average=(record.snr - ZERO_DB_CODE) / CODE_PER_DB,
                   **frame_estimates(trace, record.peak))
        if clean is not None:
            span = slice(start, start + 258)
            noise = samples[span, 0] + 1j * samples[span, 1] - clean[span]
            row["measured_sample_db"] = 10 * math.log10(np.mean(np.abs(clean[span]) ** 2) /
                                                        np.mean(np.abs(noise) ** 2))
        rows.append(row)
    return rows


def run_methods(job):
    params = job["params"]
    rng = np.random.default_rng(job["seed"])
    count = job.get("frames", FRAMES)
    starts = [FIRST_START + k * SPACING for k in range(count)]
    values = job["snr"] if isinstance(job["snr"], list) else [job["snr"]]
    frames = [FrameSpec(sector=k, snr_db=values[k % len(values)],
                        offset=float(rng.uniform(0, 1)), cfo_hz=float(rng.uniform(-2e6, 2e6)),
                        level_rms=job["level"]) for k in range(count)]
    length = FIRST_START + count * SPACING + 2 * SPACING
    length += -length % 4
    samples, clean = make_stream(starts, frames, length, seed=job["seed"] + 7919,
                                 noise_rms=job.get("noise_rms"), return_clean=True)
    nominal = int(np.floor(PEAK_DELAY))
    windows = [Window(slot=k % 16, tag=(k // 16) % TAGS,
                      stamp=start + nominal - params.T_NOM_A) for k, start in enumerate(starts)]
    return method_rows(samples, starts, frames, windows, params, clean)


def frame_offsets(params, seed, streams):
    # Calibration of each frame variant: median error zero at 5 dB, level 32
    rows = [row for result in run_jobs(run_methods, [
        dict(params=params, seed=seed + 5 + 1000 * index, snr=5.0, level=32.0,
             noise_rms=32.0 / 10 ** 0.25) for index in range(streams)]) for row in result
            if row["right_peak"]]
    return {kind: float(np.median([row[kind] - row["snr_db"] for row in rows]))
            for kind in FRAME_KINDS}


def method_stats(rows, kind, offsets, against="snr_db"):
    rows = [row for row in rows if row["right_peak"]]
    return error_stats([row[kind] - offsets.get(kind, 0.0) - row[against] for row in rows])


def measure_methods(variants, seed, streams, sweep_frames):
    params = load_params()
    offsets = frame_offsets(params, seed, streams)
    print("\nframe variant offsets (dB): " +
          ", ".join(f"{kind} {value:+.2f}" for kind, value in offsets.items()))
    out, lines, spread = dict(offsets=offsets), [], []
    for level in LEVELS:
        for snr in SET_POINTS:
            results = run_jobs(run_methods, [
                dict(params=params, seed=seed + 31 * snr + int(level) + 1000 * index,
                     snr=float(snr), level=level, noise_rms=level / 10 ** (snr / 20))
                for index in range(streams)])
            rows = [row for result in results for row in result]
            found = [row for row in rows if row["right_peak"]]
            cell = dict(frames=len(rows), right_peak=len(found),
                        sample_db=sample_snr_db(snr, level),
                        measured_sample_db=float(np.mean([r["measured_sample_db"] for r in found])))
            for kind in ("gap", "average") + FRAME_KINDS:
                cell[kind] = method_stats(rows, kind, offsets)
                cell[kind + "/8-bit"] = method_stats(rows, kind, offsets, "sample_db")
            out[f"{level:.0f}/{snr}"] = cell
            lines.append([fmt(level, 0), str(snr), fmt(cell["sample_db"]),
                          fmt(cell["measured_sample_db"]), f"{len(found)}/{len(rows)}"] +
                         [f"{fmt(cell[kind]['mean'])} / {fmt(100 * cell[kind]['within_1db'], 1)}"
                          f" / {fmt(100 * cell[kind + '/8-bit']['within_1db'], 1)}"
                          for kind in ("gap", "average", "frame")] +
                         [fmt(cell["average"]["std"])])
            spread.append([fmt(level, 0), str(snr)] +
                          [f"{fmt(cell[kind]['mean'])} / {fmt(cell[kind]['std'])}"
                           for kind in FRAME_KINDS])
    table("Three methods, constant noise, sweeps of 16: mean error against the set SNR (dB) / "
          "within 1 dB of the set SNR (%) / within 1 dB of the SNR of the 8-bit samples (%)",
          ["level", "set dB", "8-bit dB", "8-bit measured", "found", "1 one gap", "2 average",
           "3 frame", "2 std dB"], lines)
    table("Method 3 variants: mean error / std dB against the set SNR",
          ["level", "set dB"] + list(FRAME_KINDS), spread)
    return out


def measure_spread(variants, seed, streams, sweep_frames):
    # Clean frames at level 90 (60 dB): |M|^2 / (128 P) at the peak and the share of P
    # at right angles to M, over the sampling phase and the carrier offset, and
    # the samples that clip at full scale in 35 dB frames
    params = load_params()
    out, lines = {}, []
    for cfo in (0.0, 1e6, 2e6, 3e6):
        for offset in np.linspace(0.0, 0.875, 8):
            frames = [FrameSpec(sector=0, snr_db=60.0, offset=float(offset), cfo_hz=cfo,
                                level_rms=90.0)]
            samples = make_stream([FIRST_START], frames, FIRST_START + 2 * SPACING, seed,
                                  noise_rms=90.0 / 1000)
            trace = ReceiveChain(params).run(samples)
            peak = trace.detections[0].peak
            index = peak - 2 * np.arange(128)
            d = trace.d[index, 0] + 1j * trace.d[index, 1]
            turn = np.exp(-1j * math.atan2(int(trace.mq[peak]), int(trace.mi[peak])))
            ratio = int(trace.mag2[peak]) / (128 * int(trace.energy[peak]))
            right_angle = float(np.sum((d * turn).imag ** 2)) / int(trace.energy[peak])
            out[f"{cfo:.0f}/{offset:.3f}"] = dict(ratio=ratio, right_angle=right_angle)
            lines.append([f"{cfo / 1e6:.0f}", f"{offset:.3f}", f"{ratio:.3f}",
                          f"{1 / ratio - 1:.3f}", f"{right_angle:.1e}"])
    table("Clean frames at level 90: signal spread and energy at right angles to M",
          ["CFO MHz", "offset", "|M|^2 / 128 P", "spread share", "right angle / P"], lines)

    starts = [FIRST_START + k * SPACING for k in range(FRAMES)]
    rng = np.random.default_rng(seed)
    frames = [FrameSpec(sector=k, snr_db=35.0, offset=float(rng.uniform(0, 1)), level_rms=90.0)
              for k in range(FRAMES)]
    samples = make_stream(starts, frames, FIRST_START + (FRAMES + 1) * SPACING, seed + 1,
                          noise_rms=90.0 / 10 ** 1.75)
    inside = np.concatenate([samples[start:start + 258] for start in starts])
    out["clipped"] = float(np.mean(np.any(np.abs(inside) >= 127, axis=1)))
    print(f"\nlevel 90, 35 dB: {100 * out['clipped']:.2f}% of frame samples at full scale")
    return out

# ============================================================================
# DR-2 cases
# ============================================================================

DR2_SWEEPS = [[33, 6, 30, 9, 27, 12, 24, 15], [9, 33, 6, 27, 15, 30, 12, 24]]


def case_rows(name, params):
    # The model on the sample words of a testbench scenario, training included
    case = scenario.load_case(os.path.join(ROOT, "tests", "cases", f"{name}.json"))
    folder = os.path.join(ROOT, "build", "snr", name)
    expect = scenario.build(case, folder)
    frames_all = [frame for sweep in expect["sweeps"] for frame in sweep["frames"]]
    rows = []
    for stream in "ab":
        with open(os.path.join(folder, "stim", f"stream_{stream}.hex")) as handle:
            words = np.array([int(line, 16) for line in handle if line.strip()], dtype=np.int64)
        samples = from_words(words)
        samples = samples[:len(samples) - len(samples) % 4]
        info = expect["streams"][stream]
        starts, frames, windows = [], [], []
        for sweep_number, sweep in enumerate(expect["sweeps"]):
            for slot, frame in enumerate(sweep["frames"]):
                position = info["first_chip"][frames_all.index(frame)]
                spec = frame["streams"][stream]
                start = int(math.floor(position))
                starts.append(start)
                frames.append(FrameSpec(sector=frame["sector"], snr_db=spec["snr_db"],
                                        offset=position - start, level_rms=spec["level_rms"]))
                windows.append(Window(slot=slot, tag=sweep_number % 4,
                                      stamp=4 * (start // 4) + int(np.floor(PEAK_DELAY)) -
                                      params.T_NOM_A))
        for row in method_rows(samples, starts, frames, windows, params):
            row["stream"] = stream
            rows.append(row)
    return rows


def order_rows(params, seed=31):
    # The stream of test_dr2_order: level 48, noise set per frame
    rng = np.random.default_rng(seed)
    values = [snr for sweep in DR2_SWEEPS for snr in sweep]
    frames = [FrameSpec(sector=k, snr_db=float(snr), offset=float(rng.uniform(0, 1)),
                        cfo_hz=float(rng.uniform(-2e6, 2e6)), level_rms=48.0)
              for k, snr in enumerate(values)]
    starts = [600 + SPACING * k for k in range(len(frames))]
    length = starts[-1] + SPACING + 480
    length += -length % 4
    samples = make_stream(starts, frames, length, seed)
    windows = [Window(slot=k % 8, tag=k // 8, stamp=start) for k, start in enumerate(starts)]
    return method_rows(samples, starts, frames, windows, params)


def order_kept(rows, kind, offsets):
    # Every sweep of eight ranked by the reading in the order of the set values
    for sweep in range(len(rows) // 8):
        chunk = rows[8 * sweep:8 * sweep + 8]
        if not all(row["right_peak"] for row in chunk):
            return False
        readings = [round(4 * (row[kind] - offsets.get(kind, 0.0))) for row in chunk]
        wanted = sorted(range(8), key=lambda k: -chunk[k]["snr_db"])
        got = sorted(range(8), key=lambda k: (-readings[k], k))
        if got != wanted:
            return False
    return True


def measure_dr2(variants, seed, streams, sweep_frames):
    params = load_params()
    offsets = frame_offsets(params, seed, streams)
    out, lines = {}, []
    sets = [("dr2_alternating", case_rows("dr2_alternating", params)),
            ("dr2_full", case_rows("dr2_full", params)),
            ("test_dr2_order", order_rows(params))]
    for name, rows in sets:
        cell = {}
        for kind in ("gap", "average") + FRAME_KINDS:
            stats = method_stats(rows, kind, offsets)
            found = [row for row in rows if row["right_peak"]]
            errors = [row[kind] - offsets.get(kind, 0.0) - row["snr_db"] for row in found]
            outside = sum(1 for error in errors if abs(error) > 1.0)
            cell[kind] = dict(stats, outside=outside, records=len(rows),
                              low=float(min(errors)), high=float(max(errors)))
            if name == "test_dr2_order":
                cell[kind]["order_kept"] = order_kept(rows, kind, offsets)
            lines.append([name, kind, f"{outside} of {len(rows)}", fmt(min(errors)),
                          fmt(max(errors)), fmt(stats["mean"]), fmt(stats["std"]),
                          ("kept" if cell[kind]["order_kept"] else "broken")
                          if name == "test_dr2_order" else "-"])
        out[name] = cell
    table("DR-2 cases on the model: records outside 1 dB of the set SNR",
          ["case", "method", "outside 1 dB", "lowest dB", "highest dB", "mean dB", "std dB",
           "order"], lines)
    return out

# ============================================================================
# Statistics
# ============================================================================

def error_stats(errors):
    errors = np.asarray(errors, dtype=float)
    if len(errors) == 0:
        return dict(frames=0)
    return dict(frames=len(errors), mean=float(errors.mean()), std=float(errors.std()),
                p5=float(np.percentile(errors, 5)), p95=float(np.percentile(errors, 95)),
                worst=float(errors[np.argmax(np.abs(errors))]),
                within_1db=float(np.mean(np.abs(errors) <= 1.0)))


def collect(results, select=lambda row: True):
    rows = [row for result in results for row in result["rows"] if select(row)]
    errors = [row["error"] for row in rows if row["right_peak"]]
    stats = error_stats(errors)
    stats.update(set_frames=len(rows), right_peak=sum(row["right_peak"] for row in rows),
                 extra=sum(result["extra"] for result in results))
    return stats


def stream_jobs(params, seed, streams, sweep_frames, **point):
    return [dict(params=params, seed=seed + 1000 * index, sweep_frames=sweep_frames, **point)
            for index in range(streams)]


def stat_cells(stats):
    return [str(stats["frames"]), fmt(stats.get("mean")), fmt(stats.get("std")),
            fmt(stats.get("p5")), fmt(stats.get("p95")), fmt(stats.get("worst")),
            fmt(100 * stats["within_1db"], 1) if "within_1db" in stats else "-"]


STAT_HEADER = ["frames", "mean dB", "std dB", "p5", "p95", "worst", "within 1 dB %"]

# ============================================================================
# Measurements
# ============================================================================

def measure_constant(variants, seed, streams, sweep_frames):
    # Every frame at one SNR, the noise constant over the stream
    out, lines = {}, []
    for level in (32.0, 48.0):
        for snr in (5, 10, 15, 20, 25, 30):
            for name, params in variants.items():
                results = run_jobs(run_stream, stream_jobs(
                    params, seed + snr * 10 + int(level), streams, sweep_frames,
                    snr=float(snr), level=level, noise_rms=level / 10 ** (snr / 20)))
                stats = collect(results)
                out[f"{name}/{level:.0f}/{snr}"] = stats
                lines.append([name, fmt(level, 0), str(snr), str(stats["set_frames"]),
                              str(stats["right_peak"]), str(stats["extra"])] +
                             stat_cells(stats)[1:])
    table(f"Constant noise, one SNR per stream, sweeps of {sweep_frames} frames",
          ["variant", "level", "SNR dB", "frames", "right peak", "extra"] + STAT_HEADER[1:],
          lines)
    return out


def measure_position(variants, seed, streams, sweep_frames):
    # Error by the frame's place in its sweep, 20 dB at level 32
    out, lines = {}, []
    groups = [(0, 0), (1, 1), (2, 3), (4, 7), (8, 15), (16, 1 << 30)]
    for name, params in variants.items():
        results = run_jobs(run_stream, stream_jobs(params, seed + 77, streams, sweep_frames,
                                                   snr=20.0, level=32.0, noise_rms=3.2))
        for low, high in groups:
            if low >= sweep_frames:
                continue
            stats = collect(results, lambda row: low <= row["position"] <= high)
            label = f"{low + 1}" if low == high else (f"{low + 1}-{high + 1}" if high < 1 << 30
                                                       else f"{low + 1}+")
            out[f"{name}/{label}"] = stats
            lines.append([name, label] + stat_cells(stats))
    table(f"Error by place in the sweep, 20 dB, level 32, sweeps of {sweep_frames} frames",
          ["variant", "frame"] + STAT_HEADER, lines)
    return out


def measure_alternating(variants, seed, streams, sweep_frames):
    # Strong and weak sectors in turn, constant noise
    out, lines = {}, []
    for strong, weak, noise in ((22.0, 3.0, 6.0), (20.0, 6.0, 5.0), (25.0, 10.0, 4.0),
                                (30.0, 15.0, 2.5)):
        for name, params in variants.items():
            results = run_jobs(run_stream, stream_jobs(params, seed + int(strong * weak), streams,
                                                       sweep_frames, snr=[strong, weak],
                                                       noise_rms=noise))
            for label, value in (("strong", strong), ("weak", weak)):
                stats = collect(results, lambda row: row["snr_db"] == value)
                out[f"{name}/{strong:.0f}/{weak:.0f}/{label}"] = stats
                lines.append([name, f"{strong:.0f}/{weak:.0f}", fmt(noise, 1), label] +
                             stat_cells(stats))
    table(f"Alternating strong and weak sectors, constant noise, sweeps of {sweep_frames} frames",
          ["variant", "strong/weak dB", "noise rms", "sector"] + STAT_HEADER, lines)
    return out


def measure_per_frame_noise(variants, seed, streams, sweep_frames):
    # The DR-2 set values at level 48 with the noise set per frame, against the
    # assumption of constant noise, to show what the gate keeps
    out, lines = {}, []
    values = [33.0, 6.0, 30.0, 9.0, 27.0, 12.0, 24.0, 15.0]
    for name, params in variants.items():
        results = run_jobs(run_stream, stream_jobs(params, seed + 4242, streams, sweep_frames,
                                                   snr=values, level=48.0))
        for snr in sorted(values, reverse=True):
            stats = collect(results, lambda row: row["snr_db"] == snr)
            out[f"{name}/{snr:.0f}"] = stats
            lines.append([name, fmt(snr, 0)] + stat_cells(stats))
        stats = collect(results)
        out[f"{name}/all"] = stats
        lines.append([name, "all"] + stat_cells(stats))
    table(f"DR-2 set values, level 48, noise set per frame, sweeps of {sweep_frames} frames",
          ["variant", "SNR dB"] + STAT_HEADER, lines)
    return out


def single_gap_means(variants, seed, streams, sweep_frames, points, settings):
    # Mean error of one gap at each point for each setting, with the floor
    # that the 8-bit input alone sets, 10 log10(6 level^2)
    out, lines = {}, []
    base = vars(next(iter(variants.values())))
    for level, snr in points:
        means = []
        for setting in settings:
            params = SimpleNamespace(**{**base, **setting, "NOISE_AVERAGE_SHIFT": 0,
                                        "NOISE_GATE": 0})
            results = run_jobs(run_stream, stream_jobs(
                params, seed + snr * 10 + int(level), streams, sweep_frames, snr=float(snr),
                level=level, noise_rms=level / 10 ** (snr / 20)))
            means.append(collect(results).get("mean"))
        ratio = 10 ** (snr / 10) / (6 * level ** 2)
        floor = -10 * np.log10(1 + ratio)
        out[f"{level:.0f}/{snr}"] = dict(means=means, input_floor=float(floor))
        lines.append([fmt(level, 0), str(snr)] + [fmt(value) for value in means] + [fmt(floor)])
    return out, lines


def measure_fraction(variants, seed, streams, sweep_frames):
    # One gap against the fraction bits of the noise sums
    points = ((32.0, 20), (32.0, 25), (32.0, 30), (48.0, 25), (48.0, 30), (48.0, 33),
              (90.0, 30), (90.0, 35))
    settings = [{"NOISE_FRAC": frac, "NOISE_FLOOR": 0} for frac in range(4)]
    out, lines = single_gap_means(variants, seed, streams, sweep_frames, points, settings)
    table("Mean error of one gap against the fraction bits of the noise sums",
          ["level", "SNR dB", "0 bits", "1 bit", "2 bits", "3 bits", "8-bit input alone"], lines)
    return out


def measure_floor(variants, seed, streams, sweep_frames):
    # One gap on the fine path at low levels, without and with the floor
    points = ((8.0, 20), (8.0, 30), (8.0, 35), (12.0, 30), (12.0, 35), (16.0, 35), (32.0, 30))
    settings = [{"NOISE_FRAC": 2, "NOISE_FLOOR": floor} for floor in (0, 136)]
    out, lines = single_gap_means(variants, seed, streams, sweep_frames, points, settings)
    table("Mean error of one gap on the fine path, without and with NOISE_FLOOR",
          ["level", "SNR dB", "no floor", "floor 136", "8-bit input alone"], lines)
    return out


def measure_false_alarms(variants, seed, streams, sweep_frames):
    out, lines = {}, []
    length = 120000 if streams == 1 else 960000
    for noise in (4.0, 32.0):
        for name, params in variants.items():
            jobs = [dict(params=params, seed=seed + index, length=length, noise_rms=noise)
                    for index in range(WORKERS)]
            detections = sum(run_jobs(run_noise, jobs))
            windows = WORKERS * length / SPACING
            out[f"{name}/{noise:.0f}"] = dict(detections=detections, windows=windows)
            lines.append([name, fmt(noise, 0), f"{windows:.0f}", str(detections)])
    table("False alarms on noise only", ["variant", "noise rms", "480-sample windows",
                                          "detections"], lines)
    return out


MEASUREMENTS = dict(methods=measure_methods, dr2=measure_dr2, spread=measure_spread,
                    constant=measure_constant, position=measure_position,
                    alternating=measure_alternating, per_frame_noise=measure_per_frame_noise,
                    fraction=measure_fraction, floor=measure_floor,
                    false_alarms=measure_false_alarms)

# ============================================================================
# Main
# ============================================================================

def parse_variant(text, base):
    name, _, settings = text.partition("=")
    values = dict(base)
    for item in filter(None, settings.split(",")):
        constant, value = item.split(":")
        if constant not in values:
            raise ValueError(f"unknown constant {constant}")
        values[constant] = int(value)
    return name, SimpleNamespace(**values)


def main():
    parser = argparse.ArgumentParser(description="Per-frame SNR error of noise estimate variants")
    parser.add_argument("--seed", type=int, default=20261221)
    parser.add_argument("--quick", action="store_true", help="one stream per point")
    parser.add_argument("--sweep-frames", type=int, default=16)
    parser.add_argument("--variant", action="append", default=[],
                        metavar="NAME=CONST:VALUE,...")
    parser.add_argument("--only", action="append", choices=sorted(MEASUREMENTS))
    parser.add_argument("--json")
    args = parser.parse_args()

    base = vars(load_params())
    if args.variant:
        variants = dict(parse_variant(text, base) for text in args.variant)
    else:
        variants = {name: SimpleNamespace(**{**base, **settings})
                    for name, settings in VARIANTS.items()}
    streams = 1 if args.quick else 8
    print(f"seed {args.seed}, {streams} streams of {FRAMES} frames per point, "
          f"sweeps of {args.sweep_frames} frames, SNR_OFFSET {base['SNR_OFFSET']}")
    for name, params in variants.items():
        print(f"  {name}: NOISE_FRAC {params.NOISE_FRAC}, NOISE_FLOOR {params.NOISE_FLOOR}, "
              f"NOISE_AVERAGE_SHIFT "
              f"{params.NOISE_AVERAGE_SHIFT}, NOISE_AVERAGE_FRAC {params.NOISE_AVERAGE_FRAC}, "
              f"NOISE_GATE {params.NOISE_GATE}")
    results = {}
    for name in args.only or list(MEASUREMENTS):
        began = time.time()
        results[name] = MEASUREMENTS[name](variants, args.seed, streams, args.sweep_frames)
        print(f"\n({name}: {time.time() - began:.0f} s)")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(results, handle, indent=1)


if __name__ == "__main__":
    main()
