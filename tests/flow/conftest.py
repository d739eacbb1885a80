# ----------------------------------------------------------------------------
# conftest.py  Shared fixtures of the flow tests
# ----------------------------------------------------------------------------
import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
LPF = ROOT / "constraints" / "sweep_detector.lpf"
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]


def run(command, cwd=ROOT, check=True, env=None):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, env=env)
    if check and result.returncode != 0:
        raise AssertionError(f"{' '.join(map(str, command))} failed:\n{result.stdout}\n{result.stderr}")
    return result


def require(tool):
    if shutil.which(tool) is None:
        raise AssertionError(f"tool {tool} is not installed")


@pytest.fixture(scope="session")
def probe_run(tmp_path_factory):
    """Synthesis, packing and place and route of the flow probe on the image pins."""
    for tool in ("yosys", "yosys-config", "nextpnr-ecp5", "ecppack", "rsvg-convert"):
        require(tool)
    folder = tmp_path_factory.mktemp("probe")
    cells = run(["yosys-config", "--datdir"]).stdout.strip() + "/ecp5/"
    sources = ["--allow-lib-module-redef", "-v", cells + "cells_bb.v",
               "-v", str(ROOT / "scripts" / "ecp5_io_cells.v"), "-v", cells + "cells_sim.v",
               str(ROOT / "rtl" / "sync_bits.sv"), str(ROOT / "rtl" / "reset_sync.sv"),
               str(ROOT / "rtl" / "reset_ctrl.sv"),
               str(ROOT / "rtl" / "clock_gen.sv"), str(ROOT / "rtl" / "lvds_rx_phy.sv"),
               str(ROOT / "tests" / "cases" / "flow_probe.sv")]
    env = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    run(["yosys", "-q", "-l", str(folder / "synth.log"), "-p",
         f"read_slang {' '.join(sources)} --top flow_probe; "
         f"synth_ecp5 -nowidelut -top flow_probe -json {folder / 'probe.json'}"], env=env)
    run(["nextpnr-ecp5", *DEVICE, "--json", str(folder / "probe.json"), "--lpf", str(LPF),
         "--pack-only", "-l", str(folder / "pack.log")])
    run(["nextpnr-ecp5", *DEVICE, "--json", str(folder / "probe.json"), "--lpf", str(LPF),
         "--placer", "static", "--seed", "1", "--report", str(folder / "report.json"),
         "--detailed-timing-report", "--sdf", str(folder / "probe.sdf"),
         "--placed-svg", str(folder / "placed.svg"), "--textcfg", str(folder / "probe.config"),
         "-l", str(folder / "pnr.log")])
    return folder
