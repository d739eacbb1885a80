#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Snippet store block RAMs on their stream's side
# ----------------------------------------------------------------------------
# Usage: check_floorplan.py --placement FILE [--out FILE]
#
# Reads the "name x y" lines of scripts/placement_dump.py. Every block RAM of
# the stream A snippet store must lie left of column LEFT_LIMIT and every one
# of stream B right of RIGHT_LIMIT, and each store must have at least
# MIN_BLOCKS of them. A missing file, an unparsed line or a store without
# block RAMs fails.

import argparse
import sys

LEFT_LIMIT  = 37
RIGHT_LIMIT = 87
MIN_BLOCKS  = 48

STORES = (
    ("u_snip_a.", "stream A", lambda x: x <= LEFT_LIMIT, f"column {LEFT_LIMIT} or less"),
    ("u_snip_b.", "stream B", lambda x: x >= RIGHT_LIMIT, f"column {RIGHT_LIMIT} or more"),
)


def read_placement(path):
    sites = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            sites.append((fields[0], int(fields[1]), int(fields[2])))
    return sites


def check(sites):
    lines, failed = [], False
    for prefix, label, inside, where in STORES:
        mine = [(name, x, y) for name, x, y in sites if name.startswith(prefix)]
        outside = [(name, x, y) for name, x, y in mine if not inside(x)]
        if not mine:
            lines.append(f"FAIL {label}: no block RAM of {prefix.rstrip('.')} placed")
            failed = True
            continue
        columns = sorted({x for _, x, _ in mine})
        result = "pass"
        if outside or len(mine) < MIN_BLOCKS:
            result, failed = "FAIL", True
        lines.append(f"{result} {label}: {len(mine)} block RAMs in columns {columns[0]} to "
                     f"{columns[-1]}, required {where} and at least {MIN_BLOCKS}")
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
    text = "\n".join(["Snippet store floorplan"] + lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
