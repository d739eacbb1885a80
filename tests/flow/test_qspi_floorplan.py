# ----------------------------------------------------------------------------
# test_qspi_floorplan.py  Quad-SPI pin paths traced and held
# ----------------------------------------------------------------------------

import re
import subprocess
import sys

import pytest

from conftest import LPF, ROOT
from test_check_floorplan import PIN_PATH_CELLS, SCRIPT, stores
from test_io_budget import SDF, good_log

SPEC = ROOT / "doc" / "specification.rst"

# Region and allowance as the specification gives them
CLOSURE = SPEC.read_text().split("10.10 Floorplan and clock closure", 1)[1].split("\n11 ", 1)[0]
LEFT, RIGHT, TOP, BOTTOM = map(int, re.search(
    r"region beside bank 4 \(columns (\d+) to (\d+), rows (\d+) to (\d+)\)",
    CLOSURE.replace("\n", " ")).groups())
ALLOWANCE = int(re.search(r"^allowance outside the region\s.*?\s(\d+)\s+tiles\s",
                          CLOSURE, re.M).group(1))

CENTRE = ((LEFT + RIGHT) // 2, (TOP + BOTTOM) // 2)
TOP_LUT = "io_in_LUT4_B"
PHASE = "u_qspi.phase_TRELLIS_FF_Q"
RELEASE = "u_qspi.release_LUT4_Z"
DESELECT = "u_qspi.u_sync_deselect.stage[0]_TRELLIS_FF_Q"


def sdf_name(name):
    return re.sub(r"([\\$\[\]:])", r"\\\1", name)


def rewire(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


def place(lines, name, x, y):
    kind = {line.split()[0]: line.split()[1] for line in lines}[name]
    return [line for line in lines if line.split()[0] != name] + [f"{name} {kind} {x} {y}"]


def floorplan(tmp_path, lines=None, sdf=None, log=None, lpf=None, absent=(), omitted=()):
    files = {"placement": "".join(line + "\n" for line in (lines or stores())),
             "sdf": SDF.read_text() if sdf is None else sdf,
             "log": good_log() if log is None else log,
             "lpf": LPF.read_text() if lpf is None else lpf}
    arguments = [sys.executable, str(SCRIPT)]
    for option, text in files.items():
        path = tmp_path / f"run.{option}"
        if option not in absent:
            path.write_text(text)
        if option not in omitted:
            arguments += [f"--{option}", str(path)]
    result = subprocess.run(arguments, capture_output=True, text=True)
    return result.returncode, result.stdout


def verdict(output):
    """The quad-SPI result line, after checking that no other group failed."""
    failures = [line for line in output.splitlines() if line.startswith("FAIL")]
    assert all(line.startswith("FAIL quad-SPI pin paths") for line in failures), output
    return next(line for line in output.splitlines() if " quad-SPI pin paths" in line)


# ============================================================================
# Allowance
# ============================================================================
def outside(side, tiles):
    """A site the given number of tiles left of or above the region."""
    if side == "left":
        return LEFT - tiles, CENTRE[1]
    return CENTRE[0], TOP - tiles


@pytest.mark.parametrize("side", ["left", "above"])
@pytest.mark.parametrize("name", [TOP_LUT, PHASE])
def test_pin_path_cell_at_the_allowance_passes(tmp_path, name, side):
    status, output = floorplan(tmp_path, place(stores(), name, *outside(side, ALLOWANCE)))
    assert status == 0, output
    assert verdict(output).startswith("pass")


@pytest.mark.parametrize("side", ["left", "above"])
@pytest.mark.parametrize("name", [TOP_LUT, PHASE])
def test_pin_path_cell_past_the_allowance_fails(tmp_path, name, side):
    x, y = outside(side, ALLOWANCE + 1)
    status, output = floorplan(tmp_path, place(stores(), name, x, y))
    assert status == 1
    assert verdict(output).startswith("FAIL")
    assert f"{name} at X{x}/Y{y}" in output


@pytest.mark.parametrize("left, up, status", [(1, 1, 0), (2, 1, 1), (1, 2, 1)],
                         ids=["one-one", "two-one", "one-two"])
def test_pin_path_cell_beyond_a_corner_counts_columns_and_rows(tmp_path, left, up, status):
    # a corner site adds routing along both the columns and the rows
    x, y = LEFT - left, TOP - up
    result, output = floorplan(tmp_path, place(stores(), TOP_LUT, x, y))
    assert result == status, output


def test_distributed_ram_on_a_pin_path_is_held(tmp_path):
    sdf = rewire(SDF.read_text(), f'(CELLTYPE "TRELLIS_COMB")\n    (INSTANCE {TOP_LUT})',
                 f'(CELLTYPE "TRELLIS_RAMW")\n    (INSTANCE {TOP_LUT})')
    lines = [line.replace("TRELLIS_COMB", "TRELLIS_RAMW") if line.startswith(TOP_LUT) else line
             for line in stores()]
    x, y = outside("left", ALLOWANCE + 1)
    status, output = floorplan(tmp_path, place(lines, TOP_LUT, x, y), sdf=sdf)
    assert status == 1
    assert f"{TOP_LUT} at X{x}/Y{y}" in output


# ============================================================================
# Cells that are not held
# ============================================================================
# The release LUT lies behind an SCK register, and the deselect synchronizer
# is reached from CS_n but clocked by clk_bus, so neither is on a pin path.
def test_qspi_cells_off_the_pin_paths_are_reported_only(tmp_path):
    lines = stores() + [f"{RELEASE} TRELLIS_COMB {LEFT - 10} {CENTRE[1]}",
                        f"{DESELECT} TRELLIS_FF {CENTRE[0]} {TOP - 7}"]
    status, output = floorplan(tmp_path, lines)
    assert status == 0, output
    assert verdict(output).startswith("pass")
    report = next(line for line in output.splitlines() if "off the pin paths" in line)
    held = {line.split()[0] for line in PIN_PATH_CELLS}
    off_path = sum(1 for line in lines if line.startswith("u_qspi.") and line.split()[0] not in held
                   and line.split()[1] in ("TRELLIS_COMB", "TRELLIS_FF"))
    assert re.search(rf"\b{off_path} cells\b", report), report
    assert "2 outside the region" in report
    assert "10 tiles" in report and RELEASE in report


CHIP_SELECT_ROUTE = ("        (INTERCONNECT qspi_cs_n\\$tr_io/O u_qspi.phase_TRELLIS_FF_Q/LSR "
                     "(1504:1604:1704) (1504:1604:1704))\n")
GLOBAL_ROUTE = ("        (INTERCONNECT qspi_cs_n\\$tr_io/O \\$gbuf\\$qspi_cs_n/CLKI "
                "(1004:1104:1204) (1004:1104:1204))\n"
                "        (INTERCONNECT \\$gbuf\\$qspi_cs_n/CLKO u_qspi.phase_TRELLIS_FF_Q/LSR "
                "(400:450:500) (400:450:500))\n")
GLOBAL_CELL = ('  (CELL\n    (CELLTYPE "DCCA")\n    (INSTANCE \\$gbuf\\$qspi_cs_n)\n    (DELAY\n'
               '      (ABSOLUTE\n        (IOPATH CLKI CLKO (0:0:0) (0:0:0))\n      )\n    )\n'
               '    )\n')


def chip_select_on_a_global():
    sdf = rewire(SDF.read_text(), CHIP_SELECT_ROUTE, GLOBAL_ROUTE)
    return sdf[:sdf.rindex(")")] + GLOBAL_CELL + ")\n"


# The dump lists no I/O cell or buffer, and sites far from the region must
# not count either.
@pytest.mark.parametrize("extra", [[], ["$gbuf$qspi_cs_n DCCA 63 47",
                                        "qspi_cs_n$tr_io TRELLIS_IO 20 0",
                                        "g_qspi_io[1].u_buffer TRELLIS_IO 20 0",
                                        "g_qspi_io[0].u_buffer$IOL SIOLOGIC 20 0"]],
                         ids=["unlisted", "far"])
def test_io_cells_and_global_buffer_are_not_held(tmp_path, extra):
    status, output = floorplan(tmp_path, stores() + extra, sdf=chip_select_on_a_global())
    assert status == 0, output
    assert verdict(output).startswith("pass")


def test_register_behind_a_global_buffer_is_held(tmp_path):
    x, y = outside("above", ALLOWANCE + 1)
    status, output = floorplan(tmp_path, place(stores(), PHASE, x, y),
                               sdf=chip_select_on_a_global())
    assert status == 1
    assert f"{PHASE} at X{x}/Y{y}" in output


# ============================================================================
# Escaped names
# ============================================================================
ESCAPED = "$abc$8123$lut:qspi_io_in[1]\\b"


def escaped_case(x, y):
    lines = [f"{ESCAPED} TRELLIS_COMB {x} {y}" if line.startswith(TOP_LUT + " ") else line
             for line in stores()]
    return lines, SDF.read_text().replace(TOP_LUT, sdf_name(ESCAPED))


def test_escaped_cell_found_in_the_dump(tmp_path):
    lines, sdf = escaped_case(*CENTRE)
    status, output = floorplan(tmp_path, lines, sdf=sdf)
    assert status == 0, output
    assert verdict(output).startswith("pass")


def test_escaped_cell_past_the_allowance_fails(tmp_path):
    x, y = outside("left", ALLOWANCE + 1)
    lines, sdf = escaped_case(x, y)
    status, output = floorplan(tmp_path, lines, sdf=sdf)
    assert status == 1
    assert f"{ESCAPED} at X{x}/Y{y}" in output


# ============================================================================
# Inputs the check cannot use
# ============================================================================
@pytest.mark.parametrize("option", ["sdf", "log", "lpf"])
def test_missing_file_fails(tmp_path, option):
    status, output = floorplan(tmp_path, absent=(option,))
    assert status == 1
    line = verdict(output)
    assert line.startswith("FAIL") and f"run.{option}" in line and "missing" in line


@pytest.mark.parametrize("option", ["sdf", "log", "lpf"])
def test_file_not_given_fails(tmp_path, option):
    status, output = floorplan(tmp_path, omitted=(option,))
    assert status == 1
    line = verdict(output)
    assert line.startswith("FAIL") and f"--{option}" in line


IO3_ROUTE = ("        (INTERCONNECT g_qspi_io\\[3\\].u_buffer/O u_qspi.address_TRELLIS_FF_Q_3/M "
             "(1489:1616:1743) (1489:1616:1743))\n")


def test_malformed_sdf_line_fails(tmp_path):
    sdf = rewire(SDF.read_text(), IO3_ROUTE, IO3_ROUTE.replace("(1489:1616:1743) (", "(1489:1616) ("))
    status, output = floorplan(tmp_path, sdf=sdf)
    assert status == 1
    line = verdict(output)
    assert line.startswith("FAIL") and "(1489:1616)" in line


@pytest.mark.parametrize("foreign", ["routing lost here",
                                     f"(PORT {TOP_LUT}/A (2000:2000:2000) (2000:2000:2000))"],
                         ids=["text", "port delay"])
def test_unrecognised_sdf_line_fails(tmp_path, foreign):
    sdf = rewire(SDF.read_text(), IO3_ROUTE, IO3_ROUTE + f"        {foreign}\n")
    status, output = floorplan(tmp_path, sdf=sdf)
    assert status == 1
    assert verdict(output).startswith("FAIL")


@pytest.mark.parametrize("pin", ["qspi_cs_n", "qspi_io[2]"], ids=["cs_n", "io2"])
def test_pin_missing_from_the_constraint_file_fails(tmp_path, pin):
    lpf = [line for line in LPF.read_text().splitlines(True)
           if not line.startswith(f'LOCATE COMP "{pin}" ')]
    status, output = floorplan(tmp_path, lpf="".join(lpf))
    assert status == 1
    line = verdict(output)
    assert line.startswith("FAIL") and pin in line


@pytest.mark.parametrize("pin, dropped", [
    ("qspi_cs_n", "Info: pin 'qspi_cs_n$tr_io' constrained"),
    ("qspi_io[2]", "Info: pin 'g_qspi_io[2].u_buffer' constrained"),
    ("qspi_io[2]", "Info: qspi_io[2] feeds TRELLIS_IO g_qspi_io[2].u_buffer")],
    ids=["cs_n site", "io2 site", "io2 cell"])
def test_pin_missing_from_the_log_fails(tmp_path, pin, dropped):
    status, output = floorplan(tmp_path, log=rewire(good_log(), dropped, "Info: dropped"))
    assert status == 1
    line = verdict(output)
    assert line.startswith("FAIL") and pin in line


# ============================================================================
# Traces that fail
# ============================================================================
@pytest.mark.parametrize("old, new, cell", [
    ("        (IOPATH B F (153:166:180) (153:166:180))\n", "", f"{TOP_LUT}.B"),
    ("g_qspi_io\\[2\\].u_buffer/O u_qspi.address_TRELLIS_FF_Q_2/M",
     "g_qspi_io\\[2\\].u_buffer/O u_qspi.unknown_LUT4_Z/A", "u_qspi.unknown_LUT4_Z.A")],
    ids=["no arc", "unknown cell"])
def test_path_the_trace_cannot_follow_fails(tmp_path, old, new, cell):
    status, output = floorplan(tmp_path, sdf=rewire(SDF.read_text(), old, new))
    assert status == 1
    line = verdict(output)
    assert line.startswith("FAIL") and cell in line


@pytest.mark.parametrize("new", ["", IO3_ROUTE.replace("u_qspi.address_TRELLIS_FF_Q_3/M",
                                                       "u_qspi.u_sync_deselect.stage\\[0\\]_"
                                                       "TRELLIS_FF_Q/M")],
                         ids=["unrouted", "clk_bus register"])
def test_pin_reaching_no_sck_register_fails(tmp_path, new):
    status, output = floorplan(tmp_path, sdf=rewire(SDF.read_text(), IO3_ROUTE, new))
    assert status == 1
    line = verdict(output)
    assert line.startswith("FAIL") and "qspi_io[3]" in line


# Every pin is routed straight into its I/O register, so each pin still
# reaches SCK but no held cell lies on the way.
def test_trace_without_a_cell_fails(tmp_path):
    fabric = re.compile(r" +\(INTERCONNECT (g_qspi_io\\\[\d\\\]\.u_buffer/O|"
                        r"qspi_cs_n\\\$tr_io/O u_qspi)")
    lines = [line for line in SDF.read_text().splitlines(True) if not fabric.match(line)]
    assert len(SDF.read_text().splitlines()) - len(lines) == 7
    registers = [f"        (INTERCONNECT g_qspi_io\\[{bit}\\].u_buffer/O g_qspi_io\\[{bit}\\]"
                 f".u_buffer\\$IOL/LSR (900:900:900) (900:900:900))\n" for bit in range(4)]
    start = next(index for index, line in enumerate(lines) if "INTERCONNECT qspi_cs_n" in line)
    status, output = floorplan(tmp_path, sdf="".join(lines[:start] + registers + lines[start:]))
    assert status == 1
    line = verdict(output)
    assert line.startswith("FAIL") and "cell" in line and "not understood" not in line


@pytest.mark.parametrize("cell", [TOP_LUT, PHASE, "u_qspi.address_TRELLIS_FF_Q_2"])
def test_traced_cell_missing_from_the_dump_fails(tmp_path, cell):
    status, output = floorplan(tmp_path, [line for line in stores()
                                          if not line.startswith(cell + " ")])
    assert status == 1
    assert verdict(output).startswith("FAIL")
    assert re.search(rf"^  {re.escape(cell)}\b", output, re.M), output
