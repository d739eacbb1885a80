# ----------------------------------------------------------------------------
# test_synth_report.py  Cell counts and CHECK passes of a synthesis log
# ----------------------------------------------------------------------------

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT   = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "synth_report.py"
STAT   = "   1234 LUT4\n    567 TRELLIS_FF\n"

CLEAN_PASS = """3.5. Executing CHECK pass (checking for obvious problems).
Checking module top...
Found and reported 0 problems.
"""
DRIVER_PASS = """3.11. Executing CHECK pass (checking for obvious problems).
Checking module top...
Warning: multiple conflicting drivers for top.\\state:
    port Q[0] of cell $auto$ff (TRELLIS_FF)
    port Q[0] of cell $auto$ff (TRELLIS_FF)
Found and reported 1 problems.
"""


def run(tmp_path, log_text=None):
    stat = tmp_path / "stat.txt"
    stat.write_text(STAT)
    command = [sys.executable, str(SCRIPT), str(stat)]
    if log_text is not None:
        log = tmp_path / "synth.log"
        log.write_text(log_text)
        command += ["--log", str(log)]
    return subprocess.run(command, capture_output=True, text=True)


def test_counts_without_log(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0
    assert "LUT4" in result.stdout


def test_clean_checks_pass(tmp_path):
    result = run(tmp_path, CLEAN_PASS + CLEAN_PASS)
    assert result.returncode == 0, result.stderr
    assert "CHECK passes           2" in result.stdout


def test_conflicting_drivers_fail(tmp_path):
    result = run(tmp_path, CLEAN_PASS + DRIVER_PASS)
    assert result.returncode == 1
    assert "multiple conflicting drivers for top.\\state" in result.stderr


def test_log_without_check_pass_fails(tmp_path):
    result = run(tmp_path, "nothing here\n")
    assert result.returncode == 1
    assert "no CHECK pass" in result.stderr


def test_check_pass_without_count_fails(tmp_path):
    result = run(tmp_path, CLEAN_PASS + "4.1. Executing CHECK pass (checking for obvious problems).\n")
    assert result.returncode == 1


def test_missing_log_fails(tmp_path):
    stat = tmp_path / "stat.txt"
    stat.write_text(STAT)
    result = subprocess.run([sys.executable, str(SCRIPT), str(stat), "--log",
                             str(tmp_path / "absent.log")], capture_output=True, text=True)
    assert result.returncode == 1


def test_yosys_reports_two_drivers(tmp_path):
    # The real pass on a register assigned from two processes
    yosys = shutil.which("yosys")
    if yosys is None:
        pytest.fail("yosys not found")
    log = tmp_path / "synth.log"
    subprocess.run([yosys, "-q", "-l", str(log), "-p",
                    f"read_slang {ROOT / 'tests/cases/two_drivers.sv'} --top two_drivers; "
                    "synth_ecp5 -nowidelut -top two_drivers"], check=True, capture_output=True)
    (tmp_path / "stat.txt").write_text(STAT)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "stat.txt"), "--log",
                             str(log)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "two_drivers.\\state" in result.stderr
