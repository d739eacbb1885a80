# ----------------------------------------------------------------------------
# test_io_budget.py  Beam-select and QSPI pin budgets on doctored runs
# ----------------------------------------------------------------------------
import json
import re
import sys

from conftest import LPF, ROOT, run

SCRIPT = ROOT / "scripts" / "io_budget.py"
SDF = ROOT / "tests" / "cases" / "qspi_routed.sdf"

PINS = [f"bs_sector[{bit}]" for bit in range(8)] + [f"bs_snr[{bit}]" for bit in range(8)] \
       + ["bs_strobe"]

# Worst pin to SCK path of the SDF: IO0 through one LUT into an address bit
IO0_PATH = [("g_qspi_io[0].u_buffer", "O", "io_in_LUT4_B", "A", 1.754),
            ("io_in_LUT4_B", "A", "io_in_LUT4_B", "F", 0.180),
            ("io_in_LUT4_B", "F", "u_qspi.address_TRELLIS_FF_Q_1", "DI", 0.650)]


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


def budget(tmp_path, log=None, report=None, sdf=None):
    (tmp_path / "pnr.log").write_text(good_log() if log is None else log)
    (tmp_path / "report.json").write_text(json.dumps(good_report() if report is None else report))
    (tmp_path / "top.sdf").write_text(SDF.read_text() if sdf is None else sdf)
    result = run([sys.executable, str(SCRIPT), "--log", str(tmp_path / "pnr.log"),
                  "--report", str(tmp_path / "report.json"), "--lpf", str(LPF),
                  "--sdf", str(tmp_path / "top.sdf"),
                  "--out", str(tmp_path / "io_budget.txt")], check=False)
    return result.returncode, (tmp_path / "io_budget.txt").read_text()


def figure(text, name):
    line = next(line for line in text.splitlines() if line.strip().startswith(name))
    return float(re.search(r" (-?[0-9]+\.[0-9]{3})  ", line).group(1))


# ============================================================================
# Beam-select
# ============================================================================
def test_registers_in_io_cells_pass(tmp_path):
    status, text = budget(tmp_path)
    assert status == 0, text
    assert "setup margin" in text and "Result: PASS" in text
    assert "4.111" in text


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
    result = run([sys.executable, str(SCRIPT), "--log", str(probe_run / "pnr.log"),
                  "--report", str(probe_run / "report.json"), "--lpf", str(LPF),
                  "--sdf", str(probe_run / "probe.sdf"),
                  "--out", str(tmp_path / "io_budget.txt")], check=False)
    text = (tmp_path / "io_budget.txt").read_text()
    assert result.returncode == 1
    assert "bs_strobe: no register in the I/O cell" in text
    assert "bs_strobe$tr_io is driven from the fabric" in text


# ============================================================================
# QSPI
# ============================================================================
# Margins of the good SDF, with SCK low and high 9 ns, 1.3 ns of board skew
# and input spread, SCK at the registers 2.149 to 2.321 ns and a 3 ns tree:
#   IO setup    9 - 3 - 1.3 - 2.584 - 0 + 2.149         = 4.265
#   IO hold     9 - 1.3 + 1.489 - 0.231 - 2.321 - 3     = 3.637
#   CS_n lead   10 - 1.3 - 1.704 - 0.287 + 2.149        = 8.858
#   CS_n lag    10 - 1.3 + 0.780 - 0 - 2.321 - 3        = 4.159
#   read data   17 - 2.321 - 0.100                      = 14.579
def test_qspi_budgets_pass(tmp_path):
    status, text = budget(tmp_path)
    assert status == 0, text
    assert figure(text, "IO setup margin") == 4.265
    assert figure(text, "IO hold margin") == 3.637
    assert figure(text, "release margin") == 8.858
    assert figure(text, "assertion margin") == 4.159
    assert figure(text, "left for SCK input buffer, global tree") == 14.579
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
    assert figure(text, "register to pad, data and tristate, max") == 2.395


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
    result = run([sys.executable, str(SCRIPT), "--log", str(tmp_path / "pnr.log"),
                  "--report", str(tmp_path / "report.json"), "--lpf", str(LPF),
                  "--sdf", str(tmp_path / "top.sdf"),
                  "--out", str(tmp_path / "io_budget.txt")], check=False)
    text = (tmp_path / "io_budget.txt").read_text()
    assert result.returncode == 1
    assert "top.sdf missing" in text and "Result: FAIL" in text


def test_qspi_pin_without_placement_fails(tmp_path):
    log = good_log().replace("Info: pin 'qspi_cs_n$tr_io' constrained", "Info: dropped")
    status, text = budget(tmp_path, log=log)
    assert status == 1
    assert "qspi_cs_n: no pin placement of qspi_cs_n$tr_io in the log" in text
