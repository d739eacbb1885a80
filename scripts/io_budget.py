#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# io_budget.py  Beam-select and QSPI pin timing budgets
# ----------------------------------------------------------------------------
# nextpnr-ecp5 0.11 gives no delay for the I/O buffers, for the global clock
# tree or from the clock of an I/O cell register to its pad, so those
# figures are assumed and marked so. The placement of the beam-select
# output registers is read from the log. Every QSPI path, pin to register
# and register to pad, is traced through the SDF of the routed design, and
# the worst pin path of the routed report must be among them.
import argparse
import json
import os
import re
import sys
from collections import defaultdict

PIN_BEL_RE  = re.compile(r"^Info: pin '([^']+)\$tr_io' constrained to Bel '([^']+)'")
PIO_BEL_RE  = re.compile(r"^Info: pin '([^']+)' constrained to Bel '([^']+)'")
FEEDS_RE    = re.compile(r"^Info: (\S+) feeds TRELLIS_IO (\S+), removing")
IOLOGIC_RE  = re.compile(r"^Info: IOLOGIC component (\S+) connected to PIO Bel (\S+)")
LPF_FREQ_RE = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;')
LPF_SITE_RE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;')

SDF_TRIPLE       = r"\((-?\d+):-?\d+:(-?\d+)\)"
SDF_INTERCONNECT = re.compile(rf"^\(INTERCONNECT (\S+) (\S+) {SDF_TRIPLE} {SDF_TRIPLE}\)$")
SDF_IOPATH       = re.compile(rf"^\(IOPATH (\S+) (\S+) {SDF_TRIPLE} {SDF_TRIPLE}\)$")
SDF_SETUPHOLD    = re.compile(r"^\(SETUPHOLD \((?:posedge|negedge) (\S+)\) "
                              r"\((?:posedge|negedge) (\S+)\) "
                              rf"{SDF_TRIPLE} {SDF_TRIPLE}\)$")
SDF_CELLTYPE     = re.compile(r'^\(CELLTYPE "([^"]*)"\)$')
SDF_INSTANCE     = re.compile(r"^\(INSTANCE ?(.*)\)$")

BEAM_PINS = [f"bs_sector[{bit}]" for bit in range(8)] + [f"bs_snr[{bit}]" for bit in range(8)] \
            + ["bs_strobe"]
BEAM_REGISTER_RE = re.compile(r"^u_sys\.u_beam\.bs_(sector|snr|strobe)")

SCK_PIN   = "qspi_sck"
CS_PIN    = "qspi_cs_n"
DATA_PINS = [f"qspi_io[{bit}]" for bit in range(4)]

# The SDF of nextpnr 0.11.1 and its report round to the picosecond
ROUNDING_NS = 0.002

# ============================================================================
# Figures not given by the routed design
# ============================================================================
# Each is (value, source). The radio and host figures are those of the
# interface document, which marks them assumed or estimate. The board
# delay of 0 to 1 ns on every host line is also the skew between two of
# them at the image's pins.
BEAM_SKEW      = (2.0, "estimate: output skew between any two beam-select pins, "
                       "I/O cell clock-to-out spread and board")
RADIO_SETUP    = (5.0, "assumed: radio setup time to bs_strobe")
RADIO_HOLD     = (5.0, "assumed: radio hold time after bs_strobe")
HOST_SETUP     = (2.0, "assumed: host setup before SCK rise")
HOST_HOLD      = (1.0, "assumed: host hold after SCK rise")
BOARD_DELAY    = (1.0, "assumed: board delay 0 to 1 ns on each host line")
HOST_OUT_MAX   = (3.0, "assumed: host IO output delay after SCK fall, maximum")
HOST_OUT_MIN   = (0.0, "assumed: host IO output delay after SCK fall, minimum")
SCK_DUTY       = (0.45, "assumed: SCK high and low time, 45 % of the period at least")
CS_LEAD        = (10.0, "assumed: CS_n fall to first SCK rise, minimum")
CS_LAG         = (10.0, "assumed: last SCK rise to CS_n rise, minimum")
INPUT_SPREAD   = (0.3, "assumed: input buffer delay spread between two bank 4 pins")
TREE_MAX       = (3.0, "assumed: SCK global buffer and tree insertion, not modelled, maximum")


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


# ============================================================================
# Budgets
# ============================================================================
def beam_budget(period, placement_ok):
    skew = BEAM_SKEW[0]
    setup = period - skew
    hold = period - skew
    rows = [
        ("clk_sys period", period, "constraint file"),
        ("data launched, strobe rises one period later", period, "protocol, two cycles per entry"),
        ("data held after the strobe rises", period, "protocol, next entry one period later"),
        ("skew between any two beam-select pins", skew, BEAM_SKEW[1]),
        ("setup at the radio, period less skew", setup, "derived"),
        ("radio setup requirement", RADIO_SETUP[0], RADIO_SETUP[1]),
        ("setup margin", setup - RADIO_SETUP[0], "derived"),
        ("hold at the radio, period less skew", hold, "derived"),
        ("radio hold requirement", RADIO_HOLD[0], RADIO_HOLD[1]),
        ("hold margin", hold - RADIO_HOLD[0], "derived"),
    ]
    problems = []
    if setup - RADIO_SETUP[0] < 0 or hold - RADIO_HOLD[0] < 0:
        problems.append("beam-select margin negative")
    if not placement_ok:
        problems.append("beam-select skew figure assumes registers in the I/O cells, "
                        "which the routed design does not show")
    return rows, problems


def input_budget(period, paths):
    """Setup and hold of IO[3:0] and CS_n at the SCK registers, worst first."""
    low_time = SCK_DUTY[0] * period
    skew = BOARD_DELAY[0] + INPUT_SPREAD[0]
    data_valid = low_time - HOST_OUT_MAX[0]
    data_held = low_time + HOST_OUT_MIN[0]

    def worst(pins, window, kind):
        candidates = []
        for pin in pins:
            for sink, (path_low, path_high), setup, hold, (clock_low, clock_high) in paths[pin]:
                if kind == "setup":
                    margin = window - skew - path_high - setup + clock_low
                    candidates.append((margin, pin, sink, path_high, setup, clock_low))
                else:
                    margin = window - skew + path_low - hold - clock_high - TREE_MAX[0]
                    candidates.append((margin, pin, sink, path_low, hold, clock_high))
        return min(candidates)

    common = [
        ("board skew between SCK and another host line", BOARD_DELAY[0], BOARD_DELAY[1]),
        ("input buffer spread between SCK and another host line", INPUT_SPREAD[0],
         INPUT_SPREAD[1]),
    ]
    sections = []

    margin, pin, sink, path, setup, clock = worst(DATA_PINS, data_valid, "setup")
    sections.append(("QSPI IO into the SCK registers, setup", f"{pin} -> {sink}", margin, [
        ("SCK low time, minimum", low_time, SCK_DUTY[1]),
        ("host IO output delay after SCK fall, maximum", HOST_OUT_MAX[0], HOST_OUT_MAX[1]),
        ("IO valid at the host pins before SCK rises", data_valid, "derived"),
        *common,
        ("pin to register, worst path, maximum", path, "routed design, SDF"),
        ("register setup", setup, "routed design, SDF"),
        ("SCK pin to register clock, minimum", clock, "routed design, SDF, tree taken as 0"),
        ("IO setup margin", margin, "derived"),
    ]))

    margin, pin, sink, path, hold, clock = worst(DATA_PINS, data_held, "hold")
    sections.append(("QSPI IO into the SCK registers, hold", f"{pin} -> {sink}", margin, [
        ("SCK high time, minimum", low_time, SCK_DUTY[1]),
        ("host IO output delay after SCK fall, minimum", HOST_OUT_MIN[0], HOST_OUT_MIN[1]),
        ("IO held at the host pins after SCK rises", data_held, "derived"),
        *common,
        ("pin to register, worst path, minimum", path, "routed design, SDF"),
        ("register hold", hold, "routed design, SDF"),
        ("SCK pin to register clock, maximum", clock, "routed design, SDF"),
        ("SCK global buffer and tree", TREE_MAX[0], TREE_MAX[1]),
        ("IO hold margin", margin, "derived"),
    ]))

    margin, pin, sink, path, setup, clock = worst([CS_PIN], CS_LEAD[0], "setup")
    sections.append(("CS_n fall to the first SCK rise", f"{pin} -> {sink}", margin, [
        ("CS_n fall to first SCK rise at the host pins", CS_LEAD[0], CS_LEAD[1]),
        *common,
        ("CS_n pin to SCK register, worst path, maximum", path, "routed design, SDF"),
        ("reset release or data setup", setup, "routed design, SDF"),
        ("SCK pin to register clock, minimum", clock, "routed design, SDF, tree taken as 0"),
        ("release margin", margin, "derived"),
    ]))

    margin, pin, sink, path, hold, clock = worst([CS_PIN], CS_LAG[0], "hold")
    sections.append(("Last SCK rise to the CS_n rise", f"{pin} -> {sink}", margin, [
        ("last SCK rise to CS_n rise at the host pins", CS_LAG[0], CS_LAG[1]),
        *common,
        ("CS_n pin to SCK register, worst path, minimum", path, "routed design, SDF"),
        ("reset removal or data hold", hold, "routed design, SDF"),
        ("SCK pin to register clock, maximum", clock, "routed design, SDF"),
        ("SCK global buffer and tree", TREE_MAX[0], TREE_MAX[1]),
        ("assertion margin", margin, "derived"),
    ]))
    return sections


def output_budget(period, route, pads):
    low, high = route
    limit = period - HOST_SETUP[0] - BOARD_DELAY[0]
    floor = HOST_HOLD[0] + BOARD_DELAY[0]
    pad_low = min(delay[0] for *_, delay in pads)
    pad_high = max(delay[1] for *_, delay in pads)
    in_cells = all(in_cell for _, _, _, in_cell, _ in pads)
    source = "routed design, SDF, " + ("I/O cell registers" if in_cells
                                       else "fabric registers, clock-to-out included")
    left = limit - high - pad_high
    rows = [
        ("SCK period", period, "constraint file"),
        ("host setup", HOST_SETUP[0], HOST_SETUP[1]),
        ("host hold", HOST_HOLD[0], HOST_HOLD[1]),
        ("board delay", BOARD_DELAY[0], BOARD_DELAY[1]),
        ("SCK pin to IO valid, allowed maximum", limit, "derived, period less setup and board"),
        ("SCK pin to IO change, allowed minimum", floor, "derived, host hold and board"),
        ("SCK pin to global buffer, general routing, max", high, "routed design, SDF"),
        ("SCK pin to global buffer, general routing, min", low, "routed design, SDF"),
        ("register to pad, data and tristate, max", pad_high, source),
        ("register to pad, data and tristate, min", pad_low, source),
        ("left for SCK input buffer, global tree, clock-to-out and output buffer",
         left, "derived, to be met by the data sheet figures"),
        ("needed from the same figures at minimum", max(0.0, floor - low - pad_low),
         "derived, to be met by the data sheet figures"),
    ]
    return rows, left


def table(title, rows):
    out = [title, f"  {'Figure':<72} {'ns':>8}  Source"]
    for name, value, source in rows:
        out.append(f"  {name:<72} {value:>8.3f}  {source}")
    return out


def qspi_checks(args, log_lines):
    out, problems = [], []
    period = clock_period(args.lpf, SCK_PIN)
    pins = host_pins(log_lines, lpf_sites(args.lpf))
    delays = RoutedDelays(args.sdf)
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
        for title, worst, margin, rows in input_budget(period, paths):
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
        rows, left = output_budget(period, route, pads)
        out += table("QSPI read data at the host", rows) + [""]
        if left < 0:
            problems.append(f"QSPI read data: {-left:.3f} ns over the budget before the "
                            f"unmodelled figures")
    return out, problems


def main():
    parser = argparse.ArgumentParser(description="Beam-select and QSPI pin budgets")
    parser.add_argument("--log", required=True, help="nextpnr log of the routed design")
    parser.add_argument("--report", required=True, help="nextpnr JSON report with detailed net timing")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--sdf", required=True, help="SDF of the routed design")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out, problems, open_items = [], [], []
    try:
        period = clock_period(args.lpf, "clk_sys")
        log_lines = read_lines(args.log)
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

        rows, found = beam_budget(period, not found and not fabric)
        problems += found
        out += table("Beam-select at the radio", rows)
        out += ["  Data and strobe leave identical I/O cell registers on the same clk_sys edge",
                "  tree, so their clock-to-out cancels and only its spread enters the skew.", ""]

        found_out, found = qspi_checks(args, log_lines)
        out += found_out
        problems += found
        open_items.append("clock-to-out of the I/O cell registers, the I/O buffers and the global "
                          "clock tree are not modelled by nextpnr and must come from the data sheet")
        open_items.append("the beam-select skew and every radio, host and board figure are assumed")
    except (BudgetError, OSError, json.JSONDecodeError, KeyError, TypeError, IndexError,
            ValueError) as error:
        problems.append(str(error))

    out += [f"OPEN: {item}" for item in open_items]
    out += [f"PROBLEM: {problem}" for problem in problems]
    out.append("Result: " + ("FAIL" if problems else "PASS, with the open figures above assumed"))
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    for problem in problems:
        print(f"io_budget: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
