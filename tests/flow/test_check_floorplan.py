# ----------------------------------------------------------------------------
# test_check_floorplan.py  Store and multiplier floorplan check
# ----------------------------------------------------------------------------

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT   = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_floorplan.py"

sys.path.insert(0, str(ROOT / "scripts"))
from check_floorplan import QSPI_SLACK  # noqa: E402
from conftest import LPF  # noqa: E402
from test_io_budget import SDF, good_log  # noqa: E402

# Logic cells on the pin paths of the routed case, one of them outside u_qspi
PIN_PATH_CELLS = ["io_in_LUT4_B TRELLIS_COMB 110 86"] + \
                 [f"u_qspi.{name} TRELLIS_FF 124 94" for name in
                  ("shift_TRELLIS_FF_Q", "address_TRELLIS_FF_Q_1", "address_TRELLIS_FF_Q_2",
                   "address_TRELLIS_FF_Q_3", "phase_TRELLIS_FF_Q")]


def run(tmp_path, lines):
    placement = tmp_path / "ebr.txt"
    placement.write_text("".join(line + "\n" for line in lines))
    (tmp_path / "pnr.log").write_text(good_log())
    return subprocess.run([sys.executable, str(SCRIPT), "--placement", str(placement),
                           "--sdf", str(SDF), "--log", str(tmp_path / "pnr.log"),
                           "--lpf", str(LPF)], capture_output=True, text=True)


def stores(a_column=10, b_column=100, count=58, chain_a=30, chain_b=90, mults=66):
    lines = [f"u_snip_a.lane{k} DP16KD {a_column} 22" for k in range(count)]
    lines += [f"u_snip_b.lane{k} DP16KD {b_column} 46" for k in range(count)]
    lines += [f"u_receive.u_dsp_a.mult{k} MULT18X18D {chain_a} 34" for k in range(mults)]
    lines += [f"u_receive.u_dsp_b.mult{k} MULT18X18D {chain_b} 58" for k in range(mults)]
    lines += [f"u_qspi.cell{k} TRELLIS_COMB {100 + k % 20} {80 + k % 10}" for k in range(40)]
    lines += [f"u_qspi.flop{k} TRELLIS_FF 124 94" for k in range(4)] + PIN_PATH_CELLS
    return lines + ["u_receive.ring DP16KD 60 70", "u_receive.u_dsp_a.ring DP16KD 100 70",
                    "u_qspi.io0 TRELLIS_IO 126 95"]


def test_both_sides_pass(tmp_path):
    result = run(tmp_path, stores())
    assert result.returncode == 0, result.stdout


def test_store_a_in_the_middle_fails(tmp_path):
    lines = stores()
    lines[3] = "u_snip_a.lane3 DP16KD 60 22"
    result = run(tmp_path, lines)
    assert result.returncode == 1
    assert "FAIL stream A" in result.stdout


def test_store_b_on_the_left_fails(tmp_path):
    result = run(tmp_path, stores(b_column=20))
    assert result.returncode == 1
    assert "FAIL stream B" in result.stdout


def test_too_few_blocks_fail(tmp_path):
    result = run(tmp_path, stores(count=57))
    assert result.returncode == 1


def test_missing_store_fails(tmp_path):
    result = run(tmp_path, [line for line in stores() if not line.startswith("u_snip_b")])
    assert result.returncode == 1
    assert "no DP16KD" in result.stdout


def test_unparsed_line_fails(tmp_path):
    result = run(tmp_path, stores() + ["garbage"])
    assert result.returncode == 1


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--placement",
                             str(tmp_path / "absent.txt")], capture_output=True, text=True)
    assert result.returncode == 1


def test_chain_a_multiplier_on_the_right_fails(tmp_path):
    lines = stores()
    lines[120] = "u_receive.u_dsp_a.mult20 MULT18X18D 70 34"
    result = run(tmp_path, lines)
    assert result.returncode == 1
    assert "FAIL stream A chain" in result.stdout


def test_chain_b_on_the_left_fails(tmp_path):
    result = run(tmp_path, stores(chain_b=50))
    assert result.returncode == 1
    assert "FAIL stream B chain" in result.stdout


def test_missing_multipliers_fail(tmp_path):
    result = run(tmp_path, stores(mults=60))
    assert result.returncode == 1


def test_old_three_field_line_fails(tmp_path):
    result = run(tmp_path, stores() + ["u_snip_a.extra 10 22"])
    assert result.returncode == 1


def test_qspi_cell_outside_region_fails(tmp_path):
    lines = stores()
    index = lines.index("io_in_LUT4_B TRELLIS_COMB 110 86")
    lines[index] = "io_in_LUT4_B TRELLIS_COMB 105 70"
    result = run(tmp_path, lines)
    assert result.returncode == 1
    assert "FAIL quad-SPI pin paths" in result.stdout
    assert "io_in_LUT4_B" in result.stdout


def test_qspi_flop_left_of_region_fails(tmp_path):
    lines = stores()
    lines = [line.replace("TRELLIS_FF 124 94", "TRELLIS_FF 91 94") for line in lines]
    result = run(tmp_path, lines)
    assert result.returncode == 1


def test_qspi_cells_just_inside_the_allowance_pass(tmp_path):
    # one tile left of the region and one above it, two tiles in all
    lines = [line.replace("TRELLIS_FF 124 94", "TRELLIS_FF 95 77") for line in stores()]
    result = run(tmp_path, lines)
    assert result.returncode == 0, result.stdout
    assert "5 of them outside the region by at most 2 tiles" in result.stdout


@pytest.mark.parametrize("x, y", [(93, 85), (100, 75), (93, 75)])
def test_qspi_cell_just_outside_the_allowance_fails(tmp_path, x, y):
    lines = stores()
    index = lines.index("io_in_LUT4_B TRELLIS_COMB 110 86")
    lines[index] = f"io_in_LUT4_B TRELLIS_COMB {x} {y}"
    result = run(tmp_path, lines)
    assert result.returncode == 1
    assert f"io_in_LUT4_B at X{x}/Y{y}" in result.stdout


def test_allowance_is_the_specification_figure():
    text = (ROOT / "doc" / "specification.rst").read_text()
    section = text.split("10.10.1 Quad-SPI region allowance", 1)[1].split("\n11 ", 1)[0]
    found = re.findall(r"^allowance outside the region\s.*?\s(\d+)\s+tiles\s", section, re.M)
    assert found == [str(QSPI_SLACK)]


def test_missing_qspi_cells_fail(tmp_path):
    result = run(tmp_path, [line for line in stores() if not line.startswith("u_qspi.")])
    assert result.returncode == 1
    assert "traced cells not in the placement dump" in result.stdout
