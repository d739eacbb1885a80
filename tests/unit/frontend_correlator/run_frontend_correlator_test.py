# ----------------------------------------------------------------------------
# run_frontend_correlator_test.py  Filter and correlator against the model
# ----------------------------------------------------------------------------
# Usage: python3 tests/unit/frontend_correlator/run_frontend_correlator_test.py
#            [--build DIR] [--plant] [--verilator-arg ARG ...]
#
# Builds the unit testbench with Verilator, runs every case and compares
# each output sample of rx_frontend (f and g) and golay_correlator (M, P and E) with
# model.rx. Cases marked direct drive the correlator alone, because the
# filter keeps f from holding full scale on every sample. --plant corrupts
# one expected sample, and the run must then fail.

import argparse
import os
import shutil
import subprocess
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model.golay import frame_chips  # noqa: E402
from model.params import PARAMS  # noqa: E402
from model.rx import ReceiveChain  # noqa: E402

HERE               = os.path.dirname(os.path.abspath(__file__))
LANES              = PARAMS.LANES
FRONTEND_LATENCY   = 8
CORRELATOR_LATENCY = 12
RESET_CYCLES       = 3
FLUSH              = 4 * (FRONTEND_LATENCY + CORRELATOR_LATENCY + 4)

# ============================================================================
# Stimulus
# ============================================================================

def quantize(z):
    rails = np.stack([np.round(z.real), np.round(z.imag)], axis=1)
    return np.clip(rails, -128, 127).astype(np.int64)


def frame_stream(rng, length, frames, noise_rms):
    chips = np.repeat(np.asarray(frame_chips(), dtype=np.float64), 2)
    z = noise_rms * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    start = int(rng.integers(0, 64))
    for level, cfo in frames:
        if start + len(chips) > length:
            break
        n = np.arange(len(chips))
        phase = rng.uniform(0, 2 * np.pi) + 2 * np.pi * cfo * n
        z[start:start + len(chips)] += level * chips * np.exp(1j * phase)
        start += len(chips) + int(rng.integers(222, 400))
    return quantize(z + complex(rng.integers(-20, 21), rng.integers(-20, 21)))


def corner_stream(rng):
    parts = [
        np.full((600, 2), -128),
        np.full((600, 2), 127),
        np.tile([[127, -128], [-128, 127]], (200, 1)),
        np.tile([[-128, -128], [-128, -128], [127, 127], [127, 127]], (100, 1)),
        np.tile([[127, 127], [127, 127], [-128, -128], [-128, -128]], (100, 1)),
        np.where(rng.integers(0, 2, (1200, 2)) == 1, 127, -128),
        np.zeros((400, 2)),
    ]
    impulses = np.zeros((400, 2))
    impulses[::37, 0] = -128
    impulses[::53, 1] = 127
    parts.append(impulses)
    x = np.concatenate(parts).astype(np.int64)
    return x[:len(x) - len(x) % LANES]


def full_scale_frames(rng, length):
    # Chips at full scale on both rails: the products and sums reach their
    # largest magnitudes, including fI = fQ = -128 on a whole frame.
    chips = np.repeat(np.asarray(frame_chips(), dtype=np.int64), 2)
    x = np.zeros((length, 2), dtype=np.int64)
    start = 40
    for sign_i, sign_q in [(1, 1), (-1, -1), (1, -1), (-1, 1)]:
        if start + len(chips) > length:
            break
        x[start:start + len(chips), 0] = np.where(chips * sign_i > 0, 127, -128)
        x[start:start + len(chips), 1] = np.where(chips * sign_q > 0, 127, -128)
        start += len(chips) + 240
    return x


def direct_frames(rng, length):
    # f at -128 on both rails for a chip of +1 and at 127 for -1, so that d
    # is 511 or -508 on every sample and M reaches about 128 * 511.
    chips = np.repeat(np.asarray(frame_chips(), dtype=np.int64), 2)
    x = rng.integers(-128, 128, (length, 2))
    start = 20
    while start + len(chips) <= length:
        x[start:start + len(chips), 0] = np.where(chips > 0, -128, 127)
        x[start:start + len(chips), 1] = np.where(chips > 0, -128, 127)
        start += len(chips) + int(rng.integers(0, 300))
    return x


def cases():
    rng = np.random.default_rng(20261221)
    yield "random", False, [rng.integers(-128, 128, (8192, 2))]
    yield "corners", False, [corner_stream(rng)]
    yield "full_scale_frames", False, [full_scale_frames(rng, 2400)]
    yield "direct_full_scale", True, [direct_frames(rng, 3000),
                                      np.where(rng.integers(0, 2, (2000, 2)) == 1, 127, -128)]
    yield "frames", False, [frame_stream(rng, 6000,
                                  [(32, 0.0), (60, 0.002), (12, -0.01), (90, 0.03), (20, 0.0),
                                   (45, -0.0005), (127, 0.001), (8, 0.0)], 6.0)]
    # A reset in mid-frame leaves stale data in the RAM delays, which must
    # read as zero until refilled.
    yield "reset_mid_traffic", False, [frame_stream(rng, 1800, [(60, 0.001), (100, 0.0)], 8.0),
                                frame_stream(rng, 2000, [(50, -0.002), (30, 0.0)], 4.0),
                                rng.integers(-128, 128, (1000, 2))]
    # A constant -3 settles the DC state within 3,300 blocks, after which y
    # and g must read exactly zero on both rails
    yield "dc_minus3", False, [np.full((32768, 2), -3, dtype=np.int64)]


# Cases whose g must be zero over the second half of each segment
SETTLED_CASES = {"dc_minus3"}

# ============================================================================
# Build and run
# ============================================================================

def build(build_dir, extra):
    if shutil.which("verilator") is None:
        raise SystemExit("FAIL: verilator not found")
    sources = [os.path.join(ROOT, "rtl", "sweep_pkg.sv"),
               os.path.join(ROOT, "rtl", "mult18.sv"),
               os.path.join(ROOT, "rtl", "rx_frontend.sv"),
               os.path.join(ROOT, "rtl", "golay_correlator.sv"),
               os.path.join(HERE, "tb_frontend_correlator.sv")]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wall",
               "-Wno-UNUSEDPARAM",
               "--top-module", "tb_frontend_correlator", "--Mdir", os.path.join(build_dir, "obj"),
               "-o", "Vtb"] + extra + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit("FAIL: Verilator build")
    return os.path.join(build_dir, "obj", "Vtb")


def write_stimulus(path, segments, rng):
    lines = []
    for x in segments:
        for _ in range(RESET_CYCLES):
            lines.append(f"1 {int(rng.integers(0, 1 << 63)):016x}")
        for c in range(len(x) // LANES):
            word = 0
            for lane in range(LANES):
                i, q = x[LANES * c + lane]
                word |= (((int(i) & 0xFF) << 8) | (int(q) & 0xFF)) << (16 * lane)
            lines.append(f"0 {word:016x}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def parse_output(path):
    rows = []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 11:
                raise SystemExit(f"FAIL: unparsed output line: {line.strip()}")
            rows.append([int(fields[0])] + [int(v, 16) for v in fields[1:]])
    return rows

# ============================================================================
# Compare
# ============================================================================

class Checker:

    def __init__(self, name):
        self.name = name
        self.errors = []
        self.compared = 0
        self.fine = {}

    def expect(self, what, index, got, want):
        self.compared += 1
        if got != want and len(self.errors) < 20:
            self.errors.append(f"{what}[{index}] = {got}, model {want}")
        elif got != want:
            self.errors.append(None)


def direct_trace(chain, x):
    # The correlator alone, with x taken as f. This uses the model's stage
    # methods, which are outside its fixed interface.
    d = chain.diff_product(x)
    metric = chain.correlate(d)
    unrounded = chain.correlate(chain.cfo_product(x), PARAMS.DIFF_SHIFT)
    return argparse.Namespace(f=None, fine=None, mi=metric[:, 0], mq=metric[:, 1],
                              cfo_mi=unrounded[:, 0], cfo_mq=unrounded[:, 1],
                              energy=chain.product_energy(d))


def check_segment(checker, rows, expected, length, data_length):
    p = PARAMS
    filtered = expected.f is not None
    latency = CORRELATOR_LATENCY + (FRONTEND_LATENCY if filtered else 0)
    f_seen = np.zeros(length, dtype=bool)
    m_seen = np.zeros(length, dtype=bool)
    fine_bits = p.SAMPLE_BITS + p.NOISE_FRAC
    residual_bits = p.RESIDUAL_METRIC_BITS
    for cycle, (rst, in_index, f_index, f, fine, m_index, mi, mq, energy, ei, eq) in \
            enumerate(rows):
        assert rst == 0

        # Each output index is derived from its unit's input index, so it is
        # exact once that input index has advanced for one cycle
        if filtered and cycle >= 1:
            checker.expect("f_index", cycle, f_index, (in_index - 4 * FRONTEND_LATENCY) & 0xFFFFFFFF)
        if cycle >= 2:
            checker.expect("m_index", cycle, m_index, (in_index - 4 * latency) & 0xFFFFFFFF)

        for lane in range(LANES):
            n = signed(f_index, 32) + lane
            if filtered and n < length:
                got = (signed(f >> (16 * lane + 8), 8), signed(f >> (16 * lane), 8))
                want = (0, 0) if n < 0 else tuple(int(v) for v in expected.f[n])
                checker.expect("f", n, got, want)
                f_seen[max(n, 0)] |= n >= 0
                got = (signed(fine >> (2 * fine_bits * lane + fine_bits), fine_bits),
                       signed(fine >> (2 * fine_bits * lane), fine_bits))
                want = (0, 0) if n < 0 else tuple(int(v) for v in expected.fine[n])
                checker.expect("g", n, got, want)
                if n >= 0:
                    checker.fine[n] = got

            n = signed(m_index, 32) + lane
            if n < length:
                got = (signed(mi >> (p.METRIC_BITS * lane), p.METRIC_BITS),
                       signed(mq >> (p.METRIC_BITS * lane), p.METRIC_BITS),
                       (energy >> (p.ENERGY_BITS * lane)) & ((1 << p.ENERGY_BITS) - 1))
                want = (0, 0, 0) if n < 0 else (int(expected.mi[n]), int(expected.mq[n]),
                                                int(expected.energy[n]))
                checker.expect("m", n, got, want)
                m_seen[max(n, 0)] |= n >= 0

                # E = Mu - 64 M. This check was written with the RTL of E, not
                # independently of it.
                got = (signed(ei >> (residual_bits * lane), residual_bits),
                       signed(eq >> (residual_bits * lane), residual_bits))
                scale = 1 << p.DIFF_SHIFT
                want = (0, 0) if n < 0 else (
                    int(expected.cfo_mi[n]) - scale * int(expected.mi[n]),
                    int(expected.cfo_mq[n]) - scale * int(expected.mq[n]))
                checker.expect("e", n, got, want)

    missing_f = int((~f_seen[:data_length]).sum()) if filtered else 0
    missing_m = int((~m_seen[:data_length]).sum())
    if missing_f or missing_m:
        checker.errors.append(f"samples never seen at the outputs: f {missing_f}, m {missing_m}")


def check_settled(checker, length):
    tail = [checker.fine.get(n) for n in range(length // 2, length)]
    nonzero = sum(1 for value in tail if value != (0, 0))
    if nonzero:
        checker.errors.append(f"g not zero on {nonzero} of the last {len(tail)} samples")
    checker.fine = {}


def run_case(binary, build_dir, name, direct, segments, plant):
    rng = np.random.default_rng(len(name))
    lengths = [len(x) for x in segments]
    segments = [np.concatenate([np.asarray(x, dtype=np.int64), np.zeros((FLUSH, 2), dtype=np.int64)])
                for x in segments]
    stimulus = os.path.join(build_dir, f"{name}.stim")
    output = os.path.join(build_dir, f"{name}.out")
    write_stimulus(stimulus, segments, rng)
    result = subprocess.run([binary, f"+stimulus={stimulus}", f"+output={output}"] +
                            (["+direct"] if direct else []),
                            capture_output=True, text=True, cwd=build_dir)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit(f"FAIL: {name}: simulation")
    rows = parse_output(output)

    checker = Checker(name)
    chain = ReceiveChain()
    start = 0
    for number, x in enumerate(segments):
        start += RESET_CYCLES
        cycles = len(x) // LANES
        expected = direct_trace(chain, x) if direct else chain.run(x)
        if plant and number == 0:
            expected.energy[len(x) // 2] += 1
        check_segment(checker, rows[start:start + cycles], expected, len(x), lengths[number])
        if name in SETTLED_CASES:
            check_settled(checker, lengths[number])
        start += cycles
    if start != len(rows):
        checker.errors.append(f"{len(rows)} output lines for {start} stimulus lines")
    return checker


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "corr", "unit"))
    parser.add_argument("--plant", action="store_true", help="corrupt one expected sample")
    parser.add_argument("--verilator-arg", action="append", default=[],
                        help="extra Verilator argument, such as a define or a model file")
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)

    binary = build(args.build, args.verilator_arg)
    failed = 0
    for name, direct, segments in cases():
        checker = run_case(binary, args.build, name, direct, segments, args.plant)
        if checker.errors:
            failed += 1
            print(f"FAIL {name}: {len(checker.errors)} mismatches in {checker.compared} checks")
            for error in checker.errors:
                if error:
                    print(f"     {error}")
        else:
            print(f"PASS {name}: {checker.compared} checks")
    if failed:
        raise SystemExit(f"FAIL: {failed} case(s)")
    print("PASS: all cases")


if __name__ == "__main__":
    main()
