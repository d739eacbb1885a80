#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Stores and multipliers on their stream's side
# ----------------------------------------------------------------------------
# Usage: check_floorplan.py --placement FILE [--out FILE]
#
# Reads the "name type x y" lines of scripts/placement_dump.py. Every block
# RAM of a snippet store and every multiplier of a receive chain must lie on
# its stream's side of the die, every logic cell of the quad-SPI target
# must lie in its region beside bank 4 or within QSPI_SLACK tiles of it, and
# each group must have at least its minimum count. A missing file, an
# unparsed line or an empty group fails.

import argparse
import sys

LEFT_LIMIT   = 37
RIGHT_LIMIT  = 87
MIN_BLOCKS   = 58
CENTRE_LEFT  = 63
CENTRE_RIGHT = 69
MIN_MULTS    = 66
MIN_QSPI     = 1

# The region bound in scripts/floorplan.py, columns then rows. HeAP leaves a
# few cells of the clk_bus side, which synthesis merges with the register bus
# across the boundary, outside it. A cell three tiles out on a pin path would
# take 0.91 ns of the smallest IO setup margin of 1.099 ns, so three tiles
# are allowed (Sweep Detector Specification, section 10.10.1).
QSPI_REGION  = (96, 78, 124, 94)
QSPI_CELLS   = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
QSPI_SLACK   = 3


def qspi_distance(x, y):
    across = max(QSPI_REGION[0] - x, x - QSPI_REGION[2], 0)
    down = max(QSPI_REGION[1] - y, y - QSPI_REGION[3], 0)
    return max(across, down)


def in_qspi_region(x, y):
    return qspi_distance(x, y) <= QSPI_SLACK


GROUPS = (
    ("u_snip_a.", ("DP16KD",), "stream A store", lambda x, y: x <= LEFT_LIMIT,
     f"column {LEFT_LIMIT} or less", MIN_BLOCKS),
    ("u_snip_b.", ("DP16KD",), "stream B store", lambda x, y: x >= RIGHT_LIMIT,
     f"column {RIGHT_LIMIT} or more", MIN_BLOCKS),
    ("u_receive.u_dsp_a.", ("MULT18X18D",), "stream A chain", lambda x, y: x <= CENTRE_LEFT,
     f"column {CENTRE_LEFT} or less", MIN_MULTS),
    ("u_receive.u_dsp_b.", ("MULT18X18D",), "stream B chain", lambda x, y: x >= CENTRE_RIGHT,
     f"column {CENTRE_RIGHT} or more", MIN_MULTS),
    ("u_qspi.", QSPI_CELLS, "quad-SPI target", in_qspi_region,
     f"columns {QSPI_REGION[0]} to {QSPI_REGION[2]}, rows {QSPI_REGION[1]} to {QSPI_REGION[3]} "
     f"or within {QSPI_SLACK} tiles", MIN_QSPI),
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
        if prefix == "u_qspi.":
            near = [(name, x, y) for name, x, y in mine if 0 < qspi_distance(x, y) <= QSPI_SLACK]
            lines.append(f"  {len(near)} of them outside the region by at most "
                         f"{max((qspi_distance(x, y) for _, x, y in near), default=0)} tiles")
        for name, x, y in outside[:5]:
            lines.append(f"  {name} at X{x}/Y{y}")
    return failed, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placement", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        failed, lines = check(read_placement(args.placement))
    except (OSError, ValueError) as error:
        failed, lines = True, [f"FAIL {error}"]
    text = "\n".join(["Floorplan"] + lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
