#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# measure_snr.py  Per-frame SNR error of the noise estimate variants
# ----------------------------------------------------------------------------
# Usage: python3 scripts/measure_snr.py [--quick] [--seed N] [--sweep-frames N]
#                                       [--variant NAME=CONST:VALUE,... ...]
#                                       [--only NAME ...] [--json FILE]

import argparse
import json
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from types import SimpleNamespace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.params import load_params                                          # noqa: E402
from model.rx import (KIND_DETECT, ReceiveChain, Window, assign_windows,     # noqa: E402
                      sweep_restarts)
from model.tx import FrameSpec, make_stream                                   # noqa: E402
from measure_rates import fmt, table                                         # noqa: E402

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


MEASUREMENTS = dict(constant=measure_constant, position=measure_position,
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
