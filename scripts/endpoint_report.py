#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# endpoint_report.py  Worst register endpoints per clock, routed design
# ----------------------------------------------------------------------------
# nextpnr-ecp5 0.11.1 prints one critical path per clock pair. This script
# times every register-to-register path of the routed SDF (worst delays,
# launch and capture on the same clock) and lists the worst endpoints of
# each clock. It fails unless its worst path of each clock equals the
# critical path and Fmax of nextpnr's report, and unless its arrival at
# every endpoint that the report times equals the report's own.
import argparse
import json
import os
import re
import sys
from collections import defaultdict, deque

from io_budget import ROUNDING_NS, BudgetError, RoutedDelays

GLOBAL_PREFIX = "$glbnet$"
UNCLOCKED     = "<async>"
BUFFER_PREFIX = "$gbuf$"
EDGE_RE       = re.compile(r"^posedge (\S+)$")
REGISTER_RE   = re.compile(r"_TRELLIS_FF_Q(_\d+)?$|\$IOL$|\.dsp$|\.\d+\.\d+$")


class EndpointError(Exception):
    pass


# ============================================================================
# Clocks
# ============================================================================
def clock_pin(delays, cell, port):
    """Clock name and arrival at a register's clock pin."""
    drivers = delays.fanin.get((cell, port), [])
    if len(drivers) != 1:
        raise EndpointError(f"{cell}.{port} has {len(drivers)} clock drivers in the SDF")
    (driver, _), wire = drivers[0]
    if delays.types.get(driver) != "DCCA" or not driver.startswith(BUFFER_PREFIX):
        raise EndpointError(f"{cell}.{port} is clocked by {driver}, not by a global buffer")
    return driver[len(BUFFER_PREFIX):], wire[1]


def report_clock(event):
    match = EDGE_RE.match(event)
    if not match or not match.group(1).startswith(GLOBAL_PREFIX):
        return None
    return match.group(1)[len(GLOBAL_PREFIX):]


# ============================================================================
# Arrival times
# ============================================================================
def launch_points(delays):
    """Register outputs with their clock and clock-to-output arrival, pins unclocked."""
    starts = defaultdict(dict)
    for node in delays.fanout:
        if delays.types.get(node[0]) == "TRELLIS_IO":
            starts[node][UNCLOCKED] = (0.0, None)
    for cell, clocks in delays.clocks.items():
        for source, to, delay in delays.arcs.get(cell, []):
            if source in clocks:
                clock, edge = clock_pin(delays, cell, source)
                arrival = edge + delay[1]
                if arrival > starts[(cell, to)].get(clock, (-1.0,))[0]:
                    starts[(cell, to)][clock] = (arrival, None)
    if not any(clock != UNCLOCKED for clocks in starts.values() for clock in clocks):
        raise EndpointError("the SDF has no register with a clock-to-output arc")
    return starts


def successors(delays, node):
    cell, port = node
    for sink, wire in delays.fanout.get(node, []):
        yield sink, wire[1]
    if port in delays.clocks.get(cell, ()):
        return
    for source, to, delay in delays.arcs.get(cell, []):
        if source == port:
            yield (cell, to), delay[1]


def propagate(delays, starts):
    """Latest arrival per launch clock at every pin reached from a register."""
    reached, pending, indegree = set(starts), list(starts), defaultdict(int)
    while pending:
        node = pending.pop()
        for sink, _ in successors(delays, node):
            if sink[1] in delays.clocks.get(sink[0], ()):
                continue
            indegree[sink] += 1
            if sink not in reached:
                reached.add(sink)
                pending.append(sink)

    arrival = {node: dict(clocks) for node, clocks in starts.items()}
    ready = deque(node for node in reached if indegree[node] == 0)
    done = 0
    while ready:
        node = ready.popleft()
        done += 1
        for sink, delay in successors(delays, node):
            if sink[1] in delays.clocks.get(sink[0], ()):
                continue
            times = arrival.setdefault(sink, {})
            for clock, (time, _) in arrival[node].items():
                if time + delay > times.get(clock, (-1.0,))[0]:
                    times[clock] = (time + delay, node)
            indegree[sink] -= 1
            if indegree[sink] == 0:
                ready.append(sink)
    if done != len(reached):
        raise EndpointError(f"{len(reached) - done} pins lie on a combinational loop")
    return arrival


def trace(arrival, node, clock):
    path = [node]
    while (previous := arrival[path[-1]][clock][1]) is not None:
        path.append(previous)
    return path[::-1]


def endpoints(delays, arrival):
    """Same-clock register endpoints, each with its path delay and path."""
    found = defaultdict(list)
    crossing = 0
    for (cell, port), (clock_port, setup, _) in delays.checks.items():
        times = arrival.get((cell, port))
        if not times:
            continue
        clock, edge = clock_pin(delays, cell, clock_port)
        latest = max(time for time, _ in times.values()) - edge
        for launch, (time, _) in times.items():
            if launch != clock:
                crossing += 1
                continue
            found[clock].append({"cell": cell, "port": port, "arrival": time - edge,
                                 "latest": latest, "setup": setup,
                                 "delay": time - edge + setup})
    for rows in found.values():
        rows.sort(key=lambda row: -row["delay"])
    return found, crossing


def describe(delays, arrival, row, clock):
    path = trace(arrival, (row["cell"], row["port"]), clock)
    logic, route, cells = 0.0, 0.0, 0
    for source, sink in zip(path, path[1:]):
        step = arrival[sink][clock][0] - arrival[source][clock][0]
        if source[0] == sink[0]:
            logic += step
            cells += 1
        else:
            route += step
    row.update(start=path[0][0], logic=logic, route=route, cells=cells,
               launch=arrival[path[0]][clock][0])
    return row


# ============================================================================
# Agreement with nextpnr's report
# ============================================================================
def read_report(path):
    if not path or not os.path.exists(path):
        raise EndpointError(f"report {path} missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise EndpointError(f"report {path} is not valid JSON ({error})")
    for key in ("fmax", "critical_paths", "detailed_net_timings"):
        if key not in report:
            raise EndpointError(f"report {path} has no '{key}' section")
    return report


def report_paths(report):
    """Delay and endpoint of each same-clock critical path of the report."""
    paths = {}
    for path in report["critical_paths"]:
        launch, capture = report_clock(path["from"]), report_clock(path["to"])
        if launch is None or launch != capture:
            continue
        steps = path["path"]
        end = steps[-1]["to"]
        paths[launch] = (sum(step["delay"] for step in steps), (end["cell"], end["port"]))
    return paths


def report_arrivals(report):
    """The report's latest arrival at every endpoint, by capture clock."""
    arrivals = {}
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            clock = report_clock(end["event"])
            if clock is not None and report_clock(net["event"]) == clock:
                key = (clock, end["cell"], end["port"])
                arrivals[key] = max(arrivals.get(key, -1.0), end["delay"][1])
    return arrivals


def agreement(report, found, clocks):
    problems, rows = [], []
    paths = report_paths(report)
    for clock in clocks:
        fmax = report["fmax"].get(GLOBAL_PREFIX + clock)
        if fmax is None:
            problems.append(f"{clock}: no Fmax in the report")
            continue
        if clock not in paths:
            problems.append(f"{clock}: no critical path of the clock in the report")
            continue
        if not found.get(clock):
            problems.append(f"{clock}: no register endpoint in the SDF")
            continue
        worst = found[clock][0]
        delay, end = paths[clock]
        at_end = [row for row in found[clock] if (row["cell"], row["port"]) == end]
        rows.append((clock, worst["delay"], delay, 1000.0 / fmax["achieved"],
                     f"{end[0]}.{end[1]}"))
        if abs(worst["delay"] - delay) > ROUNDING_NS:
            problems.append(f"{clock}: worst SDF path {worst['delay']:.3f} ns, report's "
                            f"critical path {delay:.3f} ns")
        if abs(worst["delay"] - 1000.0 / fmax["achieved"]) > ROUNDING_NS:
            problems.append(f"{clock}: worst SDF path {worst['delay']:.3f} ns, report's Fmax "
                            f"{fmax['achieved']:.2f} MHz")
        if not at_end:
            problems.append(f"{clock}: the report's critical endpoint {end[0]}.{end[1]} is not "
                            f"a {clock} endpoint of the SDF")
        elif abs(at_end[0]["delay"] - delay) > ROUNDING_NS:
            problems.append(f"{clock}: SDF path to {end[0]}.{end[1]} is {at_end[0]['delay']:.3f} "
                            f"ns, the report's {delay:.3f} ns")

    compared, differing = 0, []
    timed = {(clock, row["cell"], row["port"]): row for clock in found for row in found[clock]}
    for key, time in report_arrivals(report).items():
        if key[0] not in clocks or key not in timed:
            continue
        compared += 1
        if abs(timed[key]["latest"] - time) > ROUNDING_NS:
            differing.append((key, timed[key]["latest"], time))
    if compared == 0:
        problems.append("no endpoint of the report's net timings is timed in the SDF")
    for (clock, cell, port), ours, theirs in differing[:10]:
        problems.append(f"{clock}: arrival at {cell}.{port} is {ours:.3f} ns in the SDF, "
                        f"{theirs:.3f} ns in the report")
    if len(differing) > 10:
        problems.append(f"{len(differing) - 10} more endpoints differ from the report")
    return rows, compared, problems


# ============================================================================
# Report
# ============================================================================
def register_group(cell):
    """RTL register of a packed cell name, without the bit suffix."""
    return REGISTER_RE.sub("", cell)


def write_report(out, found, clocks, periods, count, margin, rows, compared, crossing, problems):
    lines = ["Worst endpoints per clock, routed SDF (delays in ns)"]
    for clock in clocks:
        period = periods[clock]
        limit = period / (1.0 + margin / 100.0)
        ranked = found.get(clock, [])
        inside = [row for row in ranked if row["delay"] > limit]
        lines += ["", f"{clock}  period {period:.3f}  endpoints {len(ranked)}  "
                      f"within {margin:g}% of the period {len(inside)} (delay over {limit:.3f})"]
        lines.append(f"  {'Delay':>6} {'Fmax':>7} {'Route':>6} {'Logic':>6} {'Cells':>5}  "
                     f"Start -> endpoint")
        for row in ranked[:count]:
            lines.append(f"  {row['delay']:6.3f} {1000.0 / row['delay']:7.2f} {row['route']:6.3f} "
                         f"{row['logic'] + row['launch'] + row['setup']:6.3f} {row['cells']:5d}  "
                         f"{row['start']} -> {row['cell']}.{row['port']}")
        if inside:
            groups = defaultdict(int)
            for row in inside:
                groups[register_group(row["cell"])] += 1
            lines.append(f"  Registers within {margin:g}%:")
            for group, number in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
                lines.append(f"    {number:5d}  {group}")
    lines += ["", "Agreement with the routed report"]
    for clock, ours, theirs, fmax, end in rows:
        lines.append(f"  {clock:<24} SDF {ours:6.3f}  critical path {theirs:6.3f}  "
                     f"Fmax {fmax:6.3f}  {end}")
    lines.append(f"  {compared} endpoint arrivals compared with the report's net timings")
    lines.append(f"  {crossing} arrivals from another clock or from a pin left out of the lists")
    for problem in problems:
        lines.append(f"FAIL {problem}")
    lines += ["", f"Result: {'FAIL' if problems else 'PASS'}"]
    text = "\n".join(lines) + "\n"
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--clock", action="append",
                        help="clock to list (default: every clock in the report's Fmax)")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--margin", type=float, default=5.0,
                        help="count endpoints whose delay is within this percentage of the period")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        report = read_report(args.report)
        clocks = args.clock or sorted(name[len(GLOBAL_PREFIX):] for name in report["fmax"]
                                      if name.startswith(GLOBAL_PREFIX))
        periods = {}
        for clock in clocks:
            if GLOBAL_PREFIX + clock not in report["fmax"]:
                raise EndpointError(f"clock {clock} is not in the report's Fmax section")
            periods[clock] = 1000.0 / report["fmax"][GLOBAL_PREFIX + clock]["constraint"]
        delays = RoutedDelays(args.sdf)
        arrival = propagate(delays, launch_points(delays))
        found, crossing = endpoints(delays, arrival)
        for clock in clocks:
            for row in found.get(clock, [])[:args.count]:
                describe(delays, arrival, row, clock)
        rows, compared, problems = agreement(report, found, clocks)
    except (BudgetError, EndpointError, KeyError, TypeError, ValueError) as error:
        message = f"endpoint_report: {error}"
        if args.out:
            with open(args.out, "w") as handle:
                handle.write(f"FAIL {message}\n\nResult: FAIL\n")
        print(message, file=sys.stderr)
        return 1

    text = write_report(args.out, found, clocks, periods, args.count, args.margin, rows, compared,
                        crossing, problems)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
