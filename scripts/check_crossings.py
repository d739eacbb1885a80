#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_crossings.py  Clock crossings of the routed design against their bounds
# ----------------------------------------------------------------------------
# nextpnr times every path between two clock domains, because it has no false
# paths, but its log lists only the worst path of each clock pair. The JSON
# report written with --detailed-timing-report holds the arrival time of
# every timing endpoint for each launching domain, counted from the
# launching clock edge and including clock-to-out, logic and routing (setup
# is not included). Each endpoint captured in a domain other than the one
# that launched it is one crossing path.
#
# The report names one launching domain per net, taken from the first of its
# entries. An endpoint listed more than once on a net is reached from that
# many domains, and the labels of its entries cannot be trusted, so such an
# endpoint is taken as a crossing, matched by endpoint and capturing domain
# alone and checked with the worst of its entries. The worst path of each
# clock pair in the log is then looked up in the report, so a report that
# lost or mislabelled a pair's worst path fails.
import argparse
import json
import os
import re
import sys
from collections import defaultdict

LPF_FREQ_RE  = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;')
MAX_DELAY_RE = re.compile(r"^Info: Max delay (.+?)\s+->\s+(.+?)\s*:\s+([0-9.]+) ns$")
WORST_RE     = re.compile(r"^Info: Critical path report for cross-domain path '(.+)' -> '(.+)':$")
STEP_RE      = re.compile(r"^Info:\s+[a-z-]+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:Source|Net)\s")
SINK_RE      = re.compile(r"^Info:\s+Sink\s+(\S+)\.([A-Z0-9_]+)$")
ROW_RE       = re.compile(r"^C\d+$")
NS_RE        = re.compile(r"^([0-9.]+) ns$")

NO_ARRAY_PATH = "no path through the array"

# The log's worst path of a pair includes the endpoint's setup time, which
# is at most 0.29 ns in the speed grade 8 model, the report's arrival not
LOG_SETUP_NS     = 0.35
LOG_TOLERANCE_NS = 0.02


class CheckError(Exception):
    pass


# ============================================================================
# Crossing rules
# ============================================================================
# Every path between two domains must match a rule, found by its capture
# endpoint (the first synchronizer or capture register), its launching and
# capturing domains and, where needed, the driver of the last net. "pins"
# stands for the pins and unclocked primitive inputs, which nextpnr reports
# as <async>. Kinds: gray is a Gray pointer bit, checked for bus skew as
# well, toggle a toggle or its held payload, bit a single-bit synchronizer,
# reset a reset synchronizer input, array a path through a dual-clock EBR.
class Rule:
    def __init__(self, row, kind, launch, capture, endpoint, driver=None, group=None,
                 driver_port=None, endpoint_port=None):
        self.row = row
        self.kind = kind
        self.launch = set(launch.split())
        self.capture = set(capture.split())
        self.endpoint = re.compile(endpoint)
        self.driver = re.compile(driver) if driver else None
        self.driver_port = driver_port
        self.endpoint_port = endpoint_port
        self.group = group

    def matches(self, path):
        if path.launch is not None and path.launch not in self.launch:
            return False
        if path.capture not in self.capture or not self.endpoint.search(path.cell):
            return False
        if self.driver_port is not None and path.port != self.driver_port:
            return False
        if self.endpoint_port is not None and path.cell_port != self.endpoint_port:
            return False
        return self.driver is None or bool(self.driver.search(path.driver))

    def group_of(self, path):
        match = re.search(self.group, path.cell) if self.group else None
        return match.group(0) if match else f"into {path.capture}"


def flop(name):
    return rf"^(?:{name})_TRELLIS_FF_Q(?:_\d+)?$"


def sync_rule(row, instance, launch, capture, driver, kind="bit"):
    return Rule(row, kind, launch, capture, rf"^{instance}\.stage\[0\]_TRELLIS_FF_Q",
                driver=flop(driver), driver_port="Q", group=rf"^{instance}")


def handshake_rules(row, instance, source, destination):
    return [
        Rule(row, "toggle", source, destination, rf"^{instance}\.u_sync_to_dst\.stage\[0\]",
             driver=flop(rf"{instance}\.src_(?:req|ack|toggle)"), driver_port="Q",
             group=rf"^{instance}\.u_sync_to_dst"),
        Rule(row, "toggle", destination, source, rf"^{instance}\.u_sync_to_src\.stage\[0\]",
             driver=flop(rf"{instance}\.dst_(?:req|ack|open|echo)"), driver_port="Q",
             group=rf"^{instance}\.u_sync_to_src"),
        Rule(row, "toggle", source, destination, rf"^{instance}\.dst_data_TRELLIS_FF_Q",
             driver=flop(rf"{instance}\.src_hold"), driver_port="Q",
             group=rf"^{instance}\.dst_data"),
    ]


# nextpnr times each port of a DP16KD against its own clock, and in the
# 36-bit mode the write pins against CLKA and the read pins against CLKB,
# so it reports nothing from one port through the array to the other. A
# path that starts or ends at one of these EBRs in the other domain is a
# signal of one clock reaching the port of the other, which the row does
# not allow.
def array_rules(row, memory, clocks):
    return [
        Rule(row, "array", clocks, clocks, memory),
        Rule(row, "array", clocks, clocks, r"", driver=memory),
    ]


def fifo_rules(row, instance, clocks):
    sync = rf"^{instance}\.u_sync_to_(?:rd|wr)\.stage\[0\]"
    return [
        Rule(row, "gray", clocks, clocks, sync, driver=rf"^{instance}\.(?:wr|rd)_gray",
             group=rf"^{instance}\.u_sync_to_(?:rd|wr)"),
        Rule(row, "bit",  clocks, clocks, sync, driver=rf"^{instance}\.(?:wr|rd)_(?:req|ack)"),
    ]


RULES = [
    *fifo_rules("C1", r"u_cross_b\.u_fifo", "clk_a clk_b"),
    Rule("C1", "toggle", "clk_b", "clk_a", r"^u_cross_b\.u_sync_overflow\.stage\[0\]",
         driver=r"^u_cross_b\.overflow_toggle"),
    *fifo_rules("C2", r"u_rec_fifo", "clk_a clk_sys"),
    Rule("C3", "toggle", "clk_sys clk_a", "clk_a clk_sys", r"^u_msg_cdc\.u_sync_to_(?:src|dst)\.stage\[0\]",
         driver=r"^u_msg_cdc\.(?:src|dst)_"),
    Rule("C3", "toggle", "clk_sys", "clk_a", r"^u_msg_cdc\.dst_data", driver=r"^u_msg_cdc\.src_hold"),
    Rule("C4", "bit", "pins", "clk_a", r"^u_receive\.u_windows\.u_frame_start_sync\.stage\[0\]",
         driver=r"^radio_frame_start\$tr_io$"),
    Rule("C5", "bit", "pins", "clk_sys", r"^u_sys\.u_sync_control\.stage\[0\]",
         driver=r"^radio_(?:sweep|frame)_start\$tr_io$"),
    Rule("C6", "bit", "pins", "clk_sys", r"^u_sys\.u_sync_sector\.stage\[0\]",
         driver=r"^radio_sector_id\[\d\]\$tr_io$"),
    # The board reset and the PLL lock reach the power-on synchronizer only.
    # Every other reset synchronizer must be driven by its own request flop,
    # so a LUT on one of those routes is an unknown crossing.
    Rule("C7", "reset", "pins", "clk_sys", r"^(?:u_resets\.u_sync_por_sys\.stage_|por_sys_)"),
    Rule("C7", "reset", "clk_sys", "clk_bus clk_a clk_b lvds_a_clk lvds_b_clk",
         r"^(?:u_resets\.u_sync_\w+\.stage_|rst_[ab]_|por_[ab]_|por_(?:monitor|fabric)_[ab]_"
         r"|rst_bus_|por_bus_)",
         driver=r"^u_resets\.request_\w+_TRELLIS_FF_Q(?:_\d+)?$", driver_port="Q"),
    Rule("C7", "bit", "clk_bus", "clk_sys", r"^u_resets\.u_sync_hold\.stage\[0\]",
         driver=flop(r"hold_[ab]|hold_sys|u_host\.u_registers\.hold_bus"), driver_port="Q"),
    Rule("C8", "bit", "clk_sys", "clk_a clk_b", r"^lvds_[ab]_(?:data\[\d+\]|clk)\$tr_io\$IOL$",
         driver=r"^div_rst_[ab]_"),
    Rule("C8", "bit", "clk_sys", "pins", r"^u_phy_[ab]\.(?:u_clkdiv|u_eclksync)$",
         driver=r"^(?:div_rst|eclk_stop)_[ab]_"),
    # Clock monitors, forwarded and fabric clocks
    Rule("C9", "bit", "lvds_a_clk lvds_b_clk", "clk_sys", r"^u_mon_[ab]\.u_sync\.stage\[0\]",
         driver=r"^u_mon_[ab]\.u_sync\.d_"),
    Rule("C9", "bit", "clk_a clk_b", "clk_sys", r"^u_mon_[ab]\.u_sync_fabric\.stage\[0\]",
         driver=r"^u_mon_[ab]\.u_sync_fabric\.d_"),
    *array_rules("C10", r"^u_sys\.u_table\.mem\.", "clk_sys clk_bus"),
    *array_rules("C11", r"^u_snip_[ab]\.g_lane\[\d+\]\.lane\.", "clk_a clk_bus"),

    # Host requests and the buffer release
    *handshake_rules("C12", r"u_host\.u_command_sys", "clk_bus", "clk_sys"),
    *handshake_rules("C12", r"u_host\.u_calibrate_a", "clk_bus", "clk_a"),
    *handshake_rules("C12", r"u_host\.u_calibrate_b", "clk_bus", "clk_b"),
    sync_rule("C12", r"u_sys\.u_table\.u_sync_release", "clk_bus", "clk_sys",
              r"u_host\.u_registers\.release_level"),

    # Snapshots, restart counts and clk_bus resets
    *handshake_rules("C13", r"u_host\.u_snapshot_sys\.u_handshake", "clk_sys", "clk_bus"),
    sync_rule("C13", r"u_host\.u_snapshot_sys\.u_sync_reset", "clk_sys", "clk_bus", "rst_sys"),
    *handshake_rules("C13", r"u_host\.u_snapshot_a\.u_handshake", "clk_a", "clk_bus"),
    sync_rule("C13", r"u_host\.u_snapshot_a\.u_sync_reset", "clk_a", "clk_bus", "rst_a"),
    sync_rule("C13", r"u_host\.u_sync_b", "clk_b", "clk_bus",
              r"rst_b|u_cap_b\.calibrated|u_cap_b\.cal_error"),
    sync_rule("C13", r"u_host\.u_sync_publish", "clk_sys", "clk_bus",
              r"u_host\.publish_toggle_sys|u_sys\.u_table\.host_buffer"),
    *handshake_rules("C13", r"u_host\.u_restarts", "clk_a", "clk_sys"),
    sync_rule("C13", r"u_host\.u_sync_bus_reset", "clk_bus", "clk_sys", "rst_bus"),

    # Quad-SPI target
    sync_rule("C14", r"u_qspi\.u_sync_toggle", "qspi_sck", "clk_bus", r"u_qspi\.hold_toggle",
              kind="toggle"),
    Rule("C14", "toggle", "qspi_sck", "clk_bus", r"^u_qspi\.cmd_(?:write|addr|data)_TRELLIS_FF_Q",
         driver=flop(r"u_qspi\.hold_(?:write|address|data)"), driver_port="Q",
         group=r"^u_qspi\.cmd_[a-z]+"),
    # The top pointer bit is the same in Gray and binary, so yosys keeps one
    # flop for both and may name it after either.
    Rule("C15", "gray", "clk_bus", "qspi_sck", r"^u_qspi\.u_fifo\.u_sync_to_rd\.stage\[0\]",
         driver=flop(r"u_qspi\.u_fifo\.wr_(?:gray|bin)"), driver_port="Q",
         group=r"^u_qspi\.u_fifo\.u_sync_to_rd"),
    Rule("C15", "gray", "qspi_sck", "clk_bus", r"^u_qspi\.u_fifo\.u_sync_to_wr\.stage\[0\]",
         driver=flop(r"u_qspi\.u_fifo\.rd_(?:gray|bin)"), driver_port="Q",
         group=r"^u_qspi\.u_fifo\.u_sync_to_wr"),
    Rule("C16", "bit", "pins", "clk_bus", r"^u_qspi\.u_sync_deselect\.stage\[0\]",
         driver=r"^qspi_cs_n\$tr_io$"),
    # CS_n high is also the asynchronous reset of every SCK flop
    Rule("C16", "reset", "pins", "qspi_sck", r"", driver=r"^qspi_cs_n\$tr_io$",
         endpoint_port="LSR"),

    sync_rule("C17", r"u_sync_snip_idle", "clk_a", "clk_sys", "snip_idle"),

    # Calibration results
    *handshake_rules("C18", r"u_host\.u_cal_a\.u_handshake", "clk_a", "clk_bus"),
    *handshake_rules("C18", r"u_host\.u_cal_b\.u_handshake", "clk_b", "clk_bus"),
]

# Register-to-pin paths are I/O, budgeted by io_budget.py. The quad-SPI
# data pins use instantiated bidirectional buffers, which keep their
# instance names.
OUTPUT_PIN_RE = re.compile(r"\$tr_io$|^g_qspi_io\[\d\]\.u_buffer$")

# The host drives IO[3:0] on SCK, so IO into the SCK flops is the host
# interface and no crossing. Through a LUT shared with SCK flops the path is
# reached from several domains and is known by its endpoint alone.
HOST_INPUT_RE   = re.compile(r"^g_qspi_io\[\d\]\.u_buffer$")
SCK_REGISTER_RE = re.compile(r"^(?:u_qspi\.|g_qspi_io\[\d\]\.u_buffer_)")

KNOWN_ROWS = {f"C{number}" for number in range(1, 19)}


class Path:
    def __init__(self, net, driver, port, launch, cell, cell_port, capture, delay):
        self.net = net
        self.driver = driver
        self.port = port
        self.launch = launch
        self.cell = cell
        self.cell_port = cell_port
        self.capture = capture
        self.low, self.high = delay

    def name(self):
        return f"{self.driver}.{self.port} -> {self.cell}.{self.cell_port}"


# ============================================================================
# Readers
# ============================================================================
def read_spec(path):
    """Rows of the clock crossing table: number, bound text and state."""
    if not os.path.exists(path):
        raise CheckError(f"specification {path} missing")
    lines = open(path).read().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == "2.2 Clock crossings")
    except StopIteration:
        raise CheckError("specification has no section 2.2 Clock crossings")
    borders = [i for i in range(start, len(lines)) if re.match(r"^=+( +=+)+$", lines[i])]
    if len(borders) < 3:
        raise CheckError("crossing table in section 2.2 is incomplete")
    columns = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[borders[0]])]

    def split(line):
        return [line[a:b if k + 1 < len(columns) else None].strip()
                for k, (a, b) in enumerate(columns)]

    header = split(lines[borders[0] + 1])
    if header[0] != "No." or "Bound" not in header or "State" not in header:
        raise CheckError(f"crossing table header not recognised: {header}")
    bound_col, state_col = header.index("Bound"), header.index("State")
    rows, current = {}, None
    for line in lines[borders[1] + 1:borders[2]]:
        cells = split(line)
        if cells[0]:
            if not ROW_RE.match(cells[0]):
                raise CheckError(f"crossing table row not recognised: {line.strip()}")
            current = {"row": cells[0], "bound": [], "state": []}
            rows[cells[0]] = current
        elif current is None:
            raise CheckError(f"crossing table line before its first row: {line.strip()}")
        if cells[bound_col]:
            current["bound"].append(cells[bound_col])
        if cells[state_col]:
            current["state"].append(cells[state_col])
    if not rows:
        raise CheckError("crossing table has no rows")
    for row in rows.values():
        row["bound"] = " ".join(row["bound"])
        row["state"] = " ".join(row["state"])
        if row["state"] not in ("built", "not built"):
            raise CheckError(f"{row['row']}: state '{row['state']}' not recognised")
    return rows


def bound_for(row, capture, periods):
    text = row["bound"]
    if match := NS_RE.match(text):
        return float(match.group(1))
    if text == "one period of the domain":
        if capture not in periods:
            raise CheckError(f"{row['row']}: no period for domain {capture}")
        return periods[capture]
    if text == NO_ARRAY_PATH:
        return 0.0
    raise CheckError(f"{row['row']}: bound '{text}' not recognised")


def read_periods(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} missing")
    periods = {}
    for line in open(path):
        if match := LPF_FREQ_RE.match(line.strip()):
            periods[match.group(2)] = 1000.0 / float(match.group(3))
    if not periods:
        raise CheckError(f"{path} has no FREQUENCY constraint")
    return periods


def domain(event):
    if event == "<async>":
        return "pins"
    match = re.match(r"^(posedge|negedge) (.+)$", event)
    if not match:
        raise CheckError(f"clock event '{event}' not recognised")
    # SCK reaches the global network from a pin without a PCLK input, so its
    # net keeps the name of the input buffer output
    return match.group(2).replace("$glbnet$", "").removesuffix("$TRELLIS_IO_IN")


def read_paths(path):
    """Crossing paths of the report, and every entry by endpoint."""
    if not os.path.exists(path):
        raise CheckError(f"report {path} missing")
    try:
        report = json.load(open(path))
    except json.JSONDecodeError as error:
        raise CheckError(f"report {path} is not valid JSON ({error})")
    if "detailed_net_timings" not in report:
        raise CheckError(f"report {path} has no 'detailed_net_timings' section "
                         "(nextpnr must run with --detailed-timing-report)")
    entries = defaultdict(list)
    for net in report["detailed_net_timings"]:
        try:
            launch = domain(net["event"])
            for end in net["endpoints"]:
                delay = end["delay"]
                if not isinstance(delay, list) or len(delay) != 2:
                    raise CheckError(f"net {net['net']}: delay {delay} is not a [min, max] pair")
                key = (net["net"], end["cell"], end["port"], domain(end["event"]))
                entries[key].append((net["driver"], net["port"], launch,
                                     (float(delay[0]), float(delay[1]))))
        except (KeyError, TypeError, ValueError) as error:
            raise CheckError(f"detailed net timing entry not recognised ({error}): {str(net)[:200]}")
    if not entries:
        raise CheckError("detailed net timing has no endpoint")
    paths, endpoints = [], defaultdict(list)
    for (net, cell, port, capture), found in entries.items():
        driver, driver_port = found[0][0], found[0][1]
        if len(found) == 1:
            launch = found[0][2]
            if launch == capture:
                endpoints[(cell, port)].append((launch, capture, found[0][3][1]))
                continue
        else:
            launch = None
        low = min(delay[0] for *_, delay in found)
        high = max(delay[1] for *_, delay in found)
        paths.append(Path(net, driver, driver_port, launch, cell, port, capture, (low, high)))
        for *_, delay in found:
            endpoints[(cell, port)].append((launch, capture, delay[1]))
    return paths, endpoints


def read_log(path):
    """Worst delay, and the endpoint of the worst path, of each clock pair."""
    if not os.path.exists(path):
        raise CheckError(f"log {path} missing")
    lines = open(path, errors="replace").read().splitlines()
    pairs, worst = {}, {}
    block = None
    for line in lines:
        if match := MAX_DELAY_RE.match(line):
            pairs[tuple(domain(part.strip()) for part in match.group(1, 2))] = float(match.group(3))
        elif match := WORST_RE.match(line):
            block = tuple(domain(part) for part in match.group(1, 2))
            worst[block] = [None, None]
        elif block is not None:
            if match := SINK_RE.match(line):
                worst[block][0] = match.group(1, 2)
            elif match := STEP_RE.match(line):
                worst[block][1] = float(match.group(2))
            elif not line.startswith("Info:   ") and not line.startswith("Info: ") or not line.strip():
                block = None
    if not pairs:
        raise CheckError("log has no 'Max delay' lines of cross-domain paths")
    for pair, (sink, total) in worst.items():
        if sink is None or total is None:
            raise CheckError(f"log's worst path {pair[0]} -> {pair[1]} not recognised")
    return pairs, worst


# ============================================================================
# Check
# ============================================================================
def is_host_input(path):
    if path.capture != "qspi_sck" or path.cell_port == "LSR":
        return False
    if path.launch == "pins":
        return bool(HOST_INPUT_RE.search(path.driver))
    return (path.launch is None and bool(SCK_REGISTER_RE.search(path.cell))
            and "u_sync_" not in path.cell)


def check(spec_rows, paths, endpoints, log_pairs, log_worst, periods):
    out, problems, notes = [], [], []

    unknown = sorted(set(spec_rows) - KNOWN_ROWS)
    if unknown:
        problems.append(f"specification rows without a rule in this script: {', '.join(unknown)}")
    for rule in RULES:
        if rule.row not in spec_rows:
            problems.append(f"rule for {rule.row} but the specification has no such row")

    by_row, outputs, host_inputs = defaultdict(list), [], []
    for path in paths:
        if path.capture == "pins" and OUTPUT_PIN_RE.search(path.cell):
            outputs.append(path)
            continue
        if is_host_input(path):
            host_inputs.append(path)
            continue
        found = [rule for rule in RULES if rule.matches(path)]
        rows = {rule.row for rule in found}
        launch = path.launch or "several domains"
        if not found:
            problems.append(f"unknown crossing {launch} -> {path.capture}: {path.name()} "
                            f"({path.high:.2f} ns)")
        elif len(rows) > 1:
            problems.append(f"crossing {path.name()} matches rows {', '.join(sorted(rows))}")
        else:
            by_row[found[0].row].append((found[0], path))

    # The log's worst path of each pair must be in the report under that pair
    for pair, (sink, total) in sorted(log_worst.items()):
        if pair[0] == pair[1]:
            continue
        candidates = [entry for entry in endpoints.get(sink, [])
                      if entry[1] == pair[1] and entry[0] in (pair[0], None)]
        if not any(total - LOG_SETUP_NS - LOG_TOLERANCE_NS <= entry[2] <= total + LOG_TOLERANCE_NS
                   for entry in candidates):
            problems.append(f"log's worst {pair[0]} -> {pair[1]} path to {'.'.join(sink)} "
                            f"({total:.2f} ns) is not in the report")
    for pair in log_pairs:
        if pair[0] != pair[1] and pair not in log_worst:
            problems.append(f"log lists {pair[0]} -> {pair[1]} without its worst path")
    for pair in log_worst:
        if pair not in log_pairs:
            problems.append(f"log's worst path {pair[0]} -> {pair[1]} has no 'Max delay' line")

    out.append(f"{'Row':<5}{'Kind':<8}{'Group':<50}{'Paths':>6}{'Worst ns':>10}{'Skew ns':>9}"
               f"{'Bound ns':>10}  {'Result':<7}Worst path")
    for row_name, row in spec_rows.items():
        entries = by_row.get(row_name, [])
        if not entries and row["bound"] == NO_ARRAY_PATH:
            out.append(f"{row_name:<5}{'array':<8}{'-':<50}{0:>6}{'-':>10}{'-':>9}{'-':>10}  "
                       f"{'PASS':<7}no path through the array")
            continue
        if not entries:
            if row["state"] == "built":
                problems.append(f"{row_name} is built but the routed design has no path for it")
                result = "FAIL   no path"
            else:
                result = "-      not built"
            out.append(f"{row_name:<5}{'-':<8}{'-':<50}{0:>6}{'-':>10}{'-':>9}{'-':>10}  {result}")
            continue
        if row["state"] != "built":
            notes.append(f"{row_name} is marked not built in the specification, "
                         f"the routed design has {len(entries)} paths for it")
        groups = defaultdict(list)
        for rule, path in entries:
            groups[(rule.kind, rule.group_of(path))].append(path)
        for (kind, group), members in sorted(groups.items()):
            bound = min(bound_for(row, p.capture, periods) for p in members)
            top = max(members, key=lambda p: p.high)
            skew = max(p.high for p in members) - min(p.low for p in members)
            failed = top.high > bound or (kind == "gray" and skew > bound)
            if row["bound"] == NO_ARRAY_PATH:
                failed = True
                problems.append(f"{row_name} {group}: {len(members)} paths between the clocks of "
                                f"the array, none allowed, worst {top.high:.2f} ns at {top.name()}")
            elif failed:
                figure = f"skew {skew:.2f} ns, worst" if kind == "gray" else "worst"
                problems.append(f"{row_name} {group}: {figure} {top.high:.2f} ns against "
                                f"{bound:.3f} ns at {top.name()}")
            skew_text = f"{skew:.2f}" if kind == "gray" else "-"
            out.append(f"{row_name:<5}{kind:<8}{group:<50}{len(members):>6}{top.high:>10.2f}"
                       f"{skew_text:>9}{bound:>10.3f}  {'FAIL' if failed else 'PASS':<7}{top.name()}")

    if outputs:
        top = max(outputs, key=lambda p: p.high)
        notes.append(f"{len(outputs)} paths to output pins, worst "
                     f"{top.high:.2f} ns at {top.name()} (I/O, not a crossing)")
    if host_inputs:
        top = max(host_inputs, key=lambda p: p.high)
        notes.append(f"{len(host_inputs)} paths from the quad-SPI data pins into SCK flops, worst "
                     f"{top.high:.2f} ns at {top.name()} (host interface, not a crossing)")
    ambiguous = sum(1 for path in paths if path.launch is None)
    if ambiguous:
        notes.append(f"{ambiguous} endpoints are reached from several domains and were checked "
                     f"with the worst of their entries")
    return out, problems, notes


def main():
    parser = argparse.ArgumentParser(description="Check the clock crossings of a routed design")
    parser.add_argument("--report", required=True, help="nextpnr JSON report with detailed net timing")
    parser.add_argument("--log", required=True, help="nextpnr log of the same run")
    parser.add_argument("--spec", required=True, help="specification holding the crossing table")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--out", help="result file, standard output if not given")
    args = parser.parse_args()

    out, problems, notes = [], [], []
    try:
        rows = read_spec(args.spec)
        periods = read_periods(args.lpf)
        paths, endpoints = read_paths(args.report)
        log_pairs, log_worst = read_log(args.log)
        out, problems, notes = check(rows, paths, endpoints, log_pairs, log_worst, periods)
    except (CheckError, OSError) as error:
        problems.append(str(error))

    text = ["Clock crossings (arrival at the endpoint, setup not included)"]
    text += [f"  {line}" for line in out]
    text += [f"NOTE: {note}" for note in notes]
    text += [f"PROBLEM: {problem}" for problem in problems]
    text.append("Result: " + ("FAIL" if problems else "PASS"))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(text) + "\n")
    else:
        print("\n".join(text))
    for problem in problems:
        print(f"check_crossings: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
