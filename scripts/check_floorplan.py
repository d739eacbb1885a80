#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Stores, chains and quad-SPI pin paths placed
# ----------------------------------------------------------------------------
# The quad-SPI group is traced through the routed SDF, because some LUTs of
# the pin paths take their names from top-level nets and lie outside u_qspi.

import argparse
import sys

import io_budget

LEFT_LIMIT   = 37
RIGHT_LIMIT  = 87
MIN_BLOCKS   = 58
CENTRE_LEFT  = 63
CENTRE_RIGHT = 69
MIN_MULTS    = 66
MIN_QSPI     = 1

# The region bound in scripts/floorplan.py, columns then rows. A cell two
# tiles out on a pin path would take 0.61 ns of the smallest IO setup margin
# of 0.672 ns, so two tiles are allowed (Sweep Detector Specification,
# section 10.10.1).
QSPI_REGION  = (96, 78, 124, 94)
QSPI_PREFIX  = "u_qspi."
QSPI_CELLS   = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
QSPI_SLACK   = 2

# Sites fixed by the pins and the clock network, not by the placer
FIXED_CELLS  = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA")

QSPI_WHERE   = (f"columns {QSPI_REGION[0]} to {QSPI_REGION[2]}, rows {QSPI_REGION[1]} to "
                f"{QSPI_REGION[3]} or within {QSPI_SLACK} tiles")


# Columns plus rows, because a cell beyond a corner of the region adds
# routing in both directions
def qspi_distance(x, y):
    across = max(QSPI_REGION[0] - x, x - QSPI_REGION[2], 0)
    down = max(QSPI_REGION[1] - y, y - QSPI_REGION[3], 0)
    return across + down


GROUPS = (
    ("u_snip_a.", ("DP16KD",), "stream A store", lambda x, y: x <= LEFT_LIMIT,
     f"column {LEFT_LIMIT} or less", MIN_BLOCKS),
    ("u_snip_b.", ("DP16KD",), "stream B store", lambda x, y: x >= RIGHT_LIMIT,
     f"column {RIGHT_LIMIT} or more", MIN_BLOCKS),
    ("u_receive.u_dsp_a.", ("MULT18X18D",), "stream A chain", lambda x, y: x <= CENTRE_LEFT,
     f"column {CENTRE_LEFT} or less", MIN_MULTS),
    ("u_receive.u_dsp_b.", ("MULT18X18D",), "stream B chain", lambda x, y: x >= CENTRE_RIGHT,
     f"column {CENTRE_RIGHT} or more", MIN_MULTS),
)


def read_placement(path):
    sites = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            sites.append((fields[0], fields[1], int(fields[2]), int(fields[3])))
    return sites


def check(sites):
    lines, failed = [], False
    for prefix, kinds, label, inside, where, minimum in GROUPS:
        kind = "/".join(kinds)
        mine = [(name, x, y) for name, cell, x, y in sites
                if name.startswith(prefix) and cell in kinds]
        outside = [(name, x, y) for name, x, y in mine if not inside(x, y)]
        if not mine:
            lines.append(f"FAIL {label}: no {kind} under {prefix.rstrip('.')} placed")
            failed = True
            continue
        columns = sorted({x for _, x, _ in mine})
        result = "pass"
        if outside or len(mine) < minimum:
            result, failed = "FAIL", True
        lines.append(f"{result} {label}: {len(mine)} {kind} in columns {columns[0]} to "
                     f"{columns[-1]}, required {where} and at least {minimum}")
        for name, x, y in outside[:5]:
            lines.append(f"  {name} at X{x}/Y{y}")
    return failed, lines


# ============================================================================
# Quad-SPI pin paths
# ============================================================================
def pin_path_cells(sdf, log, lpf):
    """Cells from CS_n and IO[3:0] to the SCK register inputs, with their SDF types."""
    delays = io_budget.RoutedDelays(sdf)
    pins = io_budget.host_pins(io_budget.read_lines(log), io_budget.lpf_sites(lpf))
    arrivals = io_budget.sck_network(delays, pins[io_budget.SCK_PIN][0])[2]
    paths, _, problems = io_budget.pin_paths(delays, pins, arrivals)
    if problems:
        raise io_budget.BudgetError(problems[0] + (f" (and {len(problems) - 1} more)"
                                                   if len(problems) > 1 else ""))
    cells = set()
    for pin, found in paths.items():
        ends = {tuple(sink.rsplit(".", 1)) for sink, *_ in found}
        cells |= delays.path_cells((pins[pin][0], "O"), ends)
    return {cell: delays.types.get(cell) for cell in cells}


def check_qspi(sites, traced):
    label = "quad-SPI pin paths"
    placed = {name: (cell, x, y) for name, cell, x, y in sites}
    held = sorted(name for name, kind in traced.items() if kind not in FIXED_CELLS)
    absent = [name for name in held if name not in placed]
    if absent:
        return True, [f"FAIL {label}: {len(absent)} traced cells not in the placement dump"] + \
                     [f"  {name} ({traced[name]})" for name in absent[:5]]
    if len(held) < MIN_QSPI:
        return True, [f"FAIL {label}: no placed cell on a path from the pins to SCK"]

    # Pin-path cells, whatever their hierarchy
    mine = [(name, *placed[name][1:]) for name in held]
    columns = sorted({x for _, x, _ in mine})
    distance = {name: qspi_distance(x, y) for name, x, y in mine}
    outside = sorted([(name, x, y) for name, x, y in mine if distance[name] > QSPI_SLACK],
                     key=lambda site: -distance[site[0]])
    away = [name for name in held if distance[name]]
    foreign = [name for name in held if not name.startswith(QSPI_PREFIX)]
    failed = bool(outside)
    lines = [f"{'FAIL' if failed else 'pass'} {label}: {len(mine)} cells in columns "
             f"{columns[0]} to {columns[-1]}, required {QSPI_WHERE} and at least {MIN_QSPI}",
             f"  {len(away)} of them outside the region by at most "
             f"{max(distance.values())} tiles, {len(foreign)} outside "
             f"{QSPI_PREFIX.rstrip('.')}"]
    lines += [f"  {name} at X{x}/Y{y}" for name, x, y in outside[:5]]

    # Rest of u_qspi, timed by nextpnr on its own clocks
    rest = [(name, x, y) for name, cell, x, y in sites
            if name.startswith(QSPI_PREFIX) and cell in QSPI_CELLS and name not in traced]
    strays = [(qspi_distance(x, y), name, x, y) for name, x, y in rest if qspi_distance(x, y)]
    line = f"  {len(rest)} cells of {QSPI_PREFIX.rstrip('.')} off the pin paths, not held, " \
           f"{len(strays)} outside the region"
    if strays:
        farthest = max(strays)
        line += f" by at most {farthest[0]} tiles ({farthest[1]} at X{farthest[2]}/Y{farthest[3]})"
    return failed, lines + [line]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placement", required=True)
    parser.add_argument("--sdf", help="SDF of the routed design")
    parser.add_argument("--log", help="nextpnr log of the routed design")
    parser.add_argument("--lpf", help="constraint file with the quad-SPI pin sites")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        sites = read_placement(args.placement)
        failed, lines = check(sites)
    except (OSError, ValueError) as error:
        sites, failed, lines = None, True, [f"FAIL {error}"]

    if sites is not None:
        try:
            if not (args.sdf and args.log and args.lpf):
                raise io_budget.BudgetError("--sdf, --log and --lpf are needed to trace them")
            qspi_failed, qspi_lines = check_qspi(sites, pin_path_cells(args.sdf, args.log,
                                                                        args.lpf))
        except (io_budget.BudgetError, OSError, ValueError, KeyError, IndexError, TypeError) as error:
            qspi_failed, qspi_lines = True, [f"FAIL quad-SPI pin paths: {error}"]
        failed = failed or qspi_failed
        lines += qspi_lines

    text = "\n".join(["Floorplan"] + lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
