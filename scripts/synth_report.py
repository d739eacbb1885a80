#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# synth_report.py  Cell counts and design checks of the synthesized image
# ----------------------------------------------------------------------------
# Usage: synth_report.py STAT_FILE [--log SYNTH_LOG]
#
# With --log, every CHECK pass of the Yosys log must report zero problems. A
# net with two drivers (one register assigned from two processes, say) passes
# Verilator's lint and simulates, and only this pass reports it.

import argparse
import re
import sys

CELLS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL",
         "DELAYF", "IDDRX2F", "ECLKSYNCB", "CLKDIVF", "TRELLIS_IO"]
REQUIRED = ["LUT4", "TRELLIS_FF"]
COUNT_RE = re.compile(r"^\s+(\d+)\s+(?:[\d.]+\s+)?\$?(\w+)\s*$")
CHECK_RE = re.compile(r"^\d+(\.\d+)*\. Executing CHECK pass")
FOUND_RE = re.compile(r"^Found and reported (\d+) problems?\.")


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def check_log(lines):
    # The problems a CHECK pass prints come between its heading and its count
    passes, problems, inside, current = 0, [], False, []
    for line in lines:
        if CHECK_RE.match(line):
            inside, current = True, []
            continue
        if not inside:
            continue
        if match := FOUND_RE.match(line):
            passes += 1
            if int(match.group(1)):
                problems += current or [f"{match.group(1)} problems without text"]
            inside = False
        elif line.startswith("Warning:"):
            current.append(line)
    if inside:
        problems.append("a CHECK pass without its count of problems")
    return passes, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("--log")
    args = parser.parse_args()
    try:
        lines = read_lines(args.stat)
        log = read_lines(args.log) if args.log else None
    except OSError as error:
        print(f"synth_report: {error}", file=sys.stderr)
        return 1

    counts = {}
    for line in lines:
        if match := COUNT_RE.match(line):
            counts[match.group(2)] = int(match.group(1))
    missing = [cell for cell in REQUIRED if cell not in counts]
    if missing:
        print(f"synth_report: no count for {', '.join(missing)} in {args.stat}", file=sys.stderr)
        return 1

    print("Synthesis cell counts")
    for cell in CELLS:
        print(f"  {cell:<16} {counts.get(cell, 0):>7}")

    if log is not None:
        passes, problems = check_log(log)
        if not passes:
            print(f"synth_report: no CHECK pass in {args.log}", file=sys.stderr)
            return 1
        if problems:
            print(f"synth_report: {len(problems)} problems in the CHECK passes of {args.log}",
                  file=sys.stderr)
            for problem in problems[:20]:
                print(f"  {problem}", file=sys.stderr)
            return 1
        print(f"  CHECK passes     {passes:>7}, no problem reported")
    return 0


if __name__ == "__main__":
    sys.exit(main())
