#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant_faults.py  Planted-fault table draw and run
# ----------------------------------------------------------------------------
import argparse
import csv
import difflib
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

ROOT  = Path(__file__).resolve().parents[1]
TABLE = ROOT / "tests" / "faults" / "table.csv"
BUILD = ROOT / "build" / "faults"
IODB  = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

COLUMNS = ["id", "supersedes", "status", "file", "line", "anchor", "before", "after",
           "operator", "site", "target", "replacement", "check", "drawn", "note"]

COLUMN_HELP = """\
table columns (tests/faults/table.csv, one row per line, '#' lines are comments):
  id           F001, F002, ... in the order the rows were appended
  supersedes   empty for a drawn fault, else the id whose fault this row carries
               on with a new anchor or status (the table is only appended to)
  status       active (must be caught), equivalent (shown to change no
               behaviour, kept and replaced by a new draw) or retired (does
               not build, or its logic was deleted)
  file         file of the fault, relative to the repository
  line         line number when the row was written, a hint only
  anchor       the line's text without comments, whitespace collapsed
  before       last tokens of the previous code line
  after        first tokens of the next code line
  operator     fault operator from the fixed list (see 'operators')
  site         which occurrence of target on the line, from 0
  target       exact text that the fault replaces
  replacement  exact text put in its place (empty deletes the statement)
  check        shell command, run from the copy's root, that must fail
  drawn        seed and draw number, or the amend that wrote the row
  note         reason for an equivalent or retired status, or a remark
"""

# ============================================================================
# Checks
# ============================================================================
VERILATE = ("verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style "
            "-Wno-ZERODLY -Wno-TIMESCALEMOD -j 4")


def unit_testbench(top, sources, arguments=""):
    folder = f"build/check/{top}"
    run = f"{folder}/tb {arguments}".rstrip()
    return (f"mkdir -p {folder} && {VERILATE} --top-module {top} -Mdir {folder} -o tb {sources} "
            f"> {folder}.build.log 2>&1 && {run} > {folder}.log; "
            f"grep -E 'PASS|FAIL|rror' {folder}.log | tail -5; grep -q '^PASS' {folder}.log")


CDC_SKEW = "tests/unit/cdc/sync_bits_skew.sv"
PAIR     = "rtl/pair_reset_side.sv"
FIFO     = f"rtl/gray_pkg.sv {PAIR} rtl/async_fifo.sv"
# The whole capture testbench takes about five minutes, so the planted
# faults run the cases that reach the calibration's outcome, the result
# port, the return and the requests inside a DELAYF step, and stop at the
# first error.
CAPTURE_CASES = ("+cases=rst,clock_stop,dead_lane,fallback,step_request +step_lanes=1 "
                 "+stop_on_error")

CHECKS = {
    "sys":         "make -s -C tests/unit/sys test",
    "fifo":        unit_testbench("tb_async_fifo",
                                 f"{CDC_SKEW} {FIFO} tests/unit/cdc/tb_async_fifo.sv"),
    "toggle":      unit_testbench("tb_toggle_handshake",
                                 f"{CDC_SKEW} {PAIR} rtl/toggle_handshake.sv "
                                 "tests/unit/cdc/tb_toggle_handshake.sv"),
    "bcross":      unit_testbench("tb_b_crossing",
                                 f"{CDC_SKEW} {FIFO} rtl/b_crossing.sv "
                                 "tests/unit/cdc/tb_b_crossing.sv"),
    "capture":     unit_testbench("tb_capture",
                                 "rtl/sweep_pkg.sv sim/ecp5/*.sv rtl/sync_bits.sv "
                                 "rtl/reset_sync.sv rtl/lvds_rx_phy.sv rtl/capture.sv "
                                 "tests/unit/capture/tb_capture.sv", CAPTURE_CASES),
    "detector":    "python3 tests/unit/detector/run_detector_test.py",
    "reset":       "python3 -m pytest -q -p no:cacheprovider tests/flow/test_reset_ctrl.py",
    "pinout":      "python3 scripts/pinout.py --lpf constraints/sweep_detector.lpf",
    "flow":        "python3 scripts/check_flow_settings.py",
    "host":        "make -s -C tests/unit/host",
    "calibration": "make -s -C tests/unit/host run-calibration",
    "ecc":         "make -s -C tests/unit/ecc",
    "snippet":     "make -s -C tests/unit/snippet",
    "monitor":     "make -s -C tests/unit/monitor",
}

# Files open to the draw and the check of each. The top level, clocking,
# reset synchronizers and shared packages are left out because only the
# top-level testbench covers them, and it is too slow for this run.
FILE_CHECKS = {
    "rtl/ranker.sv":                  "sys",
    "rtl/sweep_scheduler.sv":         "sys",
    "rtl/metric_table.sv":            "sys",
    "rtl/beam_select.sv":             "sys",
    "rtl/async_fifo.sv":              "fifo",
    "rtl/pair_reset_side.sv":         "fifo",
    "rtl/toggle_handshake.sv":        "toggle",
    "rtl/b_crossing.sv":              "bcross",
    "rtl/capture.sv":                 "capture",
    "rtl/lvds_rx_phy.sv":             "capture",
    "rtl/rx_frontend.sv":             "detector",
    "rtl/golay_correlator.sv":        "detector",
    "rtl/frame_detector.sv":          "detector",
    "rtl/window_unit.sv":             "detector",
    "rtl/stream_dsp.sv":              "detector",
    "rtl/receive_core.sv":            "detector",
    "rtl/reset_ctrl.sv":              "reset",
    "rtl/qspi_target.sv":             "host",
    "rtl/readout_fifo.sv":            "host",
    "rtl/host_bus.sv":                "host",
    "rtl/host_registers.sv":          "host",
    "rtl/host_snapshot.sv":           "host",
    "rtl/host_calibration.sv":        "calibration",
    "rtl/secded.sv":                  "ecc",
    "rtl/snippet_store.sv":           "snippet",
    "rtl/clock_activity.sv":          "monitor",
    "constraints/sweep_detector.lpf": "pinout",
    "Makefile":                       "flow",
    "scripts/synth.ys":               "flow",
    "scripts/synth_ooc.tcl":          "flow",
}


def file_kind(name):
    if name.endswith(".sv"):
        return "rtl"
    if name.endswith(".lpf"):
        return "lpf"
    return "flow"


# ============================================================================
# Line text
# ============================================================================
def code_mask(lines, kind):
    """Each line with comments blanked out, positions kept."""
    masked, in_block = [], False
    for line in lines:
        text = list(line.rstrip("\n"))
        index = 0
        while index < len(text):
            pair = "".join(text[index:index + 2])
            if in_block:
                if pair == "*/":
                    text[index:index + 2] = "  "
                    in_block = False
                    index += 2
                    continue
                text[index] = " "
            elif kind == "rtl" and pair == "/*":
                in_block = True
                continue
            elif kind == "rtl" and pair == "//":
                text[index:] = " " * (len(text) - index)
                break
            elif kind != "rtl" and text[index] == "#":
                text[index:] = " " * (len(text) - index)
                break
            index += 1
        masked.append("".join(text))
    return masked


def normalize(text):
    return " ".join(text.split())


def context(masked, index):
    before = after = ""
    for k in range(index - 1, -1, -1):
        if masked[k].strip():
            before = " ".join(masked[k].split()[-6:])
            break
    for k in range(index + 1, len(masked)):
        if masked[k].strip():
            after = " ".join(masked[k].split()[:6])
            break
    return before, after


# ============================================================================
# Operators
# ============================================================================
@dataclass
class Site:
    start: int
    end: int
    target: str
    choices: list


SV_SKIP = re.compile(r"^\s*(input|output|inout|module|endmodule|import|package|endpackage|typedef|"
                     r"function|endfunction|task|endtask|genvar|`)|\$(display|error|fatal|warning|"
                     r"info|finish|stop)|\bassert\b")
SV_DECL = re.compile(r"^\s*(logic|wire|reg|bit|int|integer)\b")
TOKEN   = re.compile(r"<<<|>>>|<<=|>>=|===|!==|==|!=|<=|>=|&&|\|\||<<|>>|->|=>|[<>()\[\]{}]")
OPERAND = r"[A-Za-z_][\w.$]*(?:\[[^\[\]]*\])*|\d+'[sS]?[bBdDhHoO][0-9a-fA-F_]+|\d+"
FLIP    = {"==": "!=", "!=": "==", "<": "<=", "<=": "<", ">": ">=", ">=": ">"}
ORDERED = {"<", ">", "<=", ">="}


def comparisons(line):
    """Comparison operators with paren depth, skipping the assignment <=."""
    found, depth = [], 0
    for match in TOKEN.finditer(line):
        token = match.group()
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        elif token in FLIP and (token != "<=" or depth > 0):
            found.append((match.start(), match.end(), token))
    return found


def balanced(line, start):
    depth = 0
    for index in range(start, len(line)):
        if line[index] == "(":
            depth += 1
        elif line[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def op_negate_condition(lines, masked, index):
    line, sites = masked[index], []
    for match in re.finditer(r"\b(if|while)\s*\(", line):
        close = balanced(line, match.end() - 1)
        if close is None:
            continue
        condition = line[match.end():close]
        target = line[match.start():close + 1]
        sites.append(Site(match.start(), close + 1, target,
                          [f"{line[match.start():match.end()]}!({condition}))"]))
    return sites


def op_relational(lines, masked, index):
    line = masked[index]
    return [Site(start, end, token, [FLIP[token]]) for start, end, token in comparisons(line)]


def op_swap_operands(lines, masked, index):
    line, sites = masked[index], []
    for start, end, token in comparisons(line):
        if token not in ORDERED:
            continue
        left = re.search(rf"({OPERAND})\s*$", line[:start])
        right = re.match(rf"\s*({OPERAND})", line[end:])
        if not left or not right:
            continue
        head = line[:left.start()].rstrip()
        tail = line[end + right.end():].lstrip()
        if not re.search(r"(\(|&&|\|\||,|=|\?|:|!)$", head) and head:
            continue
        if not re.match(r"(\)|&&|\|\||;|\?|,|$)", tail):
            continue
        a, b = left.group(1), right.group(1)
        target = line[left.start():end + right.end()]
        sites.append(Site(left.start(), end + right.end(), target, [f"{b} {token} {a}"]))
    return sites


def bracket_depths(line):
    depths, depth = [], 0
    for char in line:
        if char == "[":
            depth += 1
        depths.append(depth)
        if char == "]":
            depth -= 1
    return depths


def op_constant(lines, masked, index):
    line, sites = masked[index], []
    depths = bracket_depths(line)
    pattern = re.compile(r"(?<![\w'.#$])(?:(\d+)'([sS]?)([bBdDhHoO])([0-9a-fA-F_]+)|(\d+))"
                         r"(?![\w'.])")
    for match in pattern.finditer(line):
        if depths[match.start()] > 0 or line[:match.start()].rstrip().endswith("#"):
            continue
        if match.group(5) is not None:
            value = int(match.group(5))
            choices = [str(value + 1)] + ([str(value - 1)] if value > 0 else [])
        else:
            width, signed, base, digits = match.groups()[:4]
            radix = {"b": 2, "d": 10, "h": 16, "o": 8}[base.lower()]
            try:
                value = int(digits.replace("_", ""), radix)
            except ValueError:
                continue
            limit = 1 << int(width)
            new = value + 1 if value + 1 < limit else value - 1
            text = {2: format(new, "b"), 10: str(new), 16: format(new, "x"),
                    8: format(new, "o")}[radix]
            if radix != 10:
                text = text.zfill(len(digits.replace("_", "")))
            choices = [f"{width}'{signed}{base}{text}"]
        sites.append(Site(match.start(), match.end(), match.group(), choices))
    return sites


def op_bit_index(lines, masked, index):
    line, sites = masked[index], []
    if SV_DECL.match(line):
        return sites
    for match in re.finditer(r"(?<=[\w\]])\[\s*(\d+)\s*\]", line):
        value = int(match.group(1))
        new = value - 1 if value > 0 else value + 1
        sites.append(Site(match.start(), match.end(), match.group(), [f"[{new}]"]))
    return sites


RESET = r"!?\s*\b(?:\w+_)?(?:rst|reset)(?:_\w+)?\b"


def op_drop_reset(lines, masked, index):
    line, sites = masked[index], []

    # Reset term in a condition
    for match in re.finditer(rf"\(\s*({RESET})\s*(\|\||\|)\s*", line):
        sites.append(Site(match.start(), match.end(), match.group(), ["("]))
    for match in re.finditer(rf"\s*(\|\||\|)\s*({RESET})\s*(?=\))", line):
        sites.append(Site(match.start(), match.end(), match.group(), [""]))

    # Assignment in a reset branch
    statement = re.match(r"^(\s*)([\w.\[\]: ]+?\s*<=\s*[^;]+;)\s*$", line)
    if statement:
        indent = len(statement.group(1))
        for k in range(index - 1, -1, -1):
            above = masked[k]
            if not above.strip():
                continue
            if len(above) - len(above.lstrip()) < indent:
                if re.search(rf"\bif\s*\(\s*{RESET}\s*\)\s*begin\s*$", above):
                    sites.append(Site(statement.start(2), statement.end(2), statement.group(2),
                                      [""]))
                break
    return sites


def op_logic(lines, masked, index):
    line = masked[index]
    return [Site(m.start(), m.end(), m.group(), ["||" if m.group() == "&&" else "&&"])
            for m in re.finditer(r"&&|\|\|", line)]


IO_TYPES = {"LVDS": ["LVCMOS25"], "LVCMOS18": ["LVCMOS33", "LVCMOS25"],
            "LVCMOS25": ["LVCMOS18"], "LVCMOS33": ["LVCMOS18"]}


def op_io_type(lines, masked, index):
    return [Site(m.start(), m.end(), m.group(), [f"IO_TYPE={t}" for t in IO_TYPES[m.group(1)]])
            for m in re.finditer(r"IO_TYPE=(\w+)", masked[index]) if m.group(1) in IO_TYPES]


def op_locate_site(lines, masked, index):
    match = re.search(r'SITE\s+"(\w+)"', masked[index])
    if not match:
        return []
    pins = package_pins()
    bank = pins.get(match.group(1))
    used = set(re.findall(r'SITE\s+"(\w+)"', "\n".join(masked)))
    spare = sorted(pin for pin, pin_bank in pins.items() if pin_bank == bank and pin not in used)
    if bank is None or not spare:
        return []
    return [Site(match.start(), match.end(), match.group(), [f'SITE "{pin}"' for pin in spare])]


def op_frequency(lines, masked, index):
    match = re.search(r"(?<=\s)(\d+(?:\.\d+)?)(?=\s+MHZ\b)", masked[index])
    if not match or not masked[index].lstrip().startswith("FREQUENCY"):
        return []
    value = float(match.group(1))
    return [Site(match.start(), match.end(), match.group(), [f"{value * 0.9:g}"])]


def op_drop_constraint(lines, masked, index):
    match = re.match(r"^\s*((?:LOCATE|IOBUF|FREQUENCY)\b[^;]*;)", masked[index])
    if not match:
        return []
    return [Site(match.start(1), match.end(1), match.group(1), [""])]


NEXTPNR_VALUES = {"--speed 8": "--speed 6", "--package CABGA554": "--package CABGA381",
                  "--85k": "--45k", "--placer static": "--placer heap"}
NEXTPNR_EXTRA = ["--timing-allow-fail", "--lpf-allow-unconstrained"]


NEXTPNR_COMMAND = re.compile(r"^\s*\$\(NEXTPNR\)\s")


def flow_line(masked, index):
    line = masked[index]
    if "synth_ecp5" in line or re.match(r"^\s*DEVICE\s*:?=", line) or NEXTPNR_COMMAND.match(line):
        return True
    # Continuation of a nextpnr command that has not ended yet
    for k in range(index - 1, -1, -1):
        if not masked[k].rstrip().endswith("\\"):
            return False
        if NEXTPNR_COMMAND.match(masked[k]):
            return True
        if ";" in masked[k] or "||" in masked[k]:
            return False
    return False


def op_nextpnr_option(lines, masked, index):
    line, sites = masked[index], []
    if "synth_ecp5" in line:
        return sites
    for old, new in NEXTPNR_VALUES.items():
        for match in re.finditer(re.escape(old) + r"(?![\w-])", line):
            sites.append(Site(match.start(), match.end(), old, [new, ""]))
    for match in re.finditer(r"--lpf \$\(LPF\)", line):
        sites.append(Site(match.start(), match.end(), match.group(), [""]))
    for match in re.finditer(r"\$\(NEXTPNR\)", line):
        sites.append(Site(match.start(), match.end(), match.group(),
                          [f"$(NEXTPNR) {extra}" for extra in NEXTPNR_EXTRA]))
    return sites


def op_yosys_option(lines, masked, index):
    return [Site(m.start(), m.end(), m.group(), ["synth_ecp5"])
            for m in re.finditer(r"synth_ecp5 -nowidelut", masked[index])]


OPERATORS = {
    "rtl":  {"negate-condition": op_negate_condition, "relational-operator": op_relational,
             "swap-operands": op_swap_operands, "constant-off-by-one": op_constant,
             "bit-index": op_bit_index, "drop-reset-term": op_drop_reset,
             "logic-operator": op_logic},
    "lpf":  {"io-type": op_io_type, "locate-site": op_locate_site, "frequency": op_frequency,
             "drop-constraint": op_drop_constraint},
    "flow": {"nextpnr-option": op_nextpnr_option, "yosys-option": op_yosys_option},
}

_pins = None


def package_pins():
    """Pin name to bank for the package."""
    global _pins
    if _pins is None:
        with open(IODB) as handle:
            database = json.load(handle)
        banks = {(m["row"], m["col"], m["pio"]): m["bank"] for m in database["pio_metadata"]}
        _pins = {name: banks.get((site["row"], site["col"], site["pio"]))
                 for name, site in database["packages"]["CABGA554"].items()}
    return _pins


def eligible_lines(masked, kind):
    """Indices of code lines open to the draw."""
    result, skipping = [], 0
    for index, line in enumerate(masked):
        stripped = line.strip()
        if kind == "rtl":
            if re.match(r"`(ifdef|ifndef)\b", stripped):
                skipping += 1
                continue
            if re.match(r"`endif\b", stripped):
                skipping = max(0, skipping - 1)
                continue
            if skipping or not stripped or SV_SKIP.search(line):
                continue
        elif kind == "flow" and not flow_line(masked, index):
            continue
        if stripped:
            result.append(index)
    return result


def sites_for(operator, kind, lines, masked, index):
    return OPERATORS[kind][operator](lines, masked, index)


# ============================================================================
# Table
# ============================================================================
TABLE_BANNER = """\
# ----------------------------------------------------------------------------
# table.csv  Planted faults, appended by scripts/plant_faults.py
# ----------------------------------------------------------------------------
# Rows are only ever appended. A row with 'supersedes' set replaces the
# anchor or status of an earlier fault, and the last row of each chain holds.
#
"""


def read_table(path=TABLE):
    if not path.is_file():
        raise SystemExit(f"plant_faults: no table at {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    for number, row in enumerate(rows, 1):
        if list(row.keys()) != COLUMNS or None in row.values():
            raise SystemExit(f"plant_faults: table row {number} does not have the columns "
                             f"{COLUMNS}")
    return rows


def append_rows(rows, path=TABLE):
    new = not path.exists()
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "a", newline="") as handle:
        if new:
            handle.write(TABLE_BANNER)
            for line in COLUMN_HELP.splitlines():
                handle.write(f"# {line}".rstrip() + "\n")
            csv.writer(handle, lineterminator="\n").writerow(COLUMNS)
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        for row in rows:
            writer.writerow(row)


def next_id(rows, offset=0):
    numbers = [int(row["id"][1:]) for row in rows]
    return f"F{max(numbers, default=0) + 1 + offset:03d}"


def effective(rows):
    """Last row of each chain, keyed by the first id of the chain."""
    root, result = {}, {}
    for row in rows:
        if row["supersedes"]:
            if row["supersedes"] not in root:
                raise SystemExit(f"plant_faults: {row['id']} supersedes unknown "
                                 f"{row['supersedes']}")
            root[row["id"]] = root[row["supersedes"]]
        else:
            root[row["id"]] = row["id"]
        result[root[row["id"]]] = row
    return result


# ============================================================================
# Finding a row's line again
# ============================================================================
class Lost(Exception):
    pass


def locate(row, text):
    """Line index, site and replacement of a row's fault in the given file text."""
    kind = file_kind(row["file"])
    lines = text.splitlines(keepends=True)
    masked = code_mask(lines, kind)
    norm = [normalize(line) for line in masked]
    site_number = int(row["site"])

    def context_score(index):
        before, after = context(masked, index)
        return (before == row["before"]) + (after == row["after"])

    def site_on(index, strict=True):
        sites = sites_for(row["operator"], kind, lines, masked, index)
        same = [s for s in sites if s.target == row["target"]]
        if same:
            return same[site_number] if len(same) > site_number else same[0]
        if strict or not sites:
            return None
        return sites[site_number] if len(sites) > site_number else sites[0]

    def replacement(site):
        if site.target == row["target"] or row["replacement"] in site.choices:
            return row["replacement"]
        return site.choices[0]

    # Same text, possibly moved
    exact = [i for i, t in enumerate(norm) if t == row["anchor"] and site_on(i)]
    if exact:
        scores = sorted(((context_score(i), i) for i in exact), reverse=True)
        if len(scores) > 1 and scores[0][0] == scores[1][0]:
            raise Lost(f"anchor matches lines {[i + 1 for _, i in scores]} equally")
        index = scores[0][1]
        site = site_on(index)
        how = "exact" if index + 1 == int(row["line"]) else "moved"
        return lines, index, site, replacement(site), how

    # Rewritten line, first with the target intact, then with it renamed
    for strict, least in ((True, 0.5), (False, 0.7)):
        candidates = []
        for i, t in enumerate(norm):
            if not t or not site_on(i, strict):
                continue
            ratio = difflib.SequenceMatcher(None, t, row["anchor"]).ratio()
            score = context_score(i)
            if (strict and ratio >= 0.75) or (ratio >= least and score >= 1):
                candidates.append((ratio + 0.25 * score, i))
        candidates.sort(reverse=True)
        if not candidates:
            continue
        if len(candidates) > 1 and candidates[0][0] - candidates[1][0] < 0.05:
            raise Lost(f"anchor not found, rewritten lines {[i + 1 for _, i in candidates[:3]]} "
                       "match it equally")
        index = candidates[0][1]
        site = site_on(index, strict)
        return lines, index, site, replacement(site), "rewritten"
    raise Lost(f"no line like '{row['anchor']}' with {row['operator']} on it")


def plant(row, text):
    lines, index, site, replacement, how = locate(row, text)
    line = lines[index]
    lines[index] = line[:site.start] + replacement + line[site.end:]
    return "".join(lines), index + 1, how


# ============================================================================
# Copies and commands
# ============================================================================
IGNORE = shutil.ignore_patterns(".git", "__pycache__", ".pytest_cache", "obj_dir")


def snapshot(source, target):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for entry in sorted(source.iterdir()):
        if entry.name in (".git", "build"):
            continue
        if entry.is_dir():
            shutil.copytree(entry, target / entry.name, ignore=IGNORE, symlinks=True)
        else:
            shutil.copy2(entry, target / entry.name)


def execute(command, folder, log, timeout):
    environment = dict(os.environ, TMPDIR="/tmp", PYTHONDONTWRITEBYTECODE="1")
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL"):
        environment.pop(name, None)
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write(f"$ {command}\n")
        handle.flush()
        process = subprocess.Popen(["bash", "-o", "pipefail", "-c", command], cwd=folder,
                                   stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, time.monotonic() - start


def lint_command(design):
    """Verilator, Icarus and the read_slang step of make lint must accept the design."""
    rtl = ("rtl/sweep_pkg.sv $(ls rtl/*_pkg.sv | grep -v rtl/sweep_pkg.sv | tr '\\n' ' ') "
           "$(ls rtl/*.sv | grep -v _pkg.sv | tr '\\n' ' ')")
    environment = {k: v for k, v in os.environ.items() if k not in ("MAKEFLAGS", "MFLAGS")}
    recipe = subprocess.run(["make", "-n", "-B", "--no-print-directory", "lint"], cwd=design,
                            capture_output=True, text=True, env=environment)
    slang = [line for line in recipe.stdout.replace("\\\n", " ").splitlines()
             if line.startswith("yosys") and "read_slang" in line]
    if recipe.returncode != 0 or len(slang) != 1:
        slang = ["echo 'no single read_slang command in make -n lint'; false"]
    return (f"verilator --lint-only --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style "
            f"-Wno-ZERODLY -Wno-TIMESCALEMOD --top-module sweep_detector_top "
            f"-Mdir build/check/lint {rtl} sim/ecp5/*.sv && "
            f"iverilog -g2012 -t null -s sweep_detector_top {rtl} sim/ecp5/*.sv && "
            f"mkdir -p build/lint && {{ {slang[0]} || "
            f"{{ grep -A2 'error:' build/lint/slang.log; exit 1; }}; }}")


def tail(path, count=6):
    """Last lines of a log, failure lines first when there are any."""
    try:
        lines = [line for line in Path(path).read_text(errors="replace").splitlines()
                 if line.strip()]
    except OSError:
        return []
    failures = [line for line in lines if not line.startswith("$ ") and
                re.search(r"\bFAIL|%Error|[Ee]rror:|problem|mismatch|differ", line)]
    if failures:
        last = lines.index(failures[-1])
        lines = lines[:last + 1]
    return [line[:160] for line in lines[-count:]]


def data_rows(text):
    return list(csv.reader(line for line in text.splitlines() if not line.startswith("#")))


def history_problems(table):
    """The table at every commit must start with the rows of the one before."""
    try:
        path = table.resolve().relative_to(ROOT)
    except ValueError:
        return [], f"{table} is outside the repository, its history is not checked"
    git = ["git", "-C", str(ROOT)]
    result = subprocess.run(git + ["log", "--format=%H", "--reverse", "--", str(path)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        return [f"cannot read the history of {path}: {result.stderr.strip()}"], ""
    versions = []
    for commit in result.stdout.split():
        shown = subprocess.run(git + ["show", f"{commit}:{path}"], capture_output=True, text=True)
        if shown.returncode == 0:
            versions.append((commit[:10], data_rows(shown.stdout)))
    versions.append(("working tree", data_rows(table.read_text())))
    problems = []
    for (old_name, old), (new_name, new) in zip(versions, versions[1:]):
        if new[:len(old)] != old:
            changed = next((i for i, row in enumerate(old) if i >= len(new) or new[i] != row), 0)
            problems.append(f"{path} at {new_name} changes or removes row {changed} of {old_name}; "
                            "the table may only be appended to")
    note = "" if len(versions) > 1 else f"{path} is not committed yet"
    return problems, note


# ============================================================================
# Draw
# ============================================================================
def builds(text, name, folder, source=ROOT):
    """True when the whole design still lints with the planted line."""
    if file_kind(name) != "rtl":
        return True
    design = folder / "design"
    if design.exists():
        shutil.rmtree(design)
    design.mkdir(parents=True)
    for part in ("rtl", "sim"):
        shutil.copytree(source / part, design / part, ignore=IGNORE)
    shutil.copytree(source / "scripts", design / "scripts", ignore=IGNORE)
    shutil.copytree(source / "tb", design / "tb", ignore=IGNORE)
    shutil.copy2(source / "Makefile", design)
    (design / "build" / "check").mkdir(parents=True)
    (design / name).write_text(text)
    status, _ = execute(lint_command(design), design, folder / "lint.log", 120)
    shutil.rmtree(design, ignore_errors=True)
    return status == 0


def line_numbers(text):
    """Line numbers of a --lines value, such as 120-140,152."""
    numbers = set()
    for part in text.split(","):
        match = re.fullmatch(r"\s*(\d+)\s*(?:-\s*(\d+)\s*)?", part)
        if not match:
            raise SystemExit(f"plant_faults: '{part}' in --lines is not a line or a range A-B")
        first, last = int(match.group(1)), int(match.group(2) or match.group(1))
        if first < 1 or last < first:
            raise SystemExit(f"plant_faults: --lines range {part.strip()} is empty")
        numbers.update(range(first, last + 1))
    return numbers


def draw(args):
    rows = read_table(args.table) if args.table.exists() else []
    taken = {(r["file"], r["anchor"], r["operator"]) for r in effective(rows).values()}
    rng = random.Random(args.seed)
    folder = BUILD / "draw"
    folder.mkdir(parents=True, exist_ok=True)

    files = [name for name in FILE_CHECKS if file_kind(name) == args.kind or args.kind == "any"]
    if args.file:
        files = [args.file]
    if not files:
        raise SystemExit(f"plant_faults: no file open to the draw for {args.kind}")

    # Line range of one file
    within, drawn_lines = None, ""
    if args.lines:
        if not args.file:
            raise SystemExit("plant_faults: --lines needs --file")
        within = line_numbers(args.lines)
        drawn_lines = f" lines {args.lines.replace(' ', '')}"
        length = len((ROOT / args.file).read_text().splitlines())
        if max(within) > length:
            raise SystemExit(f"plant_faults: --lines goes past line {length} of {args.file}")
    used_checks, new_rows, attempt = set(), [], 0
    while len(new_rows) < args.count:
        attempt += 1
        if attempt > 200:
            raise SystemExit("plant_faults: no buildable fault found in 200 attempts")
        fresh = [n for n in files if FILE_CHECKS[n] not in used_checks] or files
        name = rng.choice(sorted(fresh))
        kind = file_kind(name)
        text = (ROOT / name).read_text()
        lines = text.splitlines(keepends=True)
        masked = code_mask(lines, kind)
        norm = [normalize(line) for line in masked]
        # Line, then an operator that applies to it, then its site
        options = {}
        for index in eligible_lines(masked, kind):
            if within is not None and index + 1 not in within:
                continue
            for operator in OPERATORS[kind]:
                sites = sites_for(operator, kind, lines, masked, index)
                if sites:
                    options.setdefault(index, {})[operator] = sites
        if not options and within is not None:
            raise SystemExit(f"plant_faults: no operator applies to lines {args.lines} of {name}")
        if not options:
            continue
        index = rng.choice(sorted(options))
        operator = rng.choice(sorted(options[index]))
        site = rng.choice(options[index][operator])
        if (name, norm[index], operator) in taken:
            continue
        before, after = context(masked, index)
        replacement = rng.choice(site.choices)
        same = [s for s in sites_for(operator, kind, lines, masked, index)
                if s.target == site.target]
        row = {"id": next_id(rows, len(new_rows)), "supersedes": "", "status": "active",
               "file": name, "line": str(index + 1), "anchor": norm[index],
               "before": before, "after": after, "operator": operator,
               "site": str(same.index(next(s for s in same if s.start == site.start))),
               "target": site.target, "replacement": replacement,
               "check": CHECKS[FILE_CHECKS[name]],
               "drawn": f"seed {args.seed} draw {attempt}{drawn_lines}", "note": ""}
        try:
            planted, _, how = plant(row, text)
        except Lost as error:
            print(f"skip {name}:{index + 1}: {error}")
            continue
        if how != "exact":
            continue
        if not builds(planted, name, folder):
            print(f"skip {name}:{index + 1} {operator}: does not build")
            continue
        taken.add((name, norm[index], operator))
        used_checks.add(FILE_CHECKS[name])
        new_rows.append(row)
        print(f"{row['id']} {name}:{index + 1} {operator}: "
              f"'{row['target']}' -> '{row['replacement']}'")
    if args.dry_run:
        return 0
    append_rows(new_rows, args.table)
    print(f"appended {len(new_rows)} rows to {args.table}")
    return 0


# ============================================================================
# Amend
# ============================================================================
def amend(args):
    rows = read_table(args.table)
    chains = effective(rows)
    root = next((key for key, row in chains.items()
                 if key == args.id or row["id"] == args.id), None)
    if root is None:
        raise SystemExit(f"plant_faults: no fault {args.id}")
    row = dict(chains[root])
    if args.status == "retired" and not re.match(r"(does not build|logic deleted)", args.note):
        raise SystemExit("plant_faults: a row is retired only when it does not build or its "
                         "logic is deleted, and the note must start with that reason")
    if args.status in ("equivalent", "retired") and not args.note:
        raise SystemExit("plant_faults: give the reason with --note")
    if args.line:
        kind = file_kind(row["file"])
        lines = (ROOT / row["file"]).read_text().splitlines(keepends=True)
        masked = code_mask(lines, kind)
        index = args.line - 1
        sites = sites_for(row["operator"], kind, lines, masked, index)
        if not sites:
            raise SystemExit(f"plant_faults: {row['operator']} does not apply to line {args.line}")
        chosen = sites[args.site] if args.site is not None else next(
            (s for s in sites if s.target == row["target"]), sites[0])
        same = [s for s in sites if s.target == chosen.target]
        before, after = context(masked, index)
        row.update(line=str(args.line), anchor=normalize(masked[index]), before=before,
                   after=after, target=chosen.target,
                   site=str(same.index(chosen)),
                   replacement=row["replacement"] if chosen.target == row["target"]
                   else chosen.choices[0])
    row.update(id=next_id(rows), supersedes=row["id"], status=args.status or row["status"],
               drawn=f"amend of {row['id']}", note=args.note or row["note"])
    append_rows([row], args.table)
    print(f"appended {row['id']} superseding {row['supersedes']}")
    return 0


# ============================================================================
# Run
# ============================================================================
def run(args):
    began = time.monotonic()
    chains = effective(read_table(args.table))
    if args.ids:
        chains = {k: v for k, v in chains.items() if k in args.ids or v["id"] in args.ids}
    folder = BUILD / "run"
    if folder.exists():
        shutil.rmtree(folder)
    base = folder / "base"
    snapshot(ROOT, base)

    # Faults in the snapshot
    results, faults = {}, []
    for key, row in chains.items():
        if row["status"] != "active":
            results[key] = {"result": row["status"], "detail": [row["note"]]}
            continue
        try:
            planted, line, how = plant(row, (base / row["file"]).read_text())
        except (Lost, OSError) as error:
            results[key] = {"result": "lost", "detail": [f"{row['file']}: {error}"]}
            continue
        results[key] = {"line": line, "how": how}
        faults.append((key, row, planted))
    checks = sorted({row["check"] for _, row, _ in faults})

    def check_copy(key, command, planted_file=None, planted_text=None, timeout=args.timeout):
        copy = folder / key
        snapshot(base, copy)
        if planted_file:
            (copy / planted_file).write_text(planted_text)
        log = folder / f"{key}.log"
        status, seconds = execute(command, copy, log, timeout)

        # Testbench logs from the copy
        with open(log, "a") as handle:
            for path in sorted((copy / "build" / "check").glob("*.log")):
                if not path.name.endswith(".build.log"):
                    handle.write(f"\n--- {path.relative_to(copy)}\n")
                    handle.write(path.read_text(errors="replace")[-20000:])
        shutil.rmtree(copy, ignore_errors=True)
        return status, seconds

    def baseline_job(number):
        status, seconds = check_copy(f"B{number}", checks[number])
        result = "timeout" if status is None else "pass" if status == 0 else "fail"
        return {"result": result, "seconds": seconds, "detail": tail(folder / f"B{number}.log")}

    # A planted fault may stop a testbench that has no watchdog, so a check is
    # stopped at three times its own unplanted run time and counted as hung.
    def lint_job():
        name = "rtl/sweep_pkg.sv"
        ok = builds((base / name).read_text(), name, folder / "base.lint", base)
        return {"result": "pass" if ok else "fail",
                "detail": tail(folder / "base.lint" / "lint.log")}

    def fault_job(key, row, planted, baseline):
        if file_kind(row["file"]) == "rtl":
            if base_lint.result()["result"] != "pass":
                return {"result": "no-baseline", "detail": []}
            lint = folder / f"{key}.lint"
            if not builds(planted, row["file"], lint, base):
                return {"result": "no-build", "detail": tail(lint / "lint.log", 3)}
        reference = baseline.result()
        if reference["result"] != "pass":
            return {"result": "no-baseline", "detail": []}
        limit = min(args.timeout, max(60, 3 * reference["seconds"]))
        status, seconds = check_copy(key, row["check"], row["file"], planted, limit)
        if status is None:
            return {"result": "hung", "seconds": seconds,
                    "detail": [f"stopped after {seconds:.0f} s, unplanted run "
                               f"{reference['seconds']:.0f} s"]}
        return {"result": "caught" if status != 0 else "missed", "seconds": seconds,
                "detail": tail(folder / f"{key}.log", 4)}

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        base_lint = pool.submit(lint_job)
        baselines = [pool.submit(baseline_job, n) for n in range(len(checks))]
        pending = {key: pool.submit(fault_job, key, row, planted,
                                    baselines[checks.index(row["check"])])
                   for key, row, planted in faults}
        for key, future in pending.items():
            results[key].update(future.result())
        baseline = {command: future.result() for command, future in zip(checks, baselines)}

    # Verdict
    problems, history_note = history_problems(args.table)
    lines = ["Unplanted runs of each check:"]
    outcome = base_lint.result()
    lines.append(f"  lint {outcome['result']:<8}        Verilator, Icarus and read_slang")
    if outcome["result"] != "pass":
        problems.append("the unplanted design does not build:\n    "
                        + "\n    ".join(outcome["detail"]))
    for number, command in enumerate(checks):
        outcome = baseline[command]
        lines.append(f"  B{number}  {outcome['result']:<8} {outcome['seconds']:>4.0f} s  "
                     f"{command[:90]}")
        if outcome["result"] != "pass":
            problems.append(f"check {outcome['result']} on the unplanted design: {command}\n    "
                            + "\n    ".join(outcome["detail"]))
    lines += ["", f"{'ID':<6} {'File':<32} {'Line':>5} {'Operator':<20} {'Result':<18} {'Time':>6}"]
    caught, caught_setup = 0, 0
    for key, row in chains.items():
        outcome = results[key]
        result = outcome["result"]
        seconds = f"{outcome['seconds']:.0f} s" if "seconds" in outcome else ""
        where = str(outcome.get("line", ""))
        if outcome.get("how") not in (None, "exact"):
            result += f" ({outcome['how']})"
        lines.append(f"{key:<6} {row['file']:<32} {where:>5} {row['operator']:<20} "
                     f"{result:<18} {seconds:>6}")
        result = outcome["result"]
        if result in ("caught", "hung"):
            caught += 1
            caught_setup += file_kind(row["file"]) != "rtl"
        elif result == "missed":
            problems.append(f"{key} not caught: {row['file']} line {where}, {row['operator']} "
                            f"'{row['target']}' -> '{row['replacement']}', the check passed")
        elif result == "lost":
            problems.append(f"{key} no longer applies: {outcome['detail'][0]}. Follow it with "
                            f"'plant_faults.py amend {key} --line N', or retire it if its logic "
                            "was deleted")
        elif result == "no-build":
            problems.append(f"{key} does not build: " + " / ".join(outcome["detail"]))
        elif result == "no-baseline":
            problems.append(f"{key} not run, the unplanted design fails its check or lint")
    if caught < 3:
        problems.append(f"only {caught} faults caught, at least 3 are needed")
    if caught_setup < 1:
        problems.append("no fault in the constraints or flow settings was caught")

    elapsed = time.monotonic() - began
    lines += ["", f"{caught} caught, {caught_setup} of them in constraints or flow settings, "
                  f"{elapsed:.0f} s with {args.jobs} jobs"]
    if history_note:
        lines.append(f"note: {history_note}")
    if elapsed > args.budget:
        problems.append(f"run took {elapsed:.0f} s, over the {args.budget} s budget")
    lines += [f"FAIL {problem}" for problem in problems]
    if args.verbose:
        for key, row in chains.items():
            if results[key].get("detail"):
                lines += ["", f"{key} {results[key]['result']}:"]
                lines += [f"  {line}" for line in results[key]["detail"]]
    report = "\n".join(lines)
    (folder / "summary.txt").write_text(report + "\n")
    print(report)
    if problems:
        print(f"plant_faults: run failed, {len(problems)} problems", file=sys.stderr)
        return 1
    return 0


def show(args):
    for key, row in effective(read_table(args.table)).items():
        print(f"{key:<6} {row['id']:<6} {row['status']:<10} {row['file']}:{row['line']} "
              f"{row['operator']} '{row['target']}' -> '{row['replacement']}'")
    return 0


def operators(args):
    for kind, table in OPERATORS.items():
        print(f"{kind}: {', '.join(table)}")
    return 0


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(
        description="Draw faults into the planted-fault table and check that CI catches them",
        epilog=COLUMN_HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--table", type=Path, default=TABLE, help="fault table, %(default)s")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("draw", help="append newly drawn faults to the table")
    command.add_argument("--seed", type=int, required=True)
    command.add_argument("--count", type=int, default=1)
    command.add_argument("--kind", choices=["rtl", "lpf", "flow", "any"], default="any")
    command.add_argument("--file", choices=sorted(FILE_CHECKS))
    command.add_argument("--lines", help="only these lines of --file, such as 120-140,152")
    command.add_argument("--dry-run", action="store_true", help="print the draw, append nothing")
    command.set_defaults(handler=draw)

    command = commands.add_parser("run",
                                  help="plant every active fault in a copy and run its check")
    command.add_argument("--jobs", type=int, default=6)
    # The unplanted capture and scheduler checks take 207 to 250 s on the CI machine
    command.add_argument("--timeout", type=int, default=480, help="seconds per check")
    command.add_argument("--budget", type=int, default=720, help="seconds for the whole run")
    command.add_argument("--ids", nargs="*")
    command.add_argument("--verbose", action="store_true", help="show how each fault was caught")
    command.set_defaults(handler=run)

    command = commands.add_parser("amend", help="append a row that re-anchors or re-states a fault")
    command.add_argument("id")
    command.add_argument("--status", choices=["active", "equivalent", "retired"])
    command.add_argument("--note", default="")
    command.add_argument("--line", type=int, help="line of the file that now holds the fault")
    command.add_argument("--site", type=int, help="operator site on that line, from 0")
    command.set_defaults(handler=amend)

    command = commands.add_parser("show", help="print the last row of every fault")
    command.set_defaults(handler=show)

    command = commands.add_parser("operators", help="print the fixed operator list")
    command.set_defaults(handler=operators)

    args = parser.parse_args()
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
