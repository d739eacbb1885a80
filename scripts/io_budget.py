#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# io_budget.py  Pin timing budgets of every external interface
# ----------------------------------------------------------------------------
# nextpnr-ecp5 0.11 gives no delay for the I/O buffers, for the global clock
# tree, from the clock of an I/O cell register to its pad, or on the edge
# clock side of the IDDRX2F. Those figures, and the radio's, the host's and
# the board's, are read by symbol from the tables of the specification's
# section 10.9, where each carries its source. A figure taken from the
# Project Trellis timing database is compared with the database itself.
# Every pin path of the quad-SPI port, the beam-select port and the radio
# control inputs is traced through the SDF of the routed design. Any negative
# margin, and any figure or path that cannot be read, fails the check.
import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict, namedtuple

PIN_BEL_RE  = re.compile(r"^Info: pin '([^']+)\$tr_io' constrained to Bel '([^']+)'")
PIO_BEL_RE  = re.compile(r"^Info: pin '([^']+)' constrained to Bel '([^']+)'")
FEEDS_RE    = re.compile(r"^Info: (\S+) feeds TRELLIS_IO (\S+), removing")
IOLOGIC_RE  = re.compile(r"^Info: IOLOGIC component (\S+) connected to PIO Bel (\S+)")
LPF_FREQ_RE = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;')
LPF_SITE_RE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;')
PACKAGE_RE  = re.compile(r"^\s*localparam\s+int\s+(\w+)\s*=\s*(-?\d+)\s*;\s*(//.*)?$")

SDF_TRIPLE       = r"\((-?\d+):-?\d+:(-?\d+)\)"
SDF_INTERCONNECT = re.compile(rf"^\(INTERCONNECT (\S+) (\S+) {SDF_TRIPLE} {SDF_TRIPLE}\)$")
SDF_IOPATH       = re.compile(rf"^\(IOPATH (\S+) (\S+) {SDF_TRIPLE} {SDF_TRIPLE}\)$")
SDF_SETUPHOLD    = re.compile(r"^\(SETUPHOLD \((?:posedge|negedge) (\S+)\) "
                              r"\((?:posedge|negedge) (\S+)\) "
                              rf"{SDF_TRIPLE} {SDF_TRIPLE}\)$")
SDF_CELLTYPE     = re.compile(r'^\(CELLTYPE "([^"]*)"\)$')
SDF_INSTANCE     = re.compile(r"^\(INSTANCE ?(.*)\)$")
# Header, block openings, closings and comments: every other line is a
# delay or check that the reader takes, or an error
SDF_FRAME        = re.compile(r'^(|//.*|\)+|\((DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)'
                              r'|\((SDFVERSION|DESIGN|VENDOR|PROGRAM|VERSION) "[^"]*"\)'
                              r'|\(DIVIDER [./]\))$')

BEAM_PINS = [f"bs_sector[{bit}]" for bit in range(8)] + [f"bs_snr[{bit}]" for bit in range(8)] \
            + ["bs_strobe"]
BEAM_REGISTER_RE = re.compile(r"^u_sys\.u_beam\.bs_(sector|snr|strobe)")

SCK_PIN   = "qspi_sck"
CS_PIN    = "qspi_cs_n"
DATA_PINS = [f"qspi_io[{bit}]" for bit in range(4)]

SWEEP_PIN  = "radio_sweep_start"
FRAME_PIN  = "radio_frame_start"
SECTOR_PINS = [f"radio_sector_id[{bit}]" for bit in range(8)]

# The SDF of nextpnr 0.11.1 and its report round to the picosecond
ROUNDING_NS = 0.002

SPEC_SECTION = "10.9 External interface timing"
SPEC_NEXT_RE = re.compile(r"^10\.10 ")
TABLE_HEADER = ["Symbol", "Figure", "Min", "Max", "Unit", "Source"]

# A figure's source opens with its kind. The two vendor documents must be
# cited with the section the figure was read in, and the timing database
# with its speed grade, cell type and arc.
DOCUMENTS    = ("data sheet", "technical note")
DATABASE     = "timing database"
SOURCE_KINDS = DOCUMENTS + (DATABASE, "assumed", "design", "budget", "measured")
ROW_KINDS    = SOURCE_KINDS + ("derived",)

# Database source: speed 8, IOLOGIC:MODE=OREG, CLK to IOLDO
#              or: speed 8, IOLOGIC:MODE=IDDRX2F, DI setup to ECLK
DATABASE_RE  = re.compile(r"^speed (\w+), ([A-Z0-9]+(?::[A-Z0-9_]+=[A-Z0-9_]+)?), "
                          r"(\w+) (to|setup to|hold to) (\w+)$")

Entry = namedtuple("Entry", "symbol name low high unit source")


class BudgetError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================
def read_lines(path):
    if not os.path.exists(path):
        raise BudgetError(f"{path} missing")
    return open(path, errors="replace").read().splitlines()


def clock_period(lpf, name):
    for line in read_lines(lpf):
        if (match := LPF_FREQ_RE.match(line.strip())) and match.group(2) == name:
            return 1000.0 / float(match.group(3))
    raise BudgetError(f"{lpf} has no FREQUENCY for {name}")


def lpf_sites(lpf):
    return {match.group(1): match.group(2) for line in read_lines(lpf)
            if (match := LPF_SITE_RE.match(line.strip()))}


def package_constant(path, name):
    for line in read_lines(path):
        if (match := PACKAGE_RE.match(line)) and match.group(1) == name:
            return int(match.group(2))
    raise BudgetError(f"{path} has no 'localparam int {name} = <value>;' line")


def figure_value(text, symbol, column):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise BudgetError(f"figure {symbol}: {column} '{text}' is not a number") from None


def read_figures(path):
    """Figures of the symbol tables in the specification's section 10.9."""
    lines = read_lines(path)
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == SPEC_SECTION)
    except StopIteration:
        raise BudgetError(f"specification has no section '{SPEC_SECTION}'") from None
    end = next((i for i in range(start + 1, len(lines)) if SPEC_NEXT_RE.match(lines[i])),
               len(lines))
    borders = [i for i in range(start, end) if re.match(r"^=+( +=+)+$", lines[i])]

    figures, tables = {}, 0
    while len(borders) >= 3:
        top, rule, bottom = borders[:3]
        columns = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[top])]

        def split(line):
            return [line[a:b if k + 1 < len(columns) else None].strip()
                    for k, (a, b) in enumerate(columns)]

        header = split(lines[top + 1])
        if header[0] != "Symbol":
            borders = borders[3:]
            continue
        if header != TABLE_HEADER:
            raise BudgetError(f"figure table header not recognised: {header}")
        tables += 1
        current = None
        for line in lines[rule + 1:bottom]:
            if not line.strip():
                continue
            symbol, name, low, high, unit, source = split(line)
            if symbol:
                if not re.match(r"^[a-z][a-z0-9_]*$", symbol):
                    raise BudgetError(f"figure symbol '{symbol}' not recognised")
                if symbol in figures:
                    raise BudgetError(f"figure {symbol} defined twice")
                current = {"symbol": symbol, "name": [name], "source": [source],
                           "low": figure_value(low, symbol, "minimum"),
                           "high": figure_value(high, symbol, "maximum"), "unit": unit}
                figures[symbol] = current
            elif current is None:
                raise BudgetError(f"figure table line before its first row: {line.strip()}")
            elif low or high or unit:
                raise BudgetError(f"figure {current['symbol']}: value on a continuation line")
            else:
                current["name"].append(name)
                current["source"].append(source)
        borders = borders[3:]
    if not tables:
        raise BudgetError(f"specification section {SPEC_SECTION.split()[0]} has no figure table")

    out = {}
    for symbol, row in figures.items():
        source = " ".join(part for part in row["source"] if part)
        if not source:
            raise BudgetError(f"figure {symbol} has no source")
        kind, _, detail = (part.strip() for part in source.partition(","))
        if kind not in SOURCE_KINDS:
            raise BudgetError(f"figure {symbol}: source '{kind}' is not one of "
                              f"{', '.join(SOURCE_KINDS)}")
        if kind in DOCUMENTS and "section" not in detail:
            raise BudgetError(f"figure {symbol}: the {kind} is cited without a section")
        if kind == DATABASE and not DATABASE_RE.match(detail):
            raise BudgetError(f"figure {symbol}: the {kind} source '{detail}' is not "
                              f"'speed <grade>, <cell type>, <pin> [setup |hold ]to <pin>'")
        if row["low"] is None and row["high"] is None:
            raise BudgetError(f"figure {symbol} has no value")
        out[symbol] = Entry(symbol, " ".join(part for part in row["name"] if part),
                             row["low"], row["high"], row["unit"], source)
    return out


def database_arc(cells, cell, start, kind, end):
    """Smallest minimum and largest maximum of one arc or check, in ns."""
    if cell not in cells:
        raise BudgetError(f"the timing database has no cell type {cell}")
    entries = cells[cell]
    if kind == "to":
        triples = [entry[edge] for entry in entries
                   if entry.get("type") == "IOPath" and entry.get("from_pin") == start
                   and entry.get("to_pin") == end for edge in ("rising", "falling")]
    else:
        check = kind.split()[0]
        triples = [entry[check] for entry in entries
                   if entry.get("type") == "SetupHold" and entry.get("pin") == start
                   and entry.get("clock", [None, None])[1] == end]
    if not triples:
        raise BudgetError(f"the timing database has no {start} {kind} {end} in {cell}")
    return (min(triple[0] for triple in triples) / 1000.0,
            max(triple[2] for triple in triples) / 1000.0)


def check_database(table, path):
    """Every timing database figure against the database's own triple."""
    entries = [entry for entry in table.values() if source_kind(entry.source) == DATABASE]
    if not entries:
        return [], []
    if not path or not os.path.exists(path):
        raise BudgetError(f"timing database {path} missing")
    cells = json.load(open(path))
    grade = os.path.basename(os.path.dirname(os.path.abspath(path)))

    out, problems = [f"Figures against the timing database {path}"], []
    for entry in sorted(entries):
        speed, cell, start, kind, end = DATABASE_RE.match(
            entry.source.partition(",")[2].strip()).groups()
        if f"speed_{speed}" != grade:
            problems.append(f"figure {entry.symbol}: speed {speed} cited, the database read is "
                            f"{grade}")
            continue
        if entry.unit != "ns":
            problems.append(f"figure {entry.symbol}: given in '{entry.unit}', the database in ns")
            continue
        low, high = database_arc(cells, cell, start, kind, end)
        for side, value, reference in (("minimum", entry.low, low), ("maximum", entry.high, high)):
            if value is not None and abs(value - reference) > 0.0005:
                problems.append(f"figure {entry.symbol}: {side} {value:g} ns, the timing database "
                                f"gives {reference:.3f} ns for {cell}, {start} {kind} {end}")
        out.append(f"  {entry.symbol:<16} {low:>7.3f} {high:>7.3f}  {cell}, {start} {kind} {end}")
    out.append("")
    return out, problems


class Figures:
    """The specification's figures, each taken by symbol, side and unit."""

    def __init__(self, table):
        self.table = table
        self.used = {}

    def __call__(self, symbol, side, unit="ns"):
        if symbol not in self.table:
            raise BudgetError(f"figure {symbol} is not in the tables of specification "
                              f"section {SPEC_SECTION.split()[0]}")
        figure = self.table[symbol]
        if figure.unit != unit:
            raise BudgetError(f"figure {symbol} is given in '{figure.unit}', not '{unit}'")
        value = figure.low if side == "min" else figure.high
        if value is None:
            raise BudgetError(f"figure {symbol} has no {side}imum")
        self.used[symbol] = figure
        return value

    def row(self, symbol, side, name=None, unit="ns"):
        value = self(symbol, side, unit)
        return (name or self.table[symbol].name, value, f"{self.table[symbol].source} [{symbol}]")


def beam_placement(log_lines):
    """PIO bel and the register in its I/O cell, for each beam-select pin."""
    bels = {}
    registers = {}
    for line in log_lines:
        if match := PIN_BEL_RE.match(line):
            bels[match.group(1)] = match.group(2)
        elif match := IOLOGIC_RE.match(line):
            registers[match.group(2)] = match.group(1)
    rows, problems = [], []
    for pin in BEAM_PINS:
        bel = bels.get(pin)
        register = registers.get(bel) if bel else None
        if bel is None:
            problems.append(f"{pin}: no pin placement in the log")
        elif register is None:
            problems.append(f"{pin}: no register in the I/O cell at {bel}")
        elif not BEAM_REGISTER_RE.match(register):
            problems.append(f"{pin}: I/O cell at {bel} holds {register}, not a beam-select register")
        rows.append((pin, bel or "-", register or "-"))
    return rows, problems


def beam_fabric_paths(report_path):
    """Register-to-pin paths of the beam-select pins that start in the fabric."""
    if not os.path.exists(report_path):
        raise BudgetError(f"report {report_path} missing")
    report = json.load(open(report_path))
    if "detailed_net_timings" not in report:
        raise BudgetError(f"report {report_path} has no 'detailed_net_timings' section")
    fabric, feeds = [], []
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            cell = end["cell"]
            if not cell.startswith(("bs_sector[", "bs_snr[", "bs_strobe")):
                continue
            if cell.endswith("$tr_io"):
                fabric.append((net["driver"], cell, end["delay"][1]))
            elif cell.endswith("$tr_io$IOL"):
                feeds.append((net["driver"], cell, end["port"], end["delay"][1]))
    return fabric, feeds


def host_pins(log_lines, sites):
    """I/O cell and PIO bel of each QSPI pin, the pins taken from the LPF."""
    cells, bels = {}, {}
    for line in log_lines:
        if match := FEEDS_RE.match(line):
            cells[match.group(1)] = match.group(2)
        elif match := PIO_BEL_RE.match(line):
            bels[match.group(1)] = match.group(2)
    pins = {}
    for pin in [SCK_PIN, CS_PIN] + DATA_PINS:
        if pin not in sites:
            raise BudgetError(f"{pin} has no LOCATE in the constraint file")
        cell = cells.get(pin, f"{pin}$tr_io")
        if cell not in bels:
            raise BudgetError(f"{pin}: no pin placement of {cell} in the log")
        pins[pin] = (cell, sites[pin], bels[cell])
    return pins


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def sdf_pin(text):
    cell, _, port = unescape(text).rpartition("/")
    return cell, port


def widen(old, new):
    return new if old is None else (min(old[0], new[0]), max(old[1], new[1]))


class RoutedDelays:
    """Interconnect, cell arcs and timing checks of an SDF, in ns."""

    def __init__(self, path):
        if not path or not os.path.exists(path):
            raise BudgetError(f"SDF {path} missing")
        self.fanout = defaultdict(list)
        self.fanin = defaultdict(list)
        self.arcs = defaultdict(list)
        self.checks = {}
        self.clocks = defaultdict(set)
        self.types = {}
        self.read(path)
        if not self.fanout:
            raise BudgetError(f"SDF {path} has no interconnect")

    def read(self, path):
        cell_type, cell, scale = None, None, None
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if text.startswith("(TIMESCALE"):
                    scale = text
                elif text.startswith("(INTERCONNECT"):
                    match = self.match(SDF_INTERCONNECT, text, path, number)
                    source, sink = sdf_pin(match.group(1)), sdf_pin(match.group(2))
                    delay = self.delay(match)
                    self.fanout[source].append((sink, delay))
                    self.fanin[sink].append((source, delay))
                elif text.startswith("(CELLTYPE"):
                    cell_type = self.match(SDF_CELLTYPE, text, path, number).group(1)
                elif text.startswith("(INSTANCE"):
                    cell = unescape(self.match(SDF_INSTANCE, text, path, number).group(1))
                    self.types[cell] = cell_type
                elif text.startswith("(IOPATH"):
                    match = self.match(SDF_IOPATH, text, path, number)
                    self.arcs[cell].append((match.group(1), match.group(2), self.delay(match)))
                elif text.startswith("(SETUPHOLD"):
                    match = self.match(SDF_SETUPHOLD, text, path, number)
                    data, clock = (cell, match.group(1)), match.group(2)
                    setup = max(int(match.group(3)), int(match.group(4))) / 1000.0
                    hold = max(int(match.group(5)), int(match.group(6))) / 1000.0
                    if data in self.checks:
                        old = self.checks[data]
                        setup, hold = max(setup, old[1]), max(hold, old[2])
                    self.checks[data] = (clock, setup, hold)
                    self.clocks[cell].add(clock)
                elif not SDF_FRAME.match(text):
                    raise BudgetError(f"SDF {path} line {number} not understood: {text[:100]}")
        if scale != "(TIMESCALE 1ps)":
            raise BudgetError(f"SDF {path} does not give its delays in ps")

    @staticmethod
    def match(pattern, text, path, number):
        if match := pattern.match(text):
            return match
        raise BudgetError(f"SDF {path} line {number} not understood: {text[:100]}")

    @staticmethod
    def delay(match):
        values = [int(match.group(index)) / 1000.0 for index in range(3, 7)]
        return min(values[0], values[2]), max(values[1], values[3])

    def forward(self, start):
        """Earliest and latest arrival at every timing check reached from start."""
        arrival = {start: (0.0, 0.0)}
        pending, endpoints, loose = [start], {}, []
        steps = 0
        while pending:
            steps += 1
            if steps > 100000:
                raise BudgetError(f"the paths from {start[0]} do not end (a loop?)")
            node = pending.pop()
            low, high = arrival[node]
            for sink, (wire_low, wire_high) in self.fanout.get(node, []):
                reached = (low + wire_low, high + wire_high)
                cell, port = sink
                arcs = [(to, delay) for source, to, delay in self.arcs.get(cell, [])
                        if source == port]
                if port in self.clocks.get(cell, ()):
                    loose.append(sink)
                    continue
                if sink in self.checks:
                    endpoints[sink] = widen(endpoints.get(sink), reached)
                elif not arcs:
                    loose.append(sink)
                for to, (arc_low, arc_high) in arcs:
                    out = (cell, to)
                    merged = widen(arrival.get(out), (reached[0] + arc_low, reached[1] + arc_high))
                    if merged != arrival.get(out):
                        arrival[out] = merged
                        pending.append(out)
        return endpoints, loose

    def backward(self, end):
        """Registers that reach a pad input, with clock-to-out and path delay."""
        arrival = {end: (0.0, 0.0)}
        pending, registers, loose = [end], {}, []
        steps = 0
        while pending:
            steps += 1
            if steps > 100000:
                raise BudgetError(f"the paths into {end[0]}.{end[1]} do not end (a loop?)")
            node = pending.pop()
            low, high = arrival[node]
            for source, (wire_low, wire_high) in self.fanin.get(node, []):
                cell, port = source
                reached = (low + wire_low, high + wire_high)
                arcs = [(frm, delay) for frm, to, delay in self.arcs.get(cell, []) if to == port]
                clocks = self.clocks.get(cell, ())
                launch = [delay for frm, delay in arcs if frm in clocks]

                # A register output, with its clock-to-out where the SDF has
                # one (the I/O cell registers have none)
                if launch or (clocks and not arcs):
                    if launch:
                        reached = (reached[0] + min(delay[0] for delay in launch),
                                   reached[1] + max(delay[1] for delay in launch))
                    registers[cell] = widen(registers.get(cell), reached)
                    continue
                if not arcs:
                    loose.append(source)
                for frm, (arc_low, arc_high) in arcs:
                    into = (cell, frm)
                    merged = widen(arrival.get(into), (reached[0] + arc_low, reached[1] + arc_high))
                    if merged != arrival.get(into):
                        arrival[into] = merged
                        pending.append(into)
        return registers, loose

    def path_cells(self, start, ends):
        """Cells on the paths from an output pin to a set of register inputs."""
        def after(node):
            cell, port = node
            if port in self.clocks.get(cell, ()):
                return []
            return [sink for sink, _ in self.fanout.get(node, [])] + \
                   [(cell, to) for source, to, _ in self.arcs.get(cell, []) if source == port]

        def before(node):
            cell, port = node
            return [source for source, _ in self.fanin.get(node, [])] + \
                   [(cell, source) for source, to, _ in self.arcs.get(cell, [])
                    if to == port and source not in self.clocks.get(cell, ())]

        ahead = self.reach([start], after)
        missing = [end for end in ends if end not in ahead]
        if missing:
            raise BudgetError(f"{missing[0][0]}.{missing[0][1]} is not reached from "
                              f"{start[0]}.{start[1]}")
        behind = self.reach(ends, lambda node: [item for item in before(node) if item in ahead])
        return {cell for cell, _ in behind}

    @staticmethod
    def reach(starts, step):
        seen, pending = set(starts), list(starts)
        while pending:
            for node in step(pending.pop()):
                if node not in seen:
                    seen.add(node)
                    pending.append(node)
        return seen

    def clock_of(self, cell, clock_port):
        drivers = self.fanin.get((cell, clock_port), [])
        if len(drivers) != 1:
            raise BudgetError(f"{cell}.{clock_port} has {len(drivers)} drivers in the SDF")
        return drivers[0]


def sck_network(delays, sck_cell):
    """SCK route to its global buffer, and SCK arrival at every register clock."""
    buffers = [(sink, delay) for sink, delay in delays.fanout.get((sck_cell, "O"), [])
               if delays.types.get(sink[0]) == "DCCA"]
    if len(buffers) != 1:
        raise BudgetError(f"SCK reaches {len(buffers)} global buffers in the SDF, not one")
    (buffer, port), route = buffers[0]
    arrivals = {}
    for source, to, (arc_low, arc_high) in delays.arcs.get(buffer, []):
        if source != port:
            continue
        for sink, (wire_low, wire_high) in delays.fanout.get((buffer, to), []):
            arrivals[sink] = (route[0] + arc_low + wire_low, route[1] + arc_high + wire_high)
    if not arrivals:
        raise BudgetError(f"the SCK global buffer {buffer} clocks no register in the SDF")
    return buffer, route, arrivals


def pin_paths(delays, pins, arrivals):
    """Every SCK register input reached from each host input, with its checks."""
    paths, others, problems = {}, [], []
    for pin in [CS_PIN] + DATA_PINS:
        cell = pins[pin][0]
        endpoints, loose = delays.forward((cell, "O"))
        for sink in loose:
            problems.append(f"{pin}: path into {sink[0]}.{sink[1]} not understood "
                            f"(no arc and no timing check)")
        paths[pin] = []
        for (sink, port), arrival in sorted(endpoints.items()):
            clock_port, setup, hold = delays.checks[(sink, port)]
            clock = arrivals.get((sink, clock_port))
            if clock is None:
                driver = delays.clock_of(sink, clock_port)[0][0]
                others.append((pin, f"{sink}.{port}", driver))
                continue
            paths[pin].append((f"{sink}.{port}", arrival, setup, hold, clock))
        if not paths[pin]:
            problems.append(f"{pin}: no path into an SCK register in the SDF")
    return paths, others, problems


def pad_drivers(delays, pins, arrivals):
    """Registers behind the data and tristate input of each QSPI pad."""
    rows, problems = [], []
    for pin in DATA_PINS:
        cell = pins[pin][0]
        for role, ports in (("data", ("I", "IOLDO")), ("tristate", ("T", "IOLTO"))):
            driven = [port for port in ports if delays.fanin.get((cell, port))]
            if len(driven) != 1:
                problems.append(f"{pin}: {role} input of {cell} has no single driver in the SDF")
                continue
            registers, loose = delays.backward((cell, driven[0]))
            for source in loose:
                problems.append(f"{pin}: {role} path from {source[0]}.{source[1]} not understood")
            if not registers:
                problems.append(f"{pin}: no register drives the {role} input")
            for register, delay in sorted(registers.items()):
                in_cell = delays.types.get(register) in ("IOLOGIC", "SIOLOGIC")
                sck = any((register, clock) in arrivals for clock in delays.clocks[register])
                if not sck:
                    problems.append(f"{pin}: {role} register {register} is not clocked by SCK")
                if not in_cell:
                    problems.append(f"{pin}: {role} register {register} is in the fabric, "
                                    f"not in the I/O cell")
                rows.append((pin, role, register, in_cell, delay))
    return rows, problems


def report_worst_pin_path(report_path):
    """Source, endpoint and delay of the report's worst pin to SCK path."""
    if not os.path.exists(report_path):
        raise BudgetError(f"report {report_path} missing")
    report = json.load(open(report_path))
    for path in report.get("critical_paths", []):
        if path["from"] == "<async>" and SCK_PIN in path["to"]:
            steps = path["path"]
            delay = sum(step["delay"] for step in steps if step["type"] != "setup")
            source = (steps[0]["from"]["cell"], steps[0]["from"]["port"])
            sink = (steps[-1]["to"]["cell"], steps[-1]["to"]["port"])
            return source, sink, delay
    raise BudgetError(f"report {report_path} has no critical path from the pins to SCK")


def clocked_by(delays, cell, clock_port, name):
    """Routed arrival of the named global clock at a register, or None."""
    driver, delay = delays.clock_of(cell, clock_port)
    return delay if name in driver[0] else None


def beam_pads(delays):
    """Pad path and clk_sys arrival of the register behind each beam-select pin."""
    rows, problems = [], []
    for pin in BEAM_PINS:
        cell = f"{pin}$tr_io"
        driven = [port for port in ("I", "IOLDO") if delays.fanin.get((cell, port))]
        if len(driven) != 1:
            problems.append(f"{pin}: data input of {cell} has no single driver in the SDF")
            continue
        registers, loose = delays.backward((cell, driven[0]))
        for source in loose:
            problems.append(f"{pin}: path from {source[0]}.{source[1]} not understood")
        if len(registers) != 1:
            problems.append(f"{pin}: {len(registers)} registers drive the pad in the SDF, not one")
            continue
        register, pad = next(iter(registers.items()))
        if delays.types.get(register) not in ("IOLOGIC", "SIOLOGIC"):
            problems.append(f"{pin}: register {register} is in the fabric, not in the I/O cell")
            continue
        clock = clocked_by(delays, register, "CLK", "clk_sys")
        if clock is None:
            problems.append(f"{pin}: register {register} is not clocked by clk_sys")
            continue
        rows.append((pin, register, pad, clock))
    return rows, problems


def radio_inputs(delays):
    """Route from each radio control pin to its clk_sys synchronizer."""
    routes, others, problems = {}, [], []
    for pin in [SWEEP_PIN, FRAME_PIN] + SECTOR_PINS:
        endpoints, loose = delays.forward((f"{pin}$tr_io", "O"))
        for sink in loose:
            problems.append(f"{pin}: path into {sink[0]}.{sink[1]} not understood "
                            f"(no arc and no timing check)")
        found = []
        direct = {sink for sink, _ in delays.fanout.get((f"{pin}$tr_io", "O"), [])}
        for (sink, port), arrival in sorted(endpoints.items()):
            clock_port, setup, hold = delays.checks[(sink, port)]
            clock = clocked_by(delays, sink, clock_port, "clk_sys")
            if clock is None:
                others.append((pin, f"{sink}.{port}", delays.clock_of(sink, clock_port)[0][0]))
                continue

            # Logic in front of a synchronizer can glitch, so only a bare net is accepted
            if (sink, port) not in direct:
                problems.append(f"{pin}: logic between the pin and {sink}.{port}")
            found.append((f"{sink}.{port}", arrival, setup, hold, clock))
        if len(found) != 1:
            problems.append(f"{pin}: {len(found)} clk_sys register inputs in the SDF, not one")
            continue
        routes[pin] = found[0]
    return routes, others, problems


# ============================================================================
# Budgets
# ============================================================================
def lvds_budget(figure, eye_min_taps):
    """Eye at the IDDRX2F, drift after calibration and the calibration's acceptance."""
    bit = figure("lvds_bit", "max")
    closing = ["radio_edge_skew", "radio_jitter", "board_isi", "lvds_in_jitter", "eclk_jitter",
               "delayf_jitter"]
    window = bit - sum(figure(symbol, "max") for symbol in closing)

    # The technical note's window and the database's setup and hold differ,
    # so the wider of the two is taken
    database_window = figure("iddr_setup", "max") + figure("iddr_hold", "max")
    aperture = max(figure("iddr_window", "max"), database_window)
    step = figure("delayf_step", "max")
    steps = figure("delayf_steps", "max", unit="steps")
    run = window - aperture
    run_taps = math.floor(run / step + 1e-9)

    drift = ["fpga_drift", "radio_drift", "dwell_jitter"]
    side = sum(figure(symbol, "max") for symbol in drift)
    side_taps = math.ceil(side / step - 1e-9)
    minimum = 2 * side_taps + 1
    kept = (eye_min_taps - 1) // 2 * step

    rows = [figure.row("lvds_bit", "max")]
    rows += [figure.row(symbol, "max") for symbol in closing]
    rows += [
        ("data valid window at the IDDRX2F", window, "derived"),
        figure.row("iddr_window", "max"),
        figure.row("iddr_setup", "max"),
        figure.row("iddr_hold", "max"),
        ("IDDRX2F setup and hold of the timing database", database_window, "derived"),
        ("IDDRX2F sampling window taken, the wider", aperture, "derived"),
        ("error-free run expected at calibration", run, "derived"),
        ("error-free run expected, whole taps", run_taps, "derived, taps"),
        figure.row("delayf_step", "max"),
    ]
    rows += [figure.row(symbol, "max") for symbol in drift]
    rows += [
        ("drift to cover on each side of the chosen tap", side, "derived"),
        ("good taps needed on each side", side_taps, "derived, taps"),
        ("shortest run that leaves them, 2 x side + 1", minimum, "derived, taps"),
        ("EYE_MIN_TAPS", eye_min_taps, "design, sweep_pkg.sv, taps"),
        ("kept on the short side at EYE_MIN_TAPS", kept, "derived"),
        ("acceptance margin, kept less drift", kept - side, "derived"),
        ("expected run less EYE_MIN_TAPS", run_taps - eye_min_taps, "derived, taps"),
        figure.row("delayf_steps", "max", unit="steps"),
        ("sweep length less a bit and the expected run", steps * step - bit - run, "derived"),
    ]
    problems = []
    if kept - side < 0:
        problems.append(f"LVDS acceptance: EYE_MIN_TAPS {eye_min_taps} keeps {kept:.3f} ns on the "
                        f"short side against {side:.3f} ns of drift, {minimum} taps needed")
    if run_taps < eye_min_taps:
        problems.append(f"LVDS eye: the expected run of {run_taps} taps is below EYE_MIN_TAPS "
                        f"{eye_min_taps}")
    if steps * step < bit + run:
        problems.append(f"LVDS sweep: {steps * step:.3f} ns of delay line holds no whole eye "
                        f"({bit + run:.3f} ns needed)")
    return rows, problems


def beam_budget(period, figure, pads):
    """Skew of the beam-select pins against the radio's setup and hold."""
    clocks = [clock for *_, clock in pads]
    paths = [pad for _, _, pad, _ in pads]
    clock_spread = max(high for _, high in clocks) - min(low for low, _ in clocks)
    pad_spread = max(high for _, high in paths) - min(low for low, _ in paths)
    pad_high = max(high for _, high in paths)
    skew = (figure("tree_skew", "max") + clock_spread + figure("io_out_spread", "max")
            + pad_spread + figure("out_spread", "max") + figure("board_skew", "max"))
    to_pin = (figure("io_clock_to_out", "max") + pad_high + figure("out_buffer", "max")
              + figure("out_load", "max"))
    allowance = figure("pin_allowance", "max")
    setup = period - skew - figure("radio_setup", "max")
    hold = period - skew - figure("radio_hold", "max")
    rows = [
        ("clk_sys period, data to strobe rise and strobe rise to next data", period,
         "design, constraint file, two cycles per entry"),
        figure.row("tree_skew", "max"),
        ("clk_sys arrival spread at the 17 I/O cells", clock_spread, "measured, routed design, SDF"),
        figure.row("io_out_spread", "max"),
        ("register to pad spread over the 17 pins", pad_spread, "measured, routed design, SDF"),
        figure.row("out_spread", "max"),
        figure.row("board_skew", "max"),
        ("skew between any two beam-select pins at the radio", skew, "derived"),
        figure.row("radio_setup", "max"),
        ("setup margin", setup, "derived"),
        figure.row("radio_hold", "max"),
        ("hold margin", hold, "derived"),
        figure.row("io_clock_to_out", "max"),
        ("register to pad, maximum", pad_high, "measured, routed design, SDF"),
        figure.row("out_buffer", "max"),
        figure.row("out_load", "max"),
        ("register clock to pin", to_pin, "derived"),
        figure.row("pin_allowance", "max"),
        ("pin allowance margin", allowance - to_pin, "derived"),
    ]
    problems = [f"beam-select {name}: margin {value:.3f} ns"
                for name, value in (("setup", setup), ("hold", hold),
                                    ("register to pin", allowance - to_pin)) if value < 0]
    return rows, problems


def input_budget(period, paths, figure):
    """Setup and hold of IO[3:0] and CS_n at the SCK registers, worst first."""
    half = figure("sck_half", "min")
    board = figure("board_host", "max") - figure("board_host", "min")
    spread = figure("in_spread", "max")
    skew = board + spread
    tree = figure("global_tree", "max")
    data_valid = half - figure("host_out", "max")
    data_held = half + figure("host_out", "min")

    def worst(pins, window, kind):
        candidates = []
        for pin in pins:
            for sink, (path_low, path_high), setup, hold, (clock_low, clock_high) in paths[pin]:
                if kind == "setup":
                    margin = window - skew - path_high - setup + clock_low
                    candidates.append((margin, pin, sink, path_high, setup, clock_low))
                else:
                    margin = window - skew + path_low - hold - clock_high - tree
                    candidates.append((margin, pin, sink, path_low, hold, clock_high))
        return min(candidates)

    common = [
        ("board skew between SCK and another host line", board, "derived, board_host maximum less minimum"),
        figure.row("in_spread", "max"),
    ]
    sections = []

    margin, pin, sink, path, setup, clock = worst(DATA_PINS, data_valid, "setup")
    sections.append(("QSPI IO into the SCK registers, setup", f"{pin} -> {sink}", margin, [
        figure.row("sck_half", "min", "SCK low time, minimum"),
        figure.row("host_out", "max", "host IO output delay after SCK fall, maximum"),
        ("IO valid at the host pins before SCK rises", data_valid, "derived"),
        *common,
        ("pin to register, worst path, maximum", path, "measured, routed design, SDF"),
        ("register setup", setup, "measured, routed design, SDF"),
        ("SCK pin to register clock, minimum", clock, "measured, routed design, SDF, tree taken as 0"),
        ("IO setup margin", margin, "derived"),
    ]))

    margin, pin, sink, path, hold, clock = worst(DATA_PINS, data_held, "hold")
    sections.append(("QSPI IO into the SCK registers, hold", f"{pin} -> {sink}", margin, [
        figure.row("sck_half", "min", "SCK high time, minimum"),
        figure.row("host_out", "min", "host IO output delay after SCK fall, minimum"),
        ("IO held at the host pins after SCK rises", data_held, "derived"),
        *common,
        ("pin to register, worst path, minimum", path, "measured, routed design, SDF"),
        ("register hold", hold, "measured, routed design, SDF"),
        ("SCK pin to register clock, maximum", clock, "measured, routed design, SDF"),
        figure.row("global_tree", "max"),
        ("IO hold margin", margin, "derived"),
    ]))

    margin, pin, sink, path, setup, clock = worst([CS_PIN], figure("cs_lead", "min"), "setup")
    sections.append(("CS_n fall to the first SCK rise", f"{pin} -> {sink}", margin, [
        figure.row("cs_lead", "min"),
        *common,
        ("CS_n pin to SCK register, worst path, maximum", path, "measured, routed design, SDF"),
        ("reset release or data setup", setup, "measured, routed design, SDF"),
        ("SCK pin to register clock, minimum", clock, "measured, routed design, SDF, tree taken as 0"),
        ("release margin", margin, "derived"),
    ]))

    margin, pin, sink, path, hold, clock = worst([CS_PIN], figure("cs_lag", "min"), "hold")
    sections.append(("Last SCK rise to the CS_n rise", f"{pin} -> {sink}", margin, [
        figure.row("cs_lag", "min"),
        *common,
        ("CS_n pin to SCK register, worst path, minimum", path, "measured, routed design, SDF"),
        ("reset removal or data hold", hold, "measured, routed design, SDF"),
        ("SCK pin to register clock, maximum", clock, "measured, routed design, SDF"),
        figure.row("global_tree", "max"),
        ("assertion margin", margin, "derived"),
    ]))
    return sections


def output_budget(period, route, pads, figure):
    """SCK pin to IO at the pins against the host's setup and hold."""
    low, high = route
    limit = period - figure("host_setup", "max") - 2 * figure("board_host", "max")
    floor = figure("host_hold", "max") + figure("board_host", "max")

    # Data and tristate leave their own I/O registers through their own
    # buffer arcs. A fabric register's clock-to-out is already in its pad path.
    arcs = {"data": ("io_clock_to_out", "out_buffer"),
            "tristate": ("tsreg_clock_out", "tristate_buffer")}
    late_rows, early_rows, late, early = [], [], [], []
    for role, (register, buffer) in arcs.items():
        delays = [(in_cell, delay) for _, kind, _, in_cell, delay in pads if kind == role]
        if not delays:
            continue
        in_cells = all(in_cell for in_cell, _ in delays)
        source = "measured, routed design, SDF, " + ("I/O cell registers" if in_cells
                                                   else "fabric registers, clock-to-out included")
        pad_low = min(delay[0] for _, delay in delays)
        pad_high = max(delay[1] for _, delay in delays)
        for side, rows, pad, values in (("max", late_rows, pad_high, late),
                                        ("min", early_rows, pad_low, early)):
            name = "maximum" if side == "max" else "minimum"
            if in_cells:
                clock = figure(register, side)
                rows.append(figure.row(register, side, f"{role} register clock to pad, {name}"))
            else:
                clock = 0.0
                rows.append((f"{role} register clock to pad, {name}", 0.0,
                             "measured, in the pad path"))
            rows.append((f"{role} register to pad, {name}", pad, source))
            rows.append(figure.row(buffer, side, f"{role} output buffer, {name}"))
            path = clock + pad + figure(buffer, side)
            rows.append((f"{role} register clock to pin, {name}", path, "derived"))
            values.append(path)

    latest = (figure("in_buffer", "max") + high + figure("global_tree", "max") + max(late)
              + figure("out_load", "max"))
    earliest = (figure("in_buffer", "min") + low + figure("global_tree", "min") + min(early)
                + figure("out_load", "min"))
    rows = [
        ("SCK period", period, "design, constraint file"),
        figure.row("host_setup", "max"),
        figure.row("board_host", "max", "board delay, SCK in and IO out, each"),
        ("SCK pin to IO valid, allowed maximum", limit, "derived, period less setup and board twice"),
        figure.row("in_buffer", "max", "SCK input buffer, maximum"),
        ("SCK pin to global buffer, general routing, maximum", high, "measured, routed design, SDF"),
        figure.row("global_tree", "max"),
        *late_rows,
        figure.row("out_load", "max"),
        ("SCK pin to IO valid, the later of data and tristate", latest, "derived"),
        ("read data margin, maximum", limit - latest, "derived"),
        figure.row("host_hold", "max"),
        ("SCK pin to IO change, allowed minimum", floor, "derived, host hold and board"),
        figure.row("in_buffer", "min", "SCK input buffer, minimum"),
        ("SCK pin to global buffer, general routing, minimum", low, "measured, routed design, SDF"),
        figure.row("global_tree", "min"),
        *early_rows,
        figure.row("out_load", "min"),
        ("SCK pin to IO change, the earlier of data and tristate", earliest, "derived"),
        ("read data margin, minimum", earliest - floor, "derived"),
    ]
    return rows, limit - latest, earliest - floor


def radio_budget(period, routes, figure):
    """Sector ID sampling window, pulse width and sweep-start lead in clk_sys."""
    sweep, frame = routes[SWEEP_PIN], routes[FRAME_PIN]
    sectors = [routes[pin] for pin in SECTOR_PINS]
    spread = figure("in_spread", "max")
    skew = figure("tree_skew", "max")
    board = figure("board_skew", "max")
    sector_low = min(entry[1][0] for entry in sectors)
    sector_high = max(entry[1][1] for entry in sectors)
    sector_setup = max(entry[2] for entry in sectors)
    sector_hold = max(entry[3] for entry in sectors)
    frame_setup, frame_hold = frame[2], frame[3]
    clocks = [entry[4] for entry in [sweep, frame] + sectors]
    clock_spread = max(high for _, high in clocks) - min(low for low, _ in clocks)
    skew += clock_spread

    # The sector ID is taken at the edge where the frame start's second
    # synchronizer flop first reads high, one to two periods after it arrives
    earliest = (period - frame_hold - spread - skew - sector_setup + frame[1][0] - sector_high)
    latest = (2 * period + frame_setup + spread + skew + sector_hold + frame[1][1] - sector_low)
    before = earliest + figure("sector_before", "min") - board
    after = figure("sector_after", "min") - board - latest

    setup = max(sweep[2], frame[2])
    hold = max(sweep[3], frame[3])
    pulse = figure("ctrl_high", "min") - period - setup - hold - spread
    needed = period + sweep[2] + frame_hold + skew + spread + sweep[1][1] - frame[1][0]
    lead = figure("sweep_lead", "min") - board - needed

    rows = [
        ("clk_sys period", period, "design, constraint file"),
        ("frame start pin to its synchronizer", frame[1][1], f"measured, routed design, SDF, "
         f"min {frame[1][0]:.3f}"),
        ("sweep start pin to its synchronizer", sweep[1][1], f"measured, routed design, SDF, "
         f"min {sweep[1][0]:.3f}"),
        ("sector ID pins to their synchronizers", sector_high, f"measured, routed design, SDF, "
         f"min {sector_low:.3f}"),
        ("synchronizer setup and hold", max(setup, sector_setup) + max(hold, sector_hold),
         "measured, routed design, SDF"),
        figure.row("in_spread", "max"),
        figure.row("tree_skew", "max"),
        ("clk_sys arrival spread at the synchronizers", clock_spread, "measured, routed design, SDF"),
        figure.row("board_skew", "max"),
        ("sector ID stable needed from, after frame start", earliest, "derived"),
        ("sector ID stable needed to, after frame start", latest, "derived"),
        figure.row("sector_before", "min"),
        ("sector ID margin before frame start", before, "derived"),
        figure.row("sector_after", "min"),
        ("sector ID margin after frame start", after, "derived"),
        figure.row("ctrl_high", "min"),
        ("pulse margin, one period and the flop window", pulse, "derived"),
        figure.row("sweep_lead", "min"),
        ("sweep start seen a cycle ahead of the frame start, lead needed", needed, "derived"),
        ("sweep start lead margin", lead, "derived"),
    ]
    problems = [f"radio control {name}: margin {value:.3f} ns"
                for name, value in (("sector ID before frame start", before),
                                    ("sector ID after frame start", after),
                                    ("pulse width", pulse), ("sweep start lead", lead))
                if value < 0]
    return rows, problems


def source_kind(source):
    return source.partition(",")[0].partition(" [")[0].strip()


def table(title, rows):
    for name, _, source in rows:
        if source_kind(source) not in ROW_KINDS:
            raise BudgetError(f"row '{name}': source '{source}' is not one of {', '.join(ROW_KINDS)}")
    width = max(len(name) for name, _, _ in rows)
    out = [title, f"  {'Figure':<{width}} {'Value':>8}  Source"]
    for name, value, source in rows:
        shown = f"{value:>8d}" if isinstance(value, int) else f"{value:>8.3f}"
        out.append(f"  {name:<{width}} {shown}  {source}")
    return out


# ============================================================================
# Sections of the check
# ============================================================================
def lvds_checks(args, figure):
    eye_min_taps = package_constant(args.package, "EYE_MIN_TAPS")
    rows, problems = lvds_budget(figure, eye_min_taps)
    return table("LVDS stream input and calibration acceptance", rows) + [""], problems


def beam_checks(args, figure, log_lines, delays):
    out, problems = [], []
    period = clock_period(args.lpf, "clk_sys")
    placement, found = beam_placement(log_lines)
    problems += found
    fabric, feeds = beam_fabric_paths(args.report)
    for driver, cell, delay in fabric:
        problems.append(f"{cell} is driven from the fabric by {driver} (arrival {delay:.2f} ns)")

    out.append("Beam-select output registers")
    out.append(f"  {'Pin':<14} {'PIO bel':<16} Register in the I/O cell")
    out += [f"  {pin:<14} {bel:<16} {register}" for pin, bel, register in placement]
    if feeds:
        worst = max(feeds, key=lambda feed: feed[3])
        out.append(f"  Worst fabric path into an I/O cell register: {worst[3]:.2f} ns, "
                   f"{worst[0]} -> {worst[1]}.{worst[2]} (timed in clk_sys)")
    out.append("")

    if delays is None:
        return out, problems
    pads, found = beam_pads(delays)
    problems += found
    if found or len(pads) != len(BEAM_PINS):
        return out, problems
    rows, found = beam_budget(period, figure, pads)
    problems += found
    out += table("Beam-select at the radio", rows)
    out += ["  Data and strobe leave I/O cell registers on the same clk_sys edge, so only",
            "  the spread of their clock-to-out enters the skew.", ""]
    return out, problems


def qspi_checks(args, figure, log_lines, delays):
    out, problems = [], []
    period = clock_period(args.lpf, SCK_PIN)
    pins = host_pins(log_lines, lpf_sites(args.lpf))
    buffer, route, arrivals = sck_network(delays, pins[SCK_PIN][0])
    paths, others, found = pin_paths(delays, pins, arrivals)
    problems += found

    out.append("QSPI pins into the SCK registers")
    out.append(f"  {'Pin':<12} {'Site':<6} {'PIO bel':<16} {'Inputs':>6} "
               f"{'Min ns':>8} {'Max ns':>8}")
    for pin in [CS_PIN] + DATA_PINS:
        cell, site, bel = pins[pin]
        if paths[pin]:
            low = min(entry[1][0] for entry in paths[pin])
            high = max(entry[1][1] for entry in paths[pin])
            out.append(f"  {pin:<12} {site:<6} {bel:<16} {len(paths[pin]):>6} "
                       f"{low:>8.3f} {high:>8.3f}")
    for pin, sink, driver in others:
        out.append(f"  {pin} also reaches {sink}, clocked from {driver} "
                   f"(a crossing, not budgeted here)")
    out.append(f"  SCK enters {buffer} from {pins[SCK_PIN][2]} "
               f"({route[0]:.3f} to {route[1]:.3f} ns)")

    source, sink, delay = report_worst_pin_path(args.report)
    starts = {pins[pin][0]: pin for pin in [CS_PIN] + DATA_PINS}
    pin = starts.get(source[0]) if source[1] == "O" else None
    traced = [entry for entry in paths.get(pin, []) if entry[0] == f"{sink[0]}.{sink[1]}"]
    if not traced:
        problems.append(f"the report's worst pin to SCK path {source[0]}.{source[1]} -> "
                        f"{sink[0]}.{sink[1]} is not among the traced paths")
    elif abs(traced[0][1][1] - delay) > ROUNDING_NS:
        problems.append(f"the report's worst pin to SCK path, {delay:.3f} ns, differs from the "
                        f"SDF's {traced[0][1][1]:.3f} ns")
    else:
        out.append(f"  Report's worst pin path, {delay:.3f} ns, matches the SDF: "
                   f"{source[0]} -> {sink[0]}.{sink[1]}")
    out.append("")

    if all(paths.values()):
        for title, worst, margin, rows in input_budget(period, paths, figure):
            out += table(title, rows)
            out.append(f"  Worst path: {worst}")
            out.append("")
            if margin < 0:
                problems.append(f"{title.lower()}: margin {margin:.3f} ns")

    pads, found = pad_drivers(delays, pins, arrivals)
    problems += found
    out.append("QSPI pad registers")
    out.append(f"  {'Pin':<12} {'Input':<9} {'Register':<52} {'Place':<8} {'Max ns':>8}")
    for pin, role, register, in_cell, delay in pads:
        out.append(f"  {pin:<12} {role:<9} {register:<52} {'I/O cell' if in_cell else 'fabric':<8} "
                   f"{delay[1]:>8.3f}")
    out.append("")
    if pads:
        rows, late, early = output_budget(period, route, pads, figure)
        out += table("QSPI read data at the host", rows) + [""]
        if late < 0:
            problems.append(f"QSPI read data valid: margin {late:.3f} ns")
        if early < 0:
            problems.append(f"QSPI read data held: margin {early:.3f} ns")
    return out, problems


def radio_checks(args, figure, delays):
    out, problems = [], []
    period = clock_period(args.lpf, "clk_sys")
    routes, others, found = radio_inputs(delays)
    problems += found
    out.append("Radio control pins into their clk_sys synchronizers")
    out.append(f"  {'Pin':<20} {'Min ns':>8} {'Max ns':>8}  Register input")
    for pin, (sink, (low, high), *_) in routes.items():
        out.append(f"  {pin:<20} {low:>8.3f} {high:>8.3f}  {sink}")
    for pin, sink, driver in others:
        out.append(f"  {pin} also reaches {sink}, clocked from {driver} (not budgeted here)")
    out.append("")
    if found:
        return out, problems
    rows, found = radio_budget(period, routes, figure)
    problems += found
    out += table("Radio control at the image's pins", rows) + [""]
    return out, problems


def main():
    parser = argparse.ArgumentParser(description="Pin timing budgets of the external interfaces")
    parser.add_argument("--log", required=True, help="nextpnr log of the routed design")
    parser.add_argument("--report", required=True, help="nextpnr JSON report with detailed net timing")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--sdf", required=True, help="SDF of the routed design")
    parser.add_argument("--spec", required=True, help="specification holding the figure tables")
    parser.add_argument("--package", required=True, help="package holding EYE_MIN_TAPS")
    parser.add_argument("--timing-db", required=True,
                        help="cells.json of the Project Trellis ECP5 timing database, one speed grade")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out, problems = [], []
    errors = (BudgetError, OSError, json.JSONDecodeError, KeyError, TypeError, IndexError,
              ValueError)

    def attempt(name, step):
        try:
            return step()
        except errors as error:
            problems.append(f"{name}: {error}")
            return None

    # Inputs
    figure = attempt("figures", lambda: Figures(read_figures(args.spec)))
    log_lines = attempt("log", lambda: read_lines(args.log))
    delays = attempt("SDF", lambda: RoutedDelays(args.sdf))
    checked = None
    if figure is not None:
        checked = attempt("timing database", lambda: check_database(figure.table, args.timing_db))
        if checked is not None:
            problems += checked[1]

    # Each budget runs on its own, so that one unreadable input hides no other result
    sections = [
        ("LVDS", (figure,), lambda: lvds_checks(args, figure)),
        ("beam-select", (figure, log_lines), lambda: beam_checks(args, figure, log_lines, delays)),
        ("QSPI", (figure, log_lines, delays), lambda: qspi_checks(args, figure, log_lines, delays)),
        ("radio control", (figure, delays), lambda: radio_checks(args, figure, delays)),
    ]
    for name, inputs, section in sections:
        if any(item is None for item in inputs):
            problems.append(f"{name}: not checked, an input is missing")
            continue
        result = attempt(name, section)
        if result is not None:
            out += result[0]
            problems += result[1]

    if figure is not None:
        out.append("Figures used, from the specification's section 10.9")
        for symbol, entry in sorted(figure.used.items()):
            low = "-" if entry.low is None else f"{entry.low:g}"
            high = "-" if entry.high is None else f"{entry.high:g}"
            out.append(f"  {symbol:<16} {low:>7} {high:>7} {entry.unit:<5}  {entry.source}")
        kinds = [source_kind(entry.source) for entry in figure.used.values()]
        out.append("  Sources: " + ", ".join(f"{kind} {kinds.count(kind)}"
                                            for kind in SOURCE_KINDS if kind in kinds))
        out.append("")
    if checked is not None:
        out += checked[0]

    out += [f"PROBLEM: {problem}" for problem in problems]
    out.append("Result: " + ("FAIL" if problems else "PASS"))
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    for problem in problems:
        print(f"io_budget: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
