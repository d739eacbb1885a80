#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# io_budget.py  Beam-select and QSPI pin timing budgets
# ----------------------------------------------------------------------------
# nextpnr-ecp5 0.11 gives no delay for the I/O buffers, for the global clock
# tree or from the clock of an I/O cell register to its pad, so those
# figures are assumed and marked so. The placement of the beam-select
# output registers and any routed delay of the SCK net are read from the
# routed design.
import argparse
import json
import os
import re
import sys

PIN_BEL_RE = re.compile(r"^Info: pin '([^']+)\$tr_io' constrained to Bel '([^']+)'")
IOLOGIC_RE = re.compile(r"^Info: IOLOGIC component (\S+) connected to PIO Bel (\S+)")
LPF_FREQ_RE = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;')
SDF_SCK_RE = re.compile(r"\(INTERCONNECT qspi_sck\\\$tr_io/O (\S+) \(([0-9]+):([0-9]+):([0-9]+)\)")

BEAM_PINS = [f"bs_sector[{bit}]" for bit in range(8)] + [f"bs_snr[{bit}]" for bit in range(8)] \
            + ["bs_strobe"]
BEAM_REGISTER_RE = re.compile(r"^u_sys\.u_beam\.bs_(sector|snr|strobe)")

# ============================================================================
# Figures not given by the routed design
# ============================================================================
# Each is (value in ns, source). The radio and host figures are those of the
# interface document, which marks them assumed or estimate.
BEAM_SKEW       = (2.0, "estimate: output skew between any two beam-select pins, "
                        "I/O cell clock-to-out spread and board")
RADIO_SETUP     = (5.0, "assumed: radio setup time to bs_strobe")
RADIO_HOLD      = (5.0, "assumed: radio hold time after bs_strobe")
SCK_PERIOD      = (20.0, "design: SCK at 50 MHz")
HOST_SETUP      = (2.0, "assumed: host setup before SCK rise")
HOST_HOLD       = (1.0, "assumed: host hold after SCK rise")
BOARD_DELAY     = (1.0, "assumed: board delay, each way")
# Probe route of SCK alone from pin AA22 to a global buffer (nextpnr-ecp5
# 0.11, seed 1, the same device and LPF pin), used only while the image
# has no SCK clock net.
SCK_ROUTE_PROBE = ((1.874, 1.998), "estimate: probe route of SCK from AA22 to a DCCA, "
                                   "not the image")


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


def sck_route(sdf_path):
    if not sdf_path or not os.path.exists(sdf_path):
        return None
    with open(sdf_path) as handle:
        for line in handle:
            if match := SDF_SCK_RE.search(line):
                if "gbuf" in match.group(1):
                    return int(match.group(2)) / 1000.0, int(match.group(4)) / 1000.0
    return None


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


def qspi_budget(route, route_source):
    low, high = route
    limit = SCK_PERIOD[0] - HOST_SETUP[0] - BOARD_DELAY[0]
    floor = HOST_HOLD[0] + BOARD_DELAY[0]
    rows = [
        ("SCK period", SCK_PERIOD[0], SCK_PERIOD[1]),
        ("host setup", HOST_SETUP[0], HOST_SETUP[1]),
        ("board delay", BOARD_DELAY[0], BOARD_DELAY[1]),
        ("SCK pin to IO valid, allowed maximum", limit, "derived, period less setup and board"),
        ("SCK pin to IO change, allowed minimum", floor, "derived, host hold and board"),
        ("SCK pin to global buffer, general routing, max", high, route_source),
        ("SCK pin to global buffer, general routing, min", low, route_source),
        ("left for SCK input buffer, global tree, clock-to-out and output buffer",
         limit - high, "derived, to be met by the data sheet figures"),
        ("needed from the same figures at minimum", max(0.0, floor - low),
         "derived, to be met by the data sheet figures"),
    ]
    return rows


def table(title, rows):
    out = [title, f"  {'Figure':<72} {'ns':>8}  Source"]
    for name, value, source in rows:
        out.append(f"  {name:<72} {value:>8.3f}  {source}")
    return out


def main():
    parser = argparse.ArgumentParser(description="Beam-select and QSPI pin budgets")
    parser.add_argument("--log", required=True, help="nextpnr log of the routed design")
    parser.add_argument("--report", required=True, help="nextpnr JSON report with detailed net timing")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--sdf", help="SDF of the routed design, for the SCK net")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out, problems, open_items = [], [], []
    try:
        period = clock_period(args.lpf, "clk_sys")
        placement, found = beam_placement(read_lines(args.log))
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

        route = sck_route(args.sdf)
        if route is None:
            route, source = SCK_ROUTE_PROBE
            open_items.append("no SDF of the routed design was given, "
                              "so the SCK routing is taken from a probe route")
        else:
            source = "routed design"
        out += table("QSPI read data at the host", qspi_budget(route, source)) + [""]
        open_items.append("clock-to-out of the I/O cell registers, the I/O buffers and the global "
                          "clock tree are not modelled by nextpnr and must come from the data sheet")
        open_items.append("the beam-select skew and every radio and host figure are assumed")
    except (BudgetError, OSError, json.JSONDecodeError, KeyError, TypeError, IndexError) as error:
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
