# ----------------------------------------------------------------------------
# test_io_budget.py  External interface budgets on doctored runs
# ----------------------------------------------------------------------------
import json
import re
import shutil
import sys
from pathlib import Path

import pytest

from conftest import LPF, ROOT, require, run

SCRIPT = ROOT / "scripts" / "io_budget.py"
SDF = ROOT / "tests" / "cases" / "qspi_routed.sdf"
SPEC = ROOT / "doc" / "specification.rst"
PACKAGE = ROOT / "rtl" / "sweep_pkg.sv"

PINS = [f"bs_sector[{bit}]" for bit in range(8)] + [f"bs_snr[{bit}]" for bit in range(8)] \
       + ["bs_strobe"]

# Worst pin to SCK path of the SDF: IO0 through one LUT into an address bit
IO0_PATH = [("g_qspi_io[0].u_buffer", "O", "io_in_LUT4_B", "A", 1.754),
            ("io_in_LUT4_B", "A", "io_in_LUT4_B", "F", 0.180),
            ("io_in_LUT4_B", "F", "u_qspi.address_TRELLIS_FF_Q_1", "DI", 0.650)]


# The arcs of the Project Trellis ECP5 timing database, speed grade 8, that
# the figure tables cite, in ps as the database gives them
DATABASE = {
    "PIO:IOTYPE=LVCMOS18": [
        {"type": "IOPath", "from_pin": "PAD", "to_pin": "PADDI",
         "rising": [1145, 1191, 1237], "falling": [1145, 1191, 1237]},
        {"type": "IOPath", "from_pin": "PADDO", "to_pin": "PAD",
         "rising": [1441, 1587, 1734], "falling": [1441, 1587, 1734]},
        {"type": "IOPath", "from_pin": "PADDT", "to_pin": "PAD",
         "rising": [1750, 1888, 2027], "falling": [1750, 1888, 2027]}],
    "IOLOGIC:MODE=OREG": [
        {"type": "IOPath", "from_pin": "CLK", "to_pin": "IOLDO",
         "rising": [1018, 1018, 1018], "falling": [1018, 1018, 1018]}],
    "IOLOGIC:MODE=TSREG": [
        {"type": "IOPath", "from_pin": "CLK", "to_pin": "IOLTO",
         "rising": [763, 763, 763], "falling": [763, 763, 763]}],
    "IOLOGIC:MODE=IDDRX2F": [
        {"type": "SetupHold", "pin": "DI", "clock": ["posedge", "ECLK"],
         "setup": [284, 284, 284], "hold": [98, 98, 98]}],
}


def installed_database():
    require("ecppack")
    root = Path(shutil.which("ecppack")).resolve().parent.parent
    return root / "share" / "trellis" / "database" / "ECP5" / "timing" / "speed_8" / "cells.json"


def register(pin):
    name = pin.split("[")[0]
    return f"u_sys.u_beam.{name}_TRELLIS_FF_Q_{PINS.index(pin)}"


def good_log():
    lines = []
    for index, pin in enumerate(PINS):
        lines.append(f"Info: pin '{pin}$tr_io' constrained to Bel 'X{70 + index}/Y0/PIOA'.")
    for index, pin in enumerate(PINS):
        lines.append(f"Info: IOLOGIC component {register(pin)} connected to PIO Bel X{70 + index}/Y0/PIOA")
    for bit in range(4):
        cell = f"g_qspi_io[{bit}].u_buffer"
        lines.append(f"Info: qspi_io[{bit}] feeds TRELLIS_IO {cell}, removing $nextpnr_iobuf "
                     f"qspi_io[{bit}].")
        lines.append(f"Info: pin '{cell}' constrained to Bel 'X{110 + bit // 2 * 2}/Y95/"
                     f"PIO{'AB'[bit % 2]}'.")
    lines.append("Info: pin 'qspi_sck$tr_io' constrained to Bel 'X107/Y95/PIOA'.")
    lines.append("Info: pin 'qspi_cs_n$tr_io' constrained to Bel 'X107/Y95/PIOB'.")
    return "\n".join(lines + ["Info: Program finished normally."]) + "\n"


def pin_path(steps):
    path = [{"type": "source", "delay": 0,
             "from": {"cell": steps[0][0], "port": steps[0][1]},
             "to": {"cell": steps[0][0], "port": steps[0][1]}}]
    for source, source_port, sink, sink_port, delay in steps:
        kind = "logic" if source == sink else "routing"
        path.append({"type": kind, "delay": delay, "from": {"cell": source, "port": source_port},
                     "to": {"cell": sink, "port": sink_port}})
    path.append({"type": "setup", "delay": 0.0, "from": path[-1]["to"], "to": path[-1]["to"]})
    return {"from": "<async>", "to": "posedge $glbnet$qspi_sck$TRELLIS_IO_IN", "path": path}


def good_report(steps=IO0_PATH):
    nets = [{"net": f"{pin}_d", "driver": f"u_sys.u_beam.next_LUT4_Z_{index}", "port": "F",
             "event": "posedge $glbnet$clk_sys", "sources": [],
             "endpoints": [{"cell": f"{pin}$tr_io$IOL", "port": "TXDATA0",
                            "event": "posedge $glbnet$clk_sys", "delay": [2.0, 2.1]}]}
            for index, pin in enumerate(PINS)]
    return {"utilization": {}, "fmax": {}, "critical_paths": [pin_path(steps)],
            "detailed_net_timings": nets}


def command(folder, spec=SPEC, package=PACKAGE, sdf=None, database=None):
    return [sys.executable, str(SCRIPT), "--log", str(folder / "pnr.log"),
            "--report", str(folder / "report.json"), "--lpf", str(LPF),
            "--sdf", str(sdf or folder / "top.sdf"), "--spec", str(spec),
            "--package", str(package),
            "--timing-db", str(database or folder / "speed_8" / "cells.json"),
            "--out", str(folder / "io_budget.txt")]


def budget(tmp_path, log=None, report=None, sdf=None, spec=None, package=None, database=None,
           grade="speed_8"):
    (tmp_path / "pnr.log").write_text(good_log() if log is None else log)
    (tmp_path / "report.json").write_text(json.dumps(good_report() if report is None else report))
    (tmp_path / "top.sdf").write_text(SDF.read_text() if sdf is None else sdf)
    (tmp_path / "spec.rst").write_text(SPEC.read_text() if spec is None else spec)
    (tmp_path / "pkg.sv").write_text(PACKAGE.read_text() if package is None else package)
    cells = tmp_path / grade / "cells.json"
    cells.parent.mkdir(exist_ok=True)
    cells.write_text(json.dumps(DATABASE if database is None else database))
    result = run(command(tmp_path, tmp_path / "spec.rst", tmp_path / "pkg.sv", database=cells),
                 check=False)
    return result.returncode, (tmp_path / "io_budget.txt").read_text()


def set_figure(symbol, column, value, text=None):
    """The specification with one cell of a figure table rewritten in place."""
    lines = (SPEC.read_text() if text is None else text).split("\n")
    header = next(line for line in lines if line.startswith("Symbol ") and " Min " in line)
    start = header.index(column)
    rows = [index for index, line in enumerate(lines) if line.startswith(symbol + " ")]
    assert len(rows) == 1, symbol
    line = lines[rows[0]]
    lines[rows[0]] = line[:start] + f"{value:<6}" + line[start + 6:]
    return "\n".join(lines)


def without_line(text, start):
    lines = text.split("\n")
    kept = [line for line in lines if not line.startswith(start)]
    assert len(kept) == len(lines) - 1, start
    return "\n".join(kept)


def figure(text, name):
    line = next(line for line in text.splitlines() if line.strip().startswith(name))
    return float(re.search(r" (-?[0-9]+\.[0-9]{3})  ", line).group(1))


# ============================================================================
# Beam-select
# ============================================================================
# Register to pin: 1.018 clock-to-out + 0.100 pad + 1.734 buffer + 1.0 load
def test_registers_in_io_cells_pass(tmp_path):
    status, text = budget(tmp_path)
    assert status == 0, text
    assert "setup margin" in text and "Result: PASS" in text
    assert "4.111" in text
    assert figure(text, "register clock to pin") == 3.852
    assert figure(text, "pin allowance margin") == 1.148


def test_register_left_in_fabric_fails(tmp_path):
    log = good_log().replace(f"Info: IOLOGIC component {register('bs_strobe')}", "Info: dropped")
    report = good_report()
    report["detailed_net_timings"].append(
        {"net": "bs_strobe$TRELLIS_IO_OUT", "driver": "u_sys.u_beam.bs_strobe_TRELLIS_FF_Q",
         "port": "Q", "event": "posedge $glbnet$clk_sys", "sources": [],
         "endpoints": [{"cell": "bs_strobe$tr_io", "port": "I", "event": "<async>",
                        "delay": [1.70, 1.76]}]})
    status, text = budget(tmp_path, log, report)
    assert status == 1
    assert "bs_strobe: no register in the I/O cell" in text
    assert "bs_strobe$tr_io is driven from the fabric" in text


def test_report_without_section_fails(tmp_path):
    report = good_report()
    del report["detailed_net_timings"]
    status, text = budget(tmp_path, report=report)
    assert status == 1
    assert "no 'detailed_net_timings' section" in text


def test_probe_outputs_in_fabric_fail(probe_run, tmp_path):
    arguments = command(probe_run, sdf=probe_run / "probe.sdf")
    arguments[-1] = str(tmp_path / "io_budget.txt")
    result = run(arguments, check=False)
    text = (tmp_path / "io_budget.txt").read_text()
    assert result.returncode == 1
    assert "bs_strobe: no register in the I/O cell" in text
    assert "bs_strobe$tr_io is driven from the fabric" in text


# ============================================================================
# QSPI
# ============================================================================
# Margins of the good SDF, with SCK low and high 9 ns, 1.3 ns of board skew
# and input spread, SCK at the registers 2.149 to 2.321 ns and a 3 ns tree:
#   IO setup    9 - 3 - 1.3 - 2.584 - 0 + 2.149                  = 4.265
#   IO hold     9 - 1.3 + 1.489 - 0.231 - 2.321 - 3              = 3.637
#   CS_n lead   10 - 1.3 - 1.704 - 0.287 + 2.149                 = 8.858
#   CS_n lag    10 - 1.3 + 0.780 - 0 - 2.321 - 3                 = 4.159
# Read data, data path 0.100 ns and tristate path 0.050 ns from the pad registers:
#   data late   1.018 + 0.100 + 1.734 = 2.852, tristate late  0.763 + 0.050 + 2.027 = 2.840
#   data early  1.018 + 0.100 + 1.441 = 2.559, tristate early 0.763 + 0.050 + 1.750 = 2.563
#   read valid  20 - 2 - 2 x 1 - (1.237 + 2.321 + 3 + 2.852 + 1)  = 5.590
#   read held   1.145 + 2.149 + 0 + 2.559 + 0 - (1 + 1)           = 3.853
def test_qspi_budgets_pass(tmp_path):
    status, text = budget(tmp_path)
    assert status == 0, text
    assert figure(text, "IO setup margin") == 4.265
    assert figure(text, "IO hold margin") == 3.637
    assert figure(text, "release margin") == 8.858
    assert figure(text, "assertion margin") == 4.159
    assert figure(text, "SCK pin to IO valid, allowed maximum") == 16.0
    assert figure(text, "data register clock to pin, maximum") == 2.852
    assert figure(text, "tristate register clock to pin, maximum") == 2.840
    assert figure(text, "data register clock to pin, minimum") == 2.559
    assert figure(text, "tristate register clock to pin, minimum") == 2.563
    assert figure(text, "read data margin, maximum") == 5.590
    assert figure(text, "read data margin, minimum") == 3.853
    assert "Report's worst pin path, 2.584 ns, matches the SDF" in text
    assert "u_sync_deselect.stage[0]_TRELLIS_FF_Q.M, clocked from $gbuf$clk_bus" in text
    pads = [line for line in text.splitlines() if re.match(r"  qspi_io\[\d\] +(data|tristate) ", line)]
    assert len(pads) == 8 and all(" I/O cell " in line for line in pads)


def test_qspi_slow_input_route_fails(tmp_path):
    sdf = SDF.read_text().replace("io_in_LUT4_B/A (1501:1627:1754) (1501:1627:1754)",
                                  "io_in_LUT4_B/A (1501:5000:9000) (1501:5000:9000)")
    steps = [IO0_PATH[0][:4] + (9.0,)] + IO0_PATH[1:]
    status, text = budget(tmp_path, report=good_report(steps), sdf=sdf)
    assert status == 1
    assert "Report's worst pin path, 9.830 ns, matches the SDF" in text
    assert "PROBLEM: qspi io into the sck registers, setup: margin -2.981 ns" in text


def test_qspi_slow_chip_select_fails(tmp_path):
    sdf = SDF.read_text().replace("u_qspi.phase_TRELLIS_FF_Q/LSR (1504:1604:1704)",
                                  "u_qspi.phase_TRELLIS_FF_Q/LSR (1504:6000:12000)")
    steps = [("qspi_cs_n$tr_io", "O", "u_qspi.phase_TRELLIS_FF_Q", "LSR", 12.0)]
    status, text = budget(tmp_path, report=good_report(steps), sdf=sdf)
    assert status == 1
    assert "PROBLEM: cs_n fall to the first sck rise: margin -1.438 ns" in text


def test_qspi_late_clock_fails_hold(tmp_path):
    sdf = SDF.read_text().replace("TRELLIS_IO_IN/CLKI (2149:2235:2321)",
                                  "TRELLIS_IO_IN/CLKI (2149:5000:9000)")
    status, text = budget(tmp_path, sdf=sdf)
    assert status == 1
    assert "PROBLEM: qspi io into the sck registers, hold: margin" in text
    assert "PROBLEM: last sck rise to the cs_n rise: margin" in text


def test_qspi_pad_register_in_fabric_fails(tmp_path):
    sdf = SDF.read_text().replace(
        "g_qspi_io\\[2\\].u_buffer\\$IOL/IOLDO g_qspi_io\\[2\\].u_buffer/IOLDO (100:100:100)",
        "u_qspi.shift_TRELLIS_FF_Q/Q g_qspi_io\\[2\\].u_buffer/I (1800:1900:2000)")
    status, text = budget(tmp_path, sdf=sdf)
    assert status == 1
    assert "qspi_io[2]: data register u_qspi.shift_TRELLIS_FF_Q is in the fabric" in text
    assert figure(text, "data register to pad, maximum") == 2.395
    assert figure(text, "data register clock to pad, maximum") == 0.0


def test_qspi_path_without_arc_fails(tmp_path):
    sdf = SDF.read_text().replace("        (IOPATH B F (153:166:180) (153:166:180))\n", "")
    status, text = budget(tmp_path, sdf=sdf)
    assert status == 1
    assert "qspi_io[1]: path into io_in_LUT4_B.B not understood" in text
    assert "qspi_io[1]: no path into an SCK register" in text


def test_qspi_report_disagreeing_with_sdf_fails(tmp_path):
    steps = IO0_PATH[:2] + [IO0_PATH[2][:4] + (0.2,)]
    status, text = budget(tmp_path, report=good_report(steps))
    assert status == 1
    assert "the report's worst pin to SCK path, 2.134 ns, differs from the SDF's 2.584 ns" in text


def test_qspi_missing_sdf_fails(tmp_path):
    budget(tmp_path)
    (tmp_path / "top.sdf").unlink()
    result = run(command(tmp_path), check=False)
    text = (tmp_path / "io_budget.txt").read_text()
    assert result.returncode == 1
    assert "top.sdf missing" in text and "Result: FAIL" in text


def test_qspi_pin_without_placement_fails(tmp_path):
    log = good_log().replace("Info: pin 'qspi_cs_n$tr_io' constrained", "Info: dropped")
    status, text = budget(tmp_path, log=log)
    assert status == 1
    assert "qspi_cs_n: no pin placement of qspi_cs_n$tr_io in the log" in text


#   read valid  16 - (1.237 + 2.321 + 3 + 2.852 + 7)  = -0.410
#   pin         1.018 + 0.100 + 1.734 + 7 = 9.852 of 5 = -4.852
def test_qspi_read_data_late_fails(tmp_path):
    status, text = budget(tmp_path, spec=set_figure("out_load", "Max", "7.0"))
    assert status == 1
    assert figure(text, "read data margin, maximum") == -0.410
    assert "PROBLEM: QSPI read data valid: margin -0.410 ns" in text
    assert "PROBLEM: beam-select register to pin: margin -4.852 ns" in text


#   read held   5.853 - (5.5 + 1) = -0.647
def test_qspi_read_data_early_fails(tmp_path):
    status, text = budget(tmp_path, spec=set_figure("host_hold", "Max", "5.5"))
    assert status == 1
    assert "PROBLEM: QSPI read data held: margin -0.647 ns" in text


# ============================================================================
# Figures of the specification
# ============================================================================
def test_every_figure_used_has_a_source(tmp_path):
    status, text = budget(tmp_path)
    assert status == 0, text
    used = text.split("Figures used")[1].split("Sources:")[0].strip().splitlines()[1:]
    assert len(used) == 41
    kinds = "data sheet|technical note|timing database|assumed|design|budget|measured"
    assert all(re.search(rf" (ns|steps)  +({kinds})\b", line) for line in used)
    assert ("  Sources: technical note 1, timing database 7, assumed 30, design 2, "
            "budget 1\n") in text


@pytest.mark.parametrize("old, new, message", [
    ("ns    budget, section 10.1", "ns    estimate, section 10.1",
     "figure pin_allowance: source 'estimate' is not one of data sheet, technical note, "
     "timing database, assumed, design, budget, measured"),
    ("ns    technical note, section 5.13.2,", "ns    technical note, Receive Centered,",
     "figure iddr_window: the technical note is cited without a section"),
    ("ns    timing database, speed 8,", "ns    trellis database, speed 8,",
     "figure in_buffer: source 'trellis database' is not one of data sheet, technical note, "
     "timing database, assumed, design, budget, measured"),
    ("IOLOGIC:MODE=OREG, CLK to", "IOLOGIC OREG, CLK to",
     "figure io_clock_to_out: the timing database source 'speed 8, IOLOGIC OREG, CLK to IOLDO' "
     "is not 'speed <grade>, <cell type>, <pin> [setup |hold ]to <pin>'"),
])
def test_figure_source_of_wrong_form_fails(tmp_path, old, new, message):
    status, text = budget(tmp_path, spec=SPEC.read_text().replace(old, new))
    assert status == 1
    assert f"PROBLEM: figures: {message}" in text


def test_missing_figure_fails(tmp_path):
    spec = without_line(SPEC.read_text(), "out_buffer ")
    status, text = budget(tmp_path, spec=spec)
    assert status == 1
    assert "figure out_buffer is not in the tables of specification section 10.9" in text
    assert "Result: FAIL" in text


def test_unparsed_figure_fails(tmp_path):
    status, text = budget(tmp_path, spec=set_figure("global_tree", "Max", "about"))
    assert status == 1
    assert "PROBLEM: figures: figure global_tree: maximum 'about' is not a number" in text
    assert "LVDS: not checked, an input is missing" in text


def test_figure_without_needed_side_fails(tmp_path):
    status, text = budget(tmp_path, spec=set_figure("in_buffer", "Min", "-"))
    assert status == 1
    assert "QSPI: figure in_buffer has no minimum" in text


def test_figure_without_source_fails(tmp_path):
    lines = SPEC.read_text().split("\n")
    header = next(line for line in lines if line.startswith("Symbol ") and " Min " in line)
    index = next(index for index, line in enumerate(lines) if line.startswith("board_skew "))
    lines[index] = lines[index][:header.index("Source")].rstrip()
    status, text = budget(tmp_path, spec="\n".join(lines))
    assert status == 1
    assert "figure board_skew has no source" in text


def test_specification_without_section_fails(tmp_path):
    spec = SPEC.read_text().replace("10.9 External interface timing", "10.9 Pin timing")
    status, text = budget(tmp_path, spec=spec)
    assert status == 1
    assert "specification has no section '10.9 External interface timing'" in text


# ============================================================================
# Figures of the timing database
# ============================================================================
def test_database_figures_agree(tmp_path):
    status, text = budget(tmp_path)
    assert status == 0, text
    checked = text.split("Figures against the timing database")[1].split("\n\n")[0]
    assert len(checked.splitlines()) == 1 + 7
    assert re.search(r"  io_clock_to_out +1\.018 +1\.018  IOLOGIC:MODE=OREG, CLK to IOLDO", text)
    assert re.search(r"  iddr_setup +0\.284 +0\.284  IOLOGIC:MODE=IDDRX2F, DI setup to ECLK", text)


def test_installed_database_agrees(tmp_path):
    database = installed_database()
    assert database.exists(), f"{database} missing"
    budget(tmp_path)
    result = run(command(tmp_path, tmp_path / "spec.rst", tmp_path / "pkg.sv", database=database),
                 check=False)
    text = (tmp_path / "io_budget.txt").read_text()
    assert result.returncode == 0, text
    assert f"Figures against the timing database {database}" in text


@pytest.mark.parametrize("symbol, column, value, message", [
    ("in_buffer", "Max", "1.500", "figure in_buffer: maximum 1.5 ns, the timing database gives "
     "1.237 ns for PIO:IOTYPE=LVCMOS18, PAD to PADDI"),
    ("iddr_hold", "Min", "0.080", "figure iddr_hold: minimum 0.08 ns, the timing database gives "
     "0.098 ns for IOLOGIC:MODE=IDDRX2F, DI hold to ECLK"),
])
def test_figure_other_than_database_fails(tmp_path, symbol, column, value, message):
    status, text = budget(tmp_path, spec=set_figure(symbol, column, value))
    assert status == 1
    assert f"PROBLEM: {message}" in text


def test_database_without_arc_fails(tmp_path):
    database = {cell: entries for cell, entries in DATABASE.items() if cell != "IOLOGIC:MODE=TSREG"}
    status, text = budget(tmp_path, database=database)
    assert status == 1
    assert "PROBLEM: timing database: the timing database has no cell type IOLOGIC:MODE=TSREG" in text


def test_database_of_other_speed_grade_fails(tmp_path):
    status, text = budget(tmp_path, grade="speed_6")
    assert status == 1
    assert "figure in_buffer: speed 8 cited, the database read is speed_6" in text


def test_missing_database_fails(tmp_path):
    budget(tmp_path)
    result = run(command(tmp_path, tmp_path / "spec.rst", tmp_path / "pkg.sv",
                         database=tmp_path / "none" / "cells.json"), check=False)
    text = (tmp_path / "io_budget.txt").read_text()
    assert result.returncode == 1
    assert "PROBLEM: timing database: timing database " in text and "cells.json missing" in text
    assert "Result: FAIL" in text


# ============================================================================
# LVDS stream input and calibration acceptance
# ============================================================================
#   window   2.083 - 0.200 - 0.150 - 0.050 - 0.100 - 0.050 - 0.020  = 1.513
#   run      1.513 - 0.640 = 0.873, 34 taps of 25 ps
#   drift    0.150 + 0.100 + 0.040 = 0.290, 12 taps a side, 25 taps in all
def test_lvds_acceptance_passes(tmp_path):
    status, text = budget(tmp_path)
    assert status == 0, text
    assert figure(text, "data valid window at the IDDRX2F") == 1.513
    assert figure(text, "IDDRX2F sampling window taken, the wider") == 0.640
    assert figure(text, "error-free run expected at calibration") == 0.873
    assert figure(text, "acceptance margin, kept less drift") == 0.010
    assert re.search(r"IDDRX2F sampling window, setup and hold +0\.640  technical note, "
                     r"section 5\.13\.2, .*\[iddr_window\]", text)
    assert re.search(r"expected run less EYE_MIN_TAPS +9  ", text)
    assert re.search(r"shortest run that leaves them, 2 x side \+ 1 +25  ", text)


# A technical note window narrower than the database's 0.284 + 0.098 ns
# gives way to it. The radio jitter is raised so that the eye stays inside
# the tap sweep: window 1.513 - 0.340 = 1.173 ns, run 1.173 - 0.382 = 0.791 ns
def test_lvds_takes_wider_window(tmp_path):
    spec = set_figure("iddr_window", "Max", "0.300")
    spec = set_figure("radio_jitter", "Max", "0.490", spec)
    status, text = budget(tmp_path, spec=spec)
    assert status == 0, text
    assert figure(text, "IDDRX2F setup and hold of the timing database") == 0.382
    assert figure(text, "IDDRX2F sampling window taken, the wider") == 0.382
    assert figure(text, "error-free run expected at calibration") == 0.791


def test_lvds_four_tap_acceptance_fails(tmp_path):
    package = PACKAGE.read_text().replace("EYE_MIN_TAPS   = 25;", "EYE_MIN_TAPS   = 4;")
    status, text = budget(tmp_path, package=package)
    assert status == 1
    assert ("LVDS acceptance: EYE_MIN_TAPS 4 keeps 0.025 ns on the short side against "
            "0.290 ns of drift, 25 taps needed") in text


def test_lvds_narrow_eye_fails(tmp_path):
    status, text = budget(tmp_path, spec=set_figure("radio_jitter", "Max", "0.400"))
    assert status == 1
    assert "LVDS eye: the expected run of 24 taps is below EYE_MIN_TAPS 25" in text


def test_package_without_acceptance_fails(tmp_path):
    package = PACKAGE.read_text().replace("EYE_MIN_TAPS", "EYE_MINIMUM")
    status, text = budget(tmp_path, package=package)
    assert status == 1
    assert "has no 'localparam int EYE_MIN_TAPS = <value>;' line" in text


# ============================================================================
# Beam-select skew and radio control
# ============================================================================
def test_beam_select_skew_fails(tmp_path):
    status, text = budget(tmp_path, spec=set_figure("board_skew", "Max", "7.0"))
    assert status == 1
    assert figure(text, "skew between any two beam-select pins at the radio") == 8.0
    assert "PROBLEM: beam-select setup: margin -1.889 ns" in text
    assert "PROBLEM: beam-select hold: margin -1.889 ns" in text


def test_beam_select_pad_without_register_fails(tmp_path):
    sdf = without_line(SDF.read_text(), "        (INTERCONNECT bs_strobe\\$tr_io\\$IOL/IOLDO")
    status, text = budget(tmp_path, sdf=sdf)
    assert status == 1
    assert "bs_strobe: data input of bs_strobe$tr_io has no single driver in the SDF" in text


# Seed 1 routes: frame start 4.135 to 4.577 ns, sector ID 1.031 to 2.226 ns,
# sweep start 2.081 to 2.326 ns, flop hold 0.231 ns and setup 0
#   before  11.111 - 0.231 - 0.3 - 0.5 - 0 + 4.135 - 2.226 + 10 - 1 = 20.989
#   after   80 - 1 - 22.222 - 0 - 0.3 - 0.5 - 0.231 - 4.577 + 1.031 = 52.201
#   pulse   30 - 11.111 - 0 - 0.231 - 0.3                          = 18.358
#   lead    100 - 1 - (11.111 + 0.231 + 0.5 + 0.3 + 2.326 - 4.135)  = 88.667
def test_radio_control_passes(tmp_path):
    status, text = budget(tmp_path)
    assert status == 0, text
    assert figure(text, "sector ID margin before frame start") == 20.989
    assert figure(text, "sector ID margin after frame start") == 52.201
    assert figure(text, "pulse margin, one period and the flop window") == 18.358
    assert figure(text, "sweep start lead margin") == 88.667
    assert "radio_frame_start also reaches u_receive.u_windows.u_frame_start_sync" in text


def test_radio_slow_sector_route_fails(tmp_path):
    sdf = SDF.read_text().replace("stage\\[0\\]_TRELLIS_FF_Q_7/M (1031:1114:1198) (1031:1114:1198)",
                                  "stage\\[0\\]_TRELLIS_FF_Q_7/M (1031:15000:30000) "
                                  "(1031:15000:30000)")
    status, text = budget(tmp_path, sdf=sdf)
    assert status == 1
    assert "PROBLEM: radio control sector ID before frame start: margin -6.785 ns" in text


def test_radio_short_pulse_fails(tmp_path):
    status, text = budget(tmp_path, spec=set_figure("ctrl_high", "Min", "10.0"))
    assert status == 1
    assert "PROBLEM: radio control pulse width: margin -1.642 ns" in text


def test_radio_pin_without_path_fails(tmp_path):
    sdf = without_line(SDF.read_text(), "        (INTERCONNECT radio_sector_id\\[5\\]")
    status, text = budget(tmp_path, sdf=sdf)
    assert status == 1
    assert "radio_sector_id[5]: 0 clk_sys register inputs in the SDF, not one" in text


def test_radio_logic_before_synchronizer_fails(tmp_path):
    direct = ("        (INTERCONNECT radio_sector_id\\[6\\]\\$tr_io/O "
              "u_sys.u_sync_sector.stage\\[0\\]_TRELLIS_FF_Q_9/M (1074:1156:1238) (1074:1156:1238))")
    through = ("        (INTERCONNECT radio_sector_id\\[6\\]\\$tr_io/O glue_LUT4/A (500:500:500) "
               "(500:500:500))\n"
               "        (INTERCONNECT glue_LUT4/F u_sys.u_sync_sector.stage\\[0\\]_TRELLIS_FF_Q_9/M "
               "(500:500:500) (500:500:500))")
    lut = ('  (CELL\n    (CELLTYPE "TRELLIS_COMB")\n    (INSTANCE glue_LUT4)\n    (DELAY\n'
           '      (ABSOLUTE\n        (IOPATH A F (153:166:180) (153:166:180))\n      )\n    )\n'
           '    )\n')
    sdf = SDF.read_text()
    assert sdf.count(direct) == 1
    sdf = sdf.replace(direct, through)
    sdf = sdf[:sdf.rindex(")")] + lut + ")\n"
    status, text = budget(tmp_path, sdf=sdf)
    assert status == 1
    assert ("radio_sector_id[6]: logic between the pin and "
            "u_sys.u_sync_sector.stage[0]_TRELLIS_FF_Q_9.M") in text
