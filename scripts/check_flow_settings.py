#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_flow_settings.py  Device, placer and synthesis options of the flow
# ----------------------------------------------------------------------------
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

DEVICE    = {"--85k": None, "--package": "CABGA554", "--speed": "8"}
PLACERS   = {"place": "heap", "ooc": "static"}
ROUTE     = {"--router": ["router2"], "--tmg-ripup": [None]}
FORBIDDEN = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--force"]
LPF       = "constraints/sweep_detector.lpf"
SYNTH_OPTIONS = ["-nowidelut"]

# Make targets whose recipes are read, with the tool runs each must hold
STAGES = [
    ("synth", [], {"synth"}),
    ("pack",  [], {"pack"}),
    ("pnr",   ["SEED=1"], {"place"}),
    ("ooc",   ["UNIT=flow_settings_check", "FREQ=100"], {"synth", "ooc"}),
]

SEPARATORS = {";", "||", "&&", "|", "&", "(", ")", "{", "}", "};"}
KEYWORDS   = {"do", "then", "else", "elif", "if", "while", "until", "!"}


class SettingsError(Exception):
    pass


# ============================================================================
# Recipes
# ============================================================================
def dry_run(root, target, variables):
    environment = {k: v for k, v in os.environ.items()
                   if k not in ("NEXTPNR", "YOSYS", "MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(["make", "-n", "-B", "--no-print-directory", "-C", str(root),
                             target, *variables],
                            capture_output=True, text=True, env=environment, timeout=60)
    if result.returncode != 0:
        raise SettingsError(f"make -n {target} failed: {result.stderr.strip()[-400:]}")
    return result.stdout.replace("\\\n", " ")


def commands(text):
    """Split recipe text into simple commands, each a list of words."""
    result = []
    for line in text.splitlines():
        lexer = shlex.shlex(line, posix=True, punctuation_chars=";&|(){}<>")
        lexer.whitespace_split = True
        try:
            tokens = list(lexer)
        except ValueError as error:
            raise SettingsError(f"unparsed recipe line: {line.strip()[:120]} ({error})")
        current = []
        for token in tokens + [";"]:
            if token in SEPARATORS:
                words = strip_assignments(current)
                if words:
                    result.append(words)
                current = []
            else:
                current.append(token)
    return result


def strip_assignments(words):
    index = 0
    while index < len(words) and (words[index] in KEYWORDS or
                                  ("=" in words[index] and not words[index].startswith("-"))):
        index += 1
    return words[index:]


def unwrap(words):
    # A run under timeout is checked as the command it runs
    if words and Path(words[0]).name == "timeout":
        index = 1
        while index < len(words) and words[index].startswith("-"):
            index += 2 if words[index] in ("-k", "-s", "--kill-after", "--signal") else 1
        return words[index + 1:]
    return words


def options(words):
    found = {}
    for index, word in enumerate(words):
        if word.startswith("--"):
            value = None
            if index + 1 < len(words) and not words[index + 1].startswith("-"):
                value = words[index + 1]
            found.setdefault(word, []).append(value)
    return found


# ============================================================================
# Rules
# ============================================================================
def check_nextpnr(stage, words, problems):
    if Path(words[0]).name != "nextpnr-ecp5":
        problems.append(f"{stage}: place-and-route tool is {words[0]}, not nextpnr-ecp5")
    found = options(words)
    for option, value in DEVICE.items():
        if option not in found:
            problems.append(f"{stage}: nextpnr has no {option}")
        elif value is not None and found[option] != [value]:
            problems.append(f"{stage}: nextpnr {option} {found[option]}, must be {value}")
    sizes = [option for option in found
             if re.fullmatch(r"--(um5g-|um-)?\d+k", option)]
    if sizes != ["--85k"]:
        problems.append(f"{stage}: nextpnr device size {sizes}, must be only --85k")
    for option in FORBIDDEN:
        if option in found:
            problems.append(f"{stage}: nextpnr has {option}")
    kind = "pack" if "--pack-only" in found else "ooc" if "--out-of-context" in found else "place"
    if kind != "pack" and found.get("--placer") != [PLACERS[kind]]:
        problems.append(f"{stage}: nextpnr --placer {found.get('--placer')}, "
                        f"must be {PLACERS[kind]}")
    if kind == "place":
        for option, value in ROUTE.items():
            if found.get(option) != value:
                wanted = " ".join([option] + [item for item in value if item])
                problems.append(f"{stage}: nextpnr {option} {found.get(option)}, "
                                f"must be {wanted}")
    if kind != "ooc" and found.get("--lpf") != [LPF]:
        problems.append(f"{stage}: nextpnr --lpf {found.get('--lpf')}, must be {LPF}")
    return kind


def yosys_scripts(root, words):
    texts = []
    for index, word in enumerate(words[:-1]):
        if word in ("-s", "-c"):
            path = root / words[index + 1]
            if not path.is_file():
                raise SettingsError(f"yosys script {words[index + 1]} missing")
            texts.append((words[index + 1], path.read_text()))
        elif word == "-p":
            texts.append(("-p", words[index + 1]))
    return texts


def synth_commands(text):
    found = []
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        for statement in line.split(";"):
            words = statement.split()
            if words[:1] == ["yosys"]:
                words = words[1:]
            if words[:1] == ["synth_ecp5"]:
                found.append(words)
    return found


def check_stage(root, stage, variables, required):
    problems, kinds = [], []
    for words in commands(dry_run(root, stage, variables)):
        words = unwrap(words)
        if not words:
            continue
        name = Path(words[0]).name
        if name.startswith("nextpnr"):
            kinds.append((check_nextpnr(stage, words, problems), tuple(words)))
        elif name == "yosys":
            for source, text in yosys_scripts(root, words):
                for synth in synth_commands(text):
                    kinds.append(("synth", tuple(synth)))
                    for option in SYNTH_OPTIONS:
                        if option not in synth:
                            problems.append(f"{stage}: synth_ecp5 in {source} has no {option}")
    for kind in sorted(required - {kind for kind, _ in kinds}):
        problems.append(f"{stage}: no {kind} run found in the recipe")
    return problems, kinds


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(
        description="Check the nextpnr and yosys options that the Makefile recipes run")
    parser.add_argument("--root", default=str(ROOT), help="checkout holding the Makefile")
    args = parser.parse_args()
    root = Path(args.root).resolve()

    problems, runs = [], []
    try:
        for stage, variables, required in STAGES:
            found, kinds = check_stage(root, stage, variables, required)
            problems += found
            runs += kinds
    except (SettingsError, OSError, subprocess.TimeoutExpired) as error:
        print(f"check_flow_settings: {error}", file=sys.stderr)
        return 1
    for problem in problems:
        print(f"check_flow_settings: {problem}", file=sys.stderr)
    if problems:
        print(f"check_flow_settings: {len(problems)} problems", file=sys.stderr)
        return 1
    distinct = set(runs)
    synth = sum(kind == "synth" for kind, _ in distinct)
    print(f"check_flow_settings: {len(distinct) - synth} nextpnr and {synth} synth_ecp5 commands "
          f"in {len(STAGES)} stages as required")
    return 0


if __name__ == "__main__":
    sys.exit(main())
