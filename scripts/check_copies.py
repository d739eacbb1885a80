#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_copies.py  Kept register copies counted in the synthesized netlist
# ----------------------------------------------------------------------------
# After flattening, a register and every port it feeds are names of the same
# bits, and a register that synthesis merged into another keeps its name on
# the survivor's bits. Copies are therefore counted by the distinct
# TRELLIS_FF outputs behind the matched names, never by the names. Only the
# RTL's own names (those with an hdlname attribute) are matched, because the
# names that Yosys makes up for LUT and flop ports also hold flop outputs.
import argparse
import json
import re
import sys
from collections import defaultdict

FLOP = "TRELLIS_FF"


class CopiesError(Exception):
    pass


# ============================================================================
# List
# ============================================================================
def pattern_regex(pattern):
    """Regular expression of a pattern: '*' within one level, {a,b} either."""
    out, depth, index = [], 0, 0
    while index < len(pattern):
        char = pattern[index]
        if char == "*":
            out.append(r"[^.]*")
        elif char == "{":
            depth += 1
            out.append("(?:")
        elif char == "}":
            if depth == 0:
                raise CopiesError(f"'}}' without '{{' in {pattern}")
            depth -= 1
            out.append(")")
        elif char == "," and depth:
            out.append("|")
        elif char in ",#":
            raise CopiesError(f"'{char}' outside braces in {pattern}")
        else:
            out.append(re.escape(char))
        index += 1
    if depth:
        raise CopiesError(f"'{{' without '}}' in {pattern}")
    return re.compile("".join(out))


def read_list(path):
    """(line number, pattern, regex, flops) for every group of the list."""
    groups = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CopiesError(f"list {path}: {error.strerror}") from None
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[1].isdigit() or int(fields[1]) < 1:
            raise CopiesError(f"{path}:{number}: expected 'pattern flops', got {line.strip()!r}")
        try:
            regex = pattern_regex(fields[0])
        except CopiesError as error:
            raise CopiesError(f"{path}:{number}: {error}") from None
        groups.append((number, fields[0], regex, int(fields[1])))
    if not groups:
        raise CopiesError(f"list {path} has no group")
    return groups


# ============================================================================
# Netlist
# ============================================================================
def read_netlist(path):
    """RTL names with their bits, and the flop driving each flop output bit."""
    try:
        with open(path) as handle:
            design = json.load(handle)
    except OSError as error:
        raise CopiesError(f"netlist {path}: {error.strerror}") from None
    except json.JSONDecodeError as error:
        raise CopiesError(f"netlist {path} is not JSON: {error}") from None

    modules = design.get("modules", {}) if isinstance(design, dict) else {}
    tops = [module for module in modules.values()
            if str(module.get("attributes", {}).get("top", "0")).strip("0")]
    if len(tops) != 1:
        raise CopiesError(f"netlist {path} has {len(tops)} top modules, not one")
    top = tops[0]

    flops = {}
    for name, cell in top.get("cells", {}).items():
        if cell.get("type") == FLOP:
            for bit in cell.get("connections", {}).get("Q", []):
                flops[bit] = name
    if not flops:
        raise CopiesError(f"netlist {path} has no {FLOP}")
    names = {name: net["bits"] for name, net in top.get("netnames", {}).items()
             if "hdlname" in net.get("attributes", {})}
    if not names:
        raise CopiesError(f"netlist {path} has no name with an hdlname attribute")
    return names, flops


# ============================================================================
# Check
# ============================================================================
def check(groups, names, flops):
    rows, problems = [], []
    owner = {}
    for number, pattern, regex, expected in groups:
        matched = sorted(name for name in names if regex.fullmatch(name))
        behind = defaultdict(list)
        other = 0
        for name in matched:
            for offset, bit in enumerate(names[name]):
                if isinstance(bit, int) and bit in flops:
                    behind[flops[bit]].append(f"{name}[{offset}]" if len(names[name]) > 1 else name)
                else:
                    other += 1
        found = len(behind)
        result = "pass" if matched and found == expected else "FAIL"
        rows.append((number, expected, found, len(matched), other, result, pattern))

        if not matched:
            problems.append(f"line {number}: {pattern} matches no register of the netlist")
            continue
        if found < expected:
            shared = [bits for bits in behind.values() if len(bits) > 1]
            text = f"line {number}: {found} distinct flops behind {pattern}, {expected} listed"
            if shared:
                text += (f", merged: {len(shared)} flops carry several names, such as "
                         + " = ".join(shared[0][:4]))
            else:
                text += ", a copy is missing"
            problems.append(text)
        elif found > expected:
            problems.append(f"line {number}: {found} distinct flops behind {pattern}, only "
                            f"{expected} listed, so the list is out of date")

        # A flop behind two lines is one copy standing in for both
        for flop, bits in behind.items():
            if flop in owner and owner[flop][0] != number:
                first, first_bits = owner[flop]
                problems.append(f"lines {first} and {number}: merged, {first_bits[0]} and "
                                f"{bits[0]} are the same flop {flop}")
            owner.setdefault(flop, (number, bits))
    return rows, problems


def report(netlist, rows, problems):
    out = [f"Kept register copies in {netlist}",
           f"  {'Line':>4} {'Listed':>6} {'Found':>6} {'Names':>5} {'Other':>5}  Result  Pattern"]
    for number, expected, found, matched, other, result, pattern in rows:
        out.append(f"  {number:>4} {expected:>6} {found:>6} {matched:>5} {other:>5}  "
                   f"{result:<6}  {pattern}")
    out.append("  Found counts distinct flops, Other counts bits driven by no flop.")
    out += [f"PROBLEM: {problem}" for problem in problems]
    out.append("Result: " + ("FAIL" if problems else "PASS"))
    return out


def main():
    parser = argparse.ArgumentParser(description="Count kept register copies in a netlist")
    parser.add_argument("--netlist", required=True, help="Yosys JSON netlist")
    parser.add_argument("--list", required=True, help="groups, one 'pattern flops' per line")
    parser.add_argument("--out", help="file for the table, printed when not given")
    args = parser.parse_args()

    try:
        groups = read_list(args.list)
        names, flops = read_netlist(args.netlist)
        rows, problems = check(groups, names, flops)
        lines = report(args.netlist, rows, problems)
    except CopiesError as error:
        rows, problems = [], [str(error)]
        lines = [f"PROBLEM: {error}", "Result: FAIL"]

    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"check_copies: {len(rows)} groups, {'FAIL' if problems else 'PASS'}")
    else:
        sys.stdout.write(text)
    for problem in problems:
        print(f"check_copies: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
