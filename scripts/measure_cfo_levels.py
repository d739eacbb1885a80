#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# measure_cfo_levels.py  CFO error of the accuracy sets at any level
# ----------------------------------------------------------------------------
# Usage: python3 scripts/measure_cfo_levels.py [--levels L,...] [--snrs S,...]
#            [--offsets=MHz,...] [--path built|exact|fine] [--set NAME=VALUE ...]
#            [--draws N] [--idle SAMPLES,DC,SIGMA] [--first N] [--json FILE]

import argparse
import json
import math
import os
import sys
import time
from multiprocessing import Pool

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests", "model"))

import model.rx as rx                                                # noqa: E402
import test_cfo_accuracy as accuracy                                 # noqa: E402

LEVELS  = (8.0, 12.0, 16.0, 24.0, 32.0, 48.0, 64.0, 90.0)
WORKERS = int(os.environ.get("WORKERS", "4"))

# ============================================================================
# Paths of the CFO
# ============================================================================
# built: the model as it stands. exact: the exact angle of Mu times the gain
# in place of the CORDIC. fine: the exact angle of the metric of the product
# of the fine filter output g, which has NOISE_FRAC more fraction bits than f.
# --set changes a constant of the model, such as the rounding of the DC
# removal (DC_ROUND, DC_STEP_ROUND) or the fraction bits it keeps (DC_Y_FRAC).

def exact_angle(mi, mq, params=rx.PARAMS):
    angle = params.CFO_GAIN / 4096 * math.atan2(mq, mi) / (2 * math.pi) * 65536
    return rx.clamp(math.floor(angle + 0.5), -32768, 32767)


def fine_product(self, g):
    gi, gq = g[:, 0], g[:, 1]
    gi_lag, gq_lag = rx._delay(gi, self.params.DIFF_LAG), rx._delay(gq, self.params.DIFF_LAG)
    return np.stack([gi * gi_lag + gq * gq_lag, gq * gi_lag - gi * gq_lag], axis=1)


def fine_run(self, x, *args, **kwargs):
    # d must stay that of f, so the product of g replaces u after the fact
    trace = rx.ReceiveChain.plain_run(self, x, *args, **kwargs)
    metric = self.correlate(fine_product(self, trace.fine), 2 * self.params.NOISE_FRAC + 8)
    for detection in trace.detections:
        index = detection.peak
        detection.cfo = exact_angle(int(metric[index, 0]), int(metric[index, 1]))
    return trace


def choose_path(path, settings=()):
    for name, value in settings:
        setattr(rx.PARAMS, name, value)
    if path in ("exact", "fine"):
        rx.cordic_angle = exact_angle
    if path == "fine":
        rx.ReceiveChain.plain_run = rx.ReceiveChain.run
        rx.ReceiveChain.run = fine_run

# ============================================================================
# Sets
# ============================================================================

def one_set(job):
    level, snr, offset, draw, idle, first = job
    errors = accuracy.cfo_errors(level, snr, offset, draw, idle, first)
    return dict(level=level, snr=snr, offset=offset, draw=draw, frames=len(errors),
                mean=float(np.mean(errors)), rms=float(np.sqrt(np.mean(errors ** 2))),
                errors=errors.tolist())


def verdict(row):
    mean_bound, rms_bound = accuracy.BOUNDS.get(row["snr"], (None, None))
    if rms_bound is None:
        return "-"
    failed = (row["frames"] < accuracy.SET_MIN or row["rms"] > rms_bound or
              (mean_bound is not None and abs(row["mean"]) > mean_bound))
    return "FAIL" if failed else "pass"


def numbers(text, kind):
    return tuple(kind(value) for value in text.split(","))


def main():
    parser = argparse.ArgumentParser(description="CFO error of the accuracy sets per level")
    parser.add_argument("--levels", type=lambda text: numbers(text, float), default=LEVELS)
    parser.add_argument("--snrs", type=lambda text: numbers(text, int),
                        default=tuple(accuracy.BOUNDS))
    parser.add_argument("--offsets", type=lambda text: numbers(text, float),
                        default=accuracy.OFFSETS_MHZ)
    parser.add_argument("--path", choices=("built", "exact", "fine"), default="built")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--draws", type=int, default=0,
                        help="run each set on N other seeds instead of its own")
    parser.add_argument("--idle", type=lambda text: numbers(text, float),
                        help="lead-in of SAMPLES samples of DC plus noise of SIGMA per rail")
    parser.add_argument("--first", type=int, help="count the first N frames of a set only")
    parser.add_argument("--json")
    args = parser.parse_args()
    idle = None
    if args.idle is not None:
        if len(args.idle) != 3 or args.idle[0] < 0 or args.idle[0] % 4:
            parser.error("--idle takes SAMPLES,DC,SIGMA with SAMPLES a multiple of 4")
        idle = (int(args.idle[0]), args.idle[1], args.idle[2])

    settings = []
    for item in args.set:
        name, _, value = item.partition("=")
        if not hasattr(rx.PARAMS, name) or not value.lstrip("-").isdigit():
            parser.error(f"cannot set {item}")
        settings.append((name, int(value)))

    draws = list(range(args.draws)) if args.draws else [None]
    jobs = [(level, snr, offset, draw, idle, args.first) for level in args.levels
            for snr in args.snrs for offset in args.offsets for draw in draws]
    began = time.time()
    with Pool(WORKERS, initializer=choose_path, initargs=(args.path, settings)) as pool:
        rows = pool.map(one_set, jobs, chunksize=2)

    print("| level | SNR dB | MHz | draw | frames | mean | rms | bounds |")
    print("|---:|---:|---:|---:|---:|---:|---:|---|")
    for row in rows:
        draw = "-" if row["draw"] is None else row["draw"]
        print(f"| {row['level']:g} | {row['snr']} | {row['offset']:+g} | {draw} | {row['frames']} | "
              f"{row['mean']:.1f} | {row['rms']:.1f} | {verdict(row)} |")
    failed = sum(verdict(row) == "FAIL" for row in rows)

    # Draws of one set pooled, for the few frames that --first keeps
    if args.draws:
        print("\n| level | SNR dB | MHz | draws | frames | mean | rms | max rms of a draw |")
        print("|---:|---:|---:|---:|---:|---:|---:|---:|")
        for level in args.levels:
            for snr in args.snrs:
                for offset in args.offsets:
                    group = [row for row in rows if (row["level"], row["snr"], row["offset"]) ==
                             (level, snr, offset)]
                    errors = np.concatenate([row["errors"] for row in group])
                    print(f"| {level:g} | {snr} | {offset:+g} | {len(group)} | {len(errors)} | "
                          f"{np.mean(errors):.1f} | {np.sqrt(np.mean(errors ** 2)):.1f} | "
                          f"{max(row['rms'] for row in group):.1f} |")

    changed = "".join(f", {name} {value}" for name, value in settings)
    if idle is not None:
        changed += f", idle lead-in {idle[0]} samples of {idle[1]:g} LSB and {idle[2]:g} LSB rms"
    if args.first:
        changed += f", first {args.first} frames"
    print(f"\n{len(rows)} sets, {failed} outside their bounds, path {args.path}{changed}, "
          f"{time.time() - began:.0f} s")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump([{key: value for key, value in row.items() if key != "errors"}
                       for row in rows], handle, indent=1)


if __name__ == "__main__":
    main()
