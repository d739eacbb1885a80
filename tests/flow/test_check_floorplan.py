# ----------------------------------------------------------------------------
# test_check_floorplan.py  Snippet store floorplan check
# ----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT   = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_floorplan.py"


def run(tmp_path, lines):
    placement = tmp_path / "ebr.txt"
    placement.write_text("".join(line + "\n" for line in lines))
    return subprocess.run([sys.executable, str(SCRIPT), "--placement", str(placement)],
                          capture_output=True, text=True)


def stores(a_column=10, b_column=100, count=50):
    lines = [f"u_snip_a.lane{k} {a_column} 22" for k in range(count)]
    lines += [f"u_snip_b.lane{k} {b_column} 46" for k in range(count)]
    return lines + ["u_receive.ring 60 70"]


def test_both_sides_pass(tmp_path):
    result = run(tmp_path, stores())
    assert result.returncode == 0, result.stdout


def test_store_a_in_the_middle_fails(tmp_path):
    lines = stores()
    lines[3] = "u_snip_a.lane3 60 22"
    result = run(tmp_path, lines)
    assert result.returncode == 1
    assert "FAIL stream A" in result.stdout


def test_store_b_on_the_left_fails(tmp_path):
    result = run(tmp_path, stores(b_column=20))
    assert result.returncode == 1
    assert "FAIL stream B" in result.stdout


def test_too_few_blocks_fail(tmp_path):
    result = run(tmp_path, stores(count=40))
    assert result.returncode == 1


def test_missing_store_fails(tmp_path):
    result = run(tmp_path, [line for line in stores() if not line.startswith("u_snip_b")])
    assert result.returncode == 1
    assert "no block RAM" in result.stdout


def test_unparsed_line_fails(tmp_path):
    result = run(tmp_path, stores() + ["garbage"])
    assert result.returncode == 1


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--placement",
                             str(tmp_path / "absent.txt")], capture_output=True, text=True)
    assert result.returncode == 1
