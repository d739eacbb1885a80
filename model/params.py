# ----------------------------------------------------------------------------
# params.py  Shared constants read from the SystemVerilog package
# ----------------------------------------------------------------------------

import os
import re
from types import SimpleNamespace

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Other forms of the DC removal, for the measurement scripts only. The RTL
# builds the defaults. A constant of the same name in the package takes
# precedence.
MODEL_CONSTANTS = {
    "DC_ROUND":      1,     # mean rounded to nearest (0: rounded down)
    "DC_INTEGRATE":  1,     # state step S - m (0: (S << DC_SHIFT) - D, shifted)
    "DC_STEP_ROUND": 1,     # that shifted step rounded to nearest (0: rounded down)
}

_INT_LINE = re.compile(r"^\s*localparam\s+int\s+(\w+)\s*=\s*(-?\d+)\s*;\s*(//.*)?$")


def load_params(path="rtl/sweep_pkg.sv"):
    # A relative path is tried from the working directory, then from the repository root.
    if not os.path.isabs(path) and not os.path.exists(path):
        path = os.path.join(ROOT, path)
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not re.match(r"^\s*localparam\s+int\b", line):
                continue
            match = _INT_LINE.match(line)
            if match is None:
                raise ValueError(f"{path}:{number}: cannot parse constant line: {line.strip()}")
            name, value = match.group(1), int(match.group(2))
            if name in values:
                raise ValueError(f"{path}:{number}: constant {name} defined twice")
            values[name] = value
    if not values:
        raise ValueError(f"{path}: no 'localparam int' constants found")
    for name, value in MODEL_CONSTANTS.items():
        values.setdefault(name, value)
    return SimpleNamespace(**values)


PARAMS = load_params()
