#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_fourstate.py  Verdict and pin coverage of a four-state run
# ----------------------------------------------------------------------------
import argparse
import re
import sys

PORT_RE = re.compile(r"^\s*(input|output|inout)\b(.*)$")
NAME_RE = re.compile(r"(?:^|[\s\]])([A-Za-z_]\w*)\s*$")
TYPE_WORDS = {"logic", "wire", "reg", "var", "signed", "unsigned"}


def output_ports(path, module):
    """Output and inout port names from the ANSI header of the module."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    start = re.search(rf"\bmodule\s+{module}\b", text)
    if not start:
        raise ValueError(f"module {module} not found in {path}")
    header = text[start.end():]
    header = header[:header.index(");")]
    if "#(" in header:
        depth, cut = 0, None
        for index, char in enumerate(header):
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    cut = index
                    break
        header = header[cut + 1:]
    ports, direction = [], None
    for item in header.split(","):
        item = " ".join(item.replace("(", " ").split())
        if not item:
            continue
        if match := PORT_RE.match(item):
            direction, item = match.group(1), match.group(2)
        if direction is None:
            raise ValueError(f"port declaration not recognised: {item}")
        words = [word for word in re.sub(r"\[[^\]]*\]", " ", item).split() if word not in TYPE_WORDS]
        if len(words) != 1:
            raise ValueError(f"port declaration not recognised: {item}")
        if direction in ("output", "inout"):
            ports.append(words[0])
    if not ports:
        raise ValueError(f"module {module} has no output port")
    return ports


def main():
    parser = argparse.ArgumentParser(description="Check the log of a four-state run")
    parser.add_argument("--top", required=True, help="top-level RTL file")
    parser.add_argument("--module", default="sweep_detector_top")
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    problems = []
    try:
        ports = output_ports(args.top, args.module)
        lines = open(args.log, errors="replace").read().splitlines()
    except (OSError, ValueError) as error:
        print(f"check_fourstate: {error}", file=sys.stderr)
        return 1

    checked = {match.group(1) for line in lines
               if (match := re.match(r"^fourstate: pin (\w+) checked$", line))}
    for port in ports:
        if port not in checked:
            problems.append(f"output pin {port} of {args.module} is not checked")
    if not any(line == "fourstate: PASS" for line in lines):
        problems.append("no PASS verdict in the log")
    problems += [line for line in lines if line.startswith("fourstate: FAIL")]

    for problem in problems:
        print(f"check_fourstate: {problem}", file=sys.stderr)
    print(f"check_fourstate: {len(ports)} output pins, {len(checked & set(ports))} checked, "
          f"{'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
