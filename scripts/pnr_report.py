#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pnr_report.py  Excerpt of nextpnr utilization, Fmax and worst paths
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re
import subprocess
import sys

UTILIZATION = [
    ("LUT4", "TRELLIS_COMB"),
    ("TRELLIS_FF", "TRELLIS_FF"),
    ("DP16KD", "DP16KD"),
    ("MULT18X18D", "MULT18X18D"),
    ("I/O", "TRELLIS_IO"),
]
WORST_PATHS = 8

CONSTRAIN_RE = re.compile(r"^Info: constraining clock net '([^']+)' to ([0-9.]+) MHz")
DERIVED_RE = re.compile(r"^Info:\s+Derived frequency constraint of ([0-9.]+) MHz for net (\S+)")
IGNORED_RE = re.compile(r"^Warning: net '([^']+)' does not exist in design, ignoring clock constraint")
UTIL_RE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%")
FMAX_RE = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz "
                     r"\((PASS|FAIL) at ([0-9.]+) MHz\)")
UNCONSTRAINED_RE = re.compile(r"IO '([^']+)' is unconstrained in LPF")
HOLD_COUNT_RE = re.compile(r"^Info: (\d+) Hold/min time violations")
HOLD_PATH_RE = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for (?:clock|path) (.+):$")
HOLD_STEP_RE = re.compile(r"^Info:\s+hold\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+Source\s+(\S+)$")
CRITICAL_RE = re.compile(r"^Info: Critical path report for ")
LPF_FREQ_RE = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;')


class ReportError(Exception):
    pass


def clock_name(name):
    return name.replace("$glbnet$", "")


# ============================================================================
# Readers
# ============================================================================
def read_log(path):
    if not os.path.exists(path):
        raise ReportError(f"log {path} missing")
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise ReportError(f"log {path} is empty")
    return lines


def read_json_report(path):
    if not path or not os.path.exists(path):
        raise ReportError(f"report {path} missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise ReportError(f"report {path} is not valid JSON ({error})")
    for key in ("utilization", "fmax", "critical_paths"):
        if key not in report:
            raise ReportError(f"report {path} has no '{key}' section")
    return report


def lpf_clocks(path, kind=None):
    clocks = {}
    with open(path) as handle:
        for line in handle:
            match = LPF_FREQ_RE.match(line.strip())
            if match and kind in (None, match.group(1)):
                clocks[match.group(2)] = float(match.group(3))
    if not clocks and kind is None:
        raise ReportError(f"{path} has no FREQUENCY constraint")
    return clocks


def log_constraints(lines):
    constrained, derived, ignored = {}, {}, []
    for line in lines:
        if match := CONSTRAIN_RE.match(line):
            constrained[match.group(1)] = float(match.group(2))
        elif match := DERIVED_RE.match(line):
            derived[match.group(2)] = float(match.group(1))
        elif match := IGNORED_RE.match(line):
            ignored.append(match.group(1))
    return constrained, derived, ignored


def log_utilization(lines):
    try:
        start = lines.index("Info: Device utilisation:")
    except ValueError:
        raise ReportError("log has no device utilisation section")
    usage = {}
    for line in lines[start + 1:]:
        match = UTIL_RE.match(line)
        if not match:
            break
        usage[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return usage


def log_fmax(lines):
    # The last block of Fmax lines is the one after routing.
    blocks, current = [], {}
    for line in lines:
        if match := FMAX_RE.match(line):
            current[clock_name(match.group(1))] = (float(match.group(2)), match.group(3),
                                                   float(match.group(4)))
        elif current:
            blocks.append(current)
            current = {}
    if current:
        blocks.append(current)
    if not blocks:
        raise ReportError("log has no Max frequency section")
    return blocks[-1], len(blocks)


def log_hold(lines):
    """Hold violations that nextpnr reported, with the slack of each path shown."""
    # nextpnr writes its hold section only when it found a violation, between
    # the critical path reports and the Fmax lines of the same analysis. The
    # critical path reports of the final analysis are therefore required, or
    # the hold check cannot run.
    fmax_lines = [index for index, line in enumerate(lines) if FMAX_RE.match(line)]
    if not fmax_lines:
        raise ReportError("log has no Max frequency section")
    last = fmax_lines[-1]
    while last > 0 and last - 1 in fmax_lines:
        last -= 1
    earlier = [index for index in fmax_lines if index < last]
    start = earlier[-1] if earlier else 0
    if not any(CRITICAL_RE.match(line) for line in lines[start:last]):
        raise ReportError("log has no critical path reports before its last Fmax section, "
                          "so the hold check cannot run")

    count = sum(int(match.group(1)) for line in lines if (match := HOLD_COUNT_RE.match(line)))
    paths, current = [], None
    for line in lines:
        if match := HOLD_PATH_RE.match(line):
            current = [match.group(1), None, None]
            paths.append(current)
        elif current is not None and (match := HOLD_STEP_RE.match(line)):
            current[1], current[2] = float(match.group(2)), match.group(3)
            current = None
    return max(count, len(paths)), paths


def path_summary(path):
    steps = path.get("path", [])
    if not steps:
        raise ReportError(f"critical path {path.get('from')} -> {path.get('to')} has no steps")
    delay = sum(step["delay"] for step in steps)
    logic = sum(1 for step in steps if step["type"] == "logic")
    source = steps[0]["from"]["cell"]
    sink = steps[-1]["to"]["cell"]
    return delay, logic, source, sink


# ============================================================================
# Sections
# ============================================================================
def utilization_section(usage):
    lines = ["Utilization", f"  {'Resource':<12} {'Used':>7} {'Available':>9} {'Use':>5}"]
    for label, key in UTILIZATION:
        if key not in usage:
            raise ReportError(f"utilization has no {key}")
        used, available = usage[key]
        lines.append(f"  {label:<12} {used:>7} {available:>9} {100.0 * used / available:>4.0f}%")
    return lines


def constraint_section(lines, lpf_path):
    constrained, derived, ignored = log_constraints(lines)
    problems = [f"constraint on '{net}' ignored, no such net" for net in ignored]
    out = ["Clock constraints"]
    if lpf_path:
        for name, value in lpf_clocks(lpf_path).items():
            got = constrained.get(name)
            if got is None or abs(got - value) > 0.01:
                problems.append(f"LPF clock {name} {value:g} MHz not applied (log: {got})")
    for name, value in constrained.items():
        out.append(f"  {name:<28} {value:8.2f} MHz  LPF")
    for name, value in derived.items():
        out.append(f"  {name:<28} {value:8.2f} MHz  derived")
    if not constrained and not derived:
        problems.append("no clock constraint in log")
    return out, problems


def fmax_section(fmax, required):
    out = ["Fmax after routing", f"  {'Clock':<20} {'Fmax MHz':>9} {'Target MHz':>10} {'Slack %':>8}  Result"]
    problems = []
    for name, (achieved, result, target) in sorted(fmax.items()):
        margin = 100.0 * (achieved - target) / target
        out.append(f"  {name:<20} {achieved:>9.2f} {target:>10.2f} {margin:>8.1f}  {result}")
        if result != "PASS":
            problems.append(f"clock {name} fails: {achieved:.2f} MHz at {target:.2f} MHz")
    for name in required:
        if name not in fmax:
            problems.append(f"clock {name} has no Fmax line")
    return out, problems


def hold_section(lines):
    count, paths = log_hold(lines)
    out = ["Hold after routing"]
    if count == 0:
        out.append("  no hold violation reported")
        return out, []
    out.append(f"  {count} hold violations, worst paths as reported (slack in ns):")
    for pair, slack, sink in paths:
        slack_text = f"{slack:.2f}" if slack is not None else "?"
        out.append(f"    {slack_text:>7}  {clock_name(pair)}  at {sink or 'unparsed path'}")
    return out, [f"{count} hold violations reported by nextpnr"]


def paths_section(report):
    rows = []
    for path in report["critical_paths"]:
        delay, logic, source, sink = path_summary(path)
        rows.append((path.get("from", "?"), path.get("to", "?"), delay, logic, source, sink))
    if not rows:
        raise ReportError("report has no critical path")
    rows.sort(key=lambda row: -row[2])
    out = ["Worst paths per clock pair (delay in ns)"]
    for start, end, delay, logic, source, sink in rows[:WORST_PATHS]:
        out.append(f"  {clock_name(start)} -> {clock_name(end)}: {delay:.2f} ns, {logic} logic levels")
        out.append(f"      {source} -> {sink}")
    return out


def png_from_svg(svg, png):
    # nextpnr draws every tile outline and the used cells as thin slivers, so
    # the outlines are dropped and the cells drawn thicker before scaling down.
    if not os.path.exists(svg) or os.path.getsize(svg) == 0:
        raise ReportError(f"placement picture {svg} missing")
    used = 0
    compact = png + ".svg"
    with open(svg) as source, open(compact, "w") as target:
        for line in source:
            if 'stroke="#808080"' in line or 'stroke="#C0C0C0"' in line:
                continue
            if 'stroke="#FF3030"' in line:
                used += 1
                line = line.replace('stroke="#FF3030"', 'stroke="#C00000" stroke-width="6"')
            target.write(line)
    if used == 0:
        raise ReportError(f"placement picture {svg} shows no placed cell")
    result = subprocess.run(["rsvg-convert", "-w", "1024", "-b", "white", "-o", png, compact],
                            capture_output=True, text=True)
    os.remove(compact)
    if result.returncode != 0 or not os.path.exists(png):
        raise ReportError(f"rsvg-convert failed: {result.stderr.strip()}")
    return [f"Placement picture: {png} ({used} placed cells drawn)"]


# ============================================================================
# Modes
# ============================================================================
def full_report(args):
    lines = read_log(args.log)
    out, problems = [], []

    if any(UNCONSTRAINED_RE.search(line) for line in lines):
        problems.append("unconstrained I/O in the log")
    section, found = constraint_section(lines, args.lpf)
    out += section + [""]
    problems += found

    fmax, _ = log_fmax(lines)
    # Fabric clocks are named as nets in the LPF and must all have paths.
    required = list(lpf_clocks(args.lpf, "NET")) if args.lpf else []
    section, found = fmax_section(fmax, required)
    out += section + [""]
    problems += found

    section, found = hold_section(lines)
    out += section + [""]
    problems += found

    try:
        report = read_json_report(args.report)
        out += utilization_section({k: (v["used"], v["available"])
                                    for k, v in report["utilization"].items()}) + [""]
        out += paths_section(report) + [""]
    except ReportError as error:
        problems.append(str(error))

    if args.svg:
        try:
            out += png_from_svg(args.svg, args.png) + [""]
        except ReportError as error:
            problems.append(str(error))

    if not any(line.startswith("Info: Program finished normally.") for line in lines):
        problems.append("nextpnr did not finish normally")
    return out, problems


def pack_report(args):
    lines = read_log(args.log)
    out, problems = [], []
    if any(UNCONSTRAINED_RE.search(line) for line in lines):
        problems.append("unconstrained I/O in the log")
    section, found = constraint_section(lines, args.lpf)
    out += section + [""]
    problems += found
    out += utilization_section(log_utilization(lines)) + [""]
    if not any(line.startswith("Info: Program finished normally.") for line in lines):
        problems.append("nextpnr did not finish normally")
    return out, problems


def ooc_report(args):
    lines = read_log(args.log)
    out, problems = [], []
    fmax, _ = log_fmax(lines)
    section, found = fmax_section(fmax, [])
    out += section + [""]
    problems += found
    for name, (_, _, target) in fmax.items():
        if abs(target - args.ooc) > 0.5:
            problems.append(f"clock {name} timed at {target} MHz, asked for {args.ooc} MHz")
    section, found = hold_section(lines)
    out += section + [""]
    problems += found
    report = read_json_report(args.report)
    out += utilization_section({k: (v["used"], v["available"])
                                for k, v in report["utilization"].items()}) + [""]
    out += paths_section(report) + [""]
    if not any(line.startswith("Info: Program finished normally.") for line in lines):
        problems.append("nextpnr did not finish normally")
    return out, problems


def seed_result(folder):
    """Fmax of one seed and the reasons it fails, empty when every check passed."""
    reasons = []
    if os.path.exists(os.path.join(folder, "stopped.txt")):
        reasons.append("stopped by the time-out")
    # The done file is written only when every check of make pnr passed
    if not os.path.exists(os.path.join(folder, "done")):
        reasons.append("checks of make pnr not passed")
    fmax, holds = {}, None
    try:
        lines = read_log(os.path.join(folder, "pnr.log"))
        if any(line.startswith("Info: Program finished normally.") for line in lines):
            fmax, _ = log_fmax(lines)
            holds, _ = log_hold(lines)
        else:
            errors = [line for line in lines if line.startswith("ERROR:")]
            reasons.append("nextpnr did not finish normally"
                           + (f" ({errors[-1][7:].strip()})" if errors else ""))
    except ReportError as error:
        reasons.append(str(error))
    if holds:
        reasons.append(f"{holds} hold violations")
    failing = sorted(name for name, (_, result, _) in fmax.items() if result != "PASS")
    if failing:
        reasons.append("Fmax below target for " + ", ".join(failing))
    return fmax, holds, reasons


def compare_report(args):
    # A seed passes only when it routed, finished normally, has no hold
    # violation and passed every check of make pnr. A log cut short by an
    # error ends in the placer's Fmax estimate, so no Fmax is read from it.
    out = ["Seeds"]
    problems = []
    results = [(folder, *seed_result(folder)) for folder in args.compare]
    clocks = sorted({name for _, fmax, _, _ in results for name in fmax})
    widths = {name: max(12, len(name) + 2) for name in clocks}
    out.append("  " + f"{'Run':<24}" + "".join(f"{name:>{widths[name]}}" for name in clocks)
               + f"{'Hold':>8}  Result")
    passed = []
    for folder, fmax, holds, reasons in results:
        passed.append(not reasons)
        cells = "".join(f"{fmax[name][0]:>{widths[name]}.2f}" if name in fmax
                        else f"{'-':>{widths[name]}}" for name in clocks)
        hold_text = "-" if holds is None else str(holds)
        verdict = "PASS" if not reasons else "FAIL, " + "; ".join(reasons)
        out.append(f"  {os.path.basename(folder):<24}{cells}{hold_text:>8}  {verdict}")
    if not passed or not passed[0]:
        problems.append("the committed seed does not pass")
    if len(passed) < 2:
        problems.append("no other seed given")
    elif not any(passed[1:]):
        problems.append("no other seed passes")
    return out, problems


def main():
    parser = argparse.ArgumentParser(description="Write an excerpt of a nextpnr run")
    parser.add_argument("--log")
    parser.add_argument("--report")
    parser.add_argument("--lpf")
    parser.add_argument("--svg")
    parser.add_argument("--png")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pack", action="store_true", help="pack-only log")
    parser.add_argument("--ooc", type=float, help="out-of-context run at this MHz")
    parser.add_argument("--compare", nargs="+", help="seed folders, committed seed first")
    args = parser.parse_args()
    if args.svg and not args.png:
        parser.error("--svg needs --png")

    try:
        if args.compare:
            out, problems = compare_report(args)
        elif args.pack:
            out, problems = pack_report(args)
        elif args.ooc:
            out, problems = ooc_report(args)
        else:
            out, problems = full_report(args)
    except (ReportError, OSError, KeyError, TypeError, ValueError) as error:
        out, problems = [], [str(error)]

    out += [f"PROBLEM: {problem}" for problem in problems]
    out.append("Result: " + ("FAIL" if problems else "PASS"))
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    for problem in problems:
        print(f"pnr_report: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
