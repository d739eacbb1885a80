#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prove_pass_test.py  Detector pass test against the plain compare, by SAT
# ----------------------------------------------------------------------------
# The detector tests |M|^2 >= threshold on the two squares before they are
# added. Yosys proves, for every pair of squares and every energy, that it
# gives the compare of the wrapped 33-bit sum, as the model does. The same
# proof is then run without the top-bit clear and must fail, which shows
# that the proof sees the wrap of two -2^16 rails.
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT     = Path(__file__).resolve().parents[3]
DETECTOR = ROOT / "rtl" / "frame_detector.sv"
PACKAGE  = ROOT / "rtl" / "sweep_pkg.sv"

CLEAR_RE = re.compile(r"^\s*(first|second)\[MAG2_BITS-1\]\s*=.*;\n", re.M)

WRAPPER = """
module pass_check
  import sweep_pkg::*;
(
  input  logic [MAG2_BITS-1:0]   square_i,
  input  logic [MAG2_BITS-1:0]   square_q,
  input  logic [ENERGY_BITS-1:0] energy,
  output logic                   ok
);
{declarations}

{functions}

  logic [MAG2_BITS-1:0] mag2;
  logic                 plain, split, legal;

  assign mag2  = square_i + square_q;
  assign plain = energy >= ENERGY_BITS'(P_MIN) &&
                 (PASS_BITS'(mag2) << (RHO_SHIFT - COMMON_SHIFT)) >= threshold(energy);
  assign split = energy >= ENERGY_BITS'(P_MIN) && passes(square_i, square_q, threshold(energy));
  assign legal = square_i <= MAG2_BITS'(1) << (MAG2_BITS - 1) &&
                 square_q <= MAG2_BITS'(1) << (MAG2_BITS - 1);
  assign ok    = !legal || plain == split;
endmodule
"""


def extract(text):
    """The pass-test parameters and the threshold and pass functions of the detector."""
    declarations = re.search(r"^  localparam int COMMON_SHIFT.*?^  localparam int SUM_BITS[^\n]*\n",
                             text, re.M | re.S)
    threshold = re.search(r"^  function automatic logic \[PASS_BITS-1:0\] threshold.*?endfunction",
                          text, re.M | re.S)
    passes = re.search(r"^  function automatic logic passes.*?endfunction", text, re.M | re.S)
    if not (declarations and threshold and passes):
        raise SystemExit("prove_pass_test: pass-test parameters or functions not found in "
                         f"{DETECTOR}")
    return declarations.group(0), threshold.group(0) + "\n\n" + passes.group(0)


def prove(folder, name, declarations, functions):
    source = folder / f"{name}.sv"
    source.write_text(WRAPPER.format(declarations=declarations, functions=functions))
    log = folder / f"{name}.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p",
                             f"read_slang {PACKAGE} {source} --top pass_check; "
                             "prep -top pass_check; flatten; sat -prove ok 1 -verify -show-inputs"],
                            capture_output=True, text=True)
    text = log.read_text() if log.exists() else ""
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return True
    if "SAT proof finished - model found: FAIL!" in text:
        return False
    raise SystemExit(f"prove_pass_test: yosys did not finish the {name} proof:\n"
                     f"{result.stderr[-2000:]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "det" / "pass"))
    args = parser.parse_args()
    if shutil.which("yosys") is None:
        raise SystemExit("prove_pass_test: yosys is not installed")

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    declarations, functions = extract(DETECTOR.read_text())
    unclear, count = CLEAR_RE.subn("", functions)
    if count != 2:
        raise SystemExit("prove_pass_test: the top-bit clear of the two squares not found")

    if not prove(folder, "pass", declarations, functions):
        print("FAIL the pass test differs from the compare of the 33-bit sum")
        return 1
    if prove(folder, "unclear", declarations, unclear):
        print("FAIL the proof also holds without the top-bit clear, so it cannot see the wrap")
        return 1
    print("PASS pass test equals the compare of |M|^2 for every square pair and energy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
