# ----------------------------------------------------------------------------
# test_plant_faults.py  Line ranges of a restricted fault draw
# ----------------------------------------------------------------------------
import sys

import pytest

from conftest import ROOT, run

sys.path.insert(0, str(ROOT / "scripts"))

import plant_faults                      # noqa: E402

SCRIPT = ROOT / "scripts" / "plant_faults.py"


def test_line_numbers():
    assert plant_faults.line_numbers("4-6,9") == {4, 5, 6, 9}
    assert plant_faults.line_numbers(" 12 - 12 ") == {12}


@pytest.mark.parametrize("text", ["5x", "6-4", "0-3", "", "3-"])
def test_line_numbers_refused(text):
    with pytest.raises(SystemExit):
        plant_faults.line_numbers(text)


def draw(*extra):
    return run([sys.executable, str(SCRIPT), "draw", "--seed", "1", "--dry-run", *extra],
               check=False)


def test_lines_need_a_file():
    result = draw("--lines", "5-9")
    assert result.returncode != 0
    assert "--lines needs --file" in result.stderr


def test_lines_without_code_are_refused():
    result = draw("--file", "rtl/capture.sv", "--lines", "1-3")
    assert result.returncode != 0
    assert "no operator applies" in result.stderr


def test_lines_past_the_end_are_refused():
    result = draw("--file", "rtl/host_calibration.sv", "--lines", "70-900")
    assert result.returncode != 0
    assert "goes past line" in result.stderr
