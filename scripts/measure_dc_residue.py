#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# measure_dc_residue.py  DC left in y by each form of DC removal
# ----------------------------------------------------------------------------
# Usage: python3 scripts/measure_dc_residue.py [--blocks N] [--seed S]

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.params import load_params                                # noqa: E402
from model.rx import ReceiveChain                                   # noqa: E402

# Constants of each form (DC_Y_FRAC, DC_ROUND, DC_INTEGRATE, DC_STEP_ROUND)
FORMS = {
    "rounded down, whole LSB":        (0, 0, 0, 0),
    "two fraction bits, step rounded": (2, 1, 0, 1),
    "two fraction bits, integrating":  (2, 1, 1, 1),
}

# Input DC and noise rms per rail, in LSB
INPUTS = [(-3.0, 0.0), (-128.0, 0.0), (5.0, 0.0), (0.1, 0.3), (-0.2, 0.3), (0.3, 0.3),
          (0.1, 0.6), (-0.2, 0.6), (0.1, 1.0), (-0.2, 1.0), (0.1, 2.0)]


def residue(form, dc, sigma, blocks, rng):
    params = load_params()
    for name, value in zip(("DC_Y_FRAC", "DC_ROUND", "DC_INTEGRATE", "DC_STEP_ROUND"), form):
        setattr(params, name, value)
    x = np.clip(np.floor(dc + sigma * rng.standard_normal((4 * blocks, 2)) + 0.5), -128, 127)
    x = x.astype(np.int64)
    y = ReceiveChain(params).dc_remove(x)

    # Second half only, after the state has settled
    return float(np.mean(y[len(y) // 2:, 0]) / (1 << form[0]))


def main():
    parser = argparse.ArgumentParser(description="DC left in y by each form of DC removal")
    parser.add_argument("--blocks", type=int, default=60000)
    parser.add_argument("--seed", type=int, default=3)
    args = parser.parse_args()

    names = list(FORMS)
    print("| input DC | noise rms | " + " | ".join(names) + " |")
    print("|---:|---:|" + "---:|" * len(names))
    for dc, sigma in INPUTS:
        values = [residue(FORMS[name], dc, sigma, args.blocks, np.random.default_rng(args.seed))
                  for name in names]
        print(f"| {dc:g} | {sigma:g} | " + " | ".join(f"{value:+.4f}" for value in values) + " |")
    print(f"\nresidue in LSB over the second half of {args.blocks} blocks, I rail")


if __name__ == "__main__":
    main()
