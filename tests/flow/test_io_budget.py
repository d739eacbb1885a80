# ----------------------------------------------------------------------------
# test_io_budget.py  Beam-select placement and pin budgets on doctored runs
# ----------------------------------------------------------------------------
import json
import sys

from conftest import LPF, ROOT, run

SCRIPT = ROOT / "scripts" / "io_budget.py"

PINS = [f"bs_sector[{bit}]" for bit in range(8)] + [f"bs_snr[{bit}]" for bit in range(8)] \
       + ["bs_strobe"]


def register(pin):
    name = pin.split("[")[0]
    return f"u_sys.u_beam.{name}_TRELLIS_FF_Q_{PINS.index(pin)}"


def good_log():
    lines = []
    for index, pin in enumerate(PINS):
        lines.append(f"Info: pin '{pin}$tr_io' constrained to Bel 'X{70 + index}/Y0/PIOA'.")
    for index, pin in enumerate(PINS):
        lines.append(f"Info: IOLOGIC component {register(pin)} connected to PIO Bel X{70 + index}/Y0/PIOA")
    return "\n".join(lines + ["Info: Program finished normally."]) + "\n"


def good_report():
    nets = [{"net": f"{pin}_d", "driver": f"u_sys.u_beam.next_LUT4_Z_{index}", "port": "F",
             "event": "posedge $glbnet$clk_sys", "sources": [],
             "endpoints": [{"cell": f"{pin}$tr_io$IOL", "port": "TXDATA0",
                            "event": "posedge $glbnet$clk_sys", "delay": [2.0, 2.1]}]}
            for index, pin in enumerate(PINS)]
    return {"utilization": {}, "fmax": {}, "critical_paths": [], "detailed_net_timings": nets}


def budget(tmp_path, log, report):
    (tmp_path / "pnr.log").write_text(log)
    (tmp_path / "report.json").write_text(json.dumps(report))
    result = run([sys.executable, str(SCRIPT), "--log", str(tmp_path / "pnr.log"),
                  "--report", str(tmp_path / "report.json"), "--lpf", str(LPF),
                  "--out", str(tmp_path / "io_budget.txt")], check=False)
    return result.returncode, (tmp_path / "io_budget.txt").read_text()


def test_registers_in_io_cells_pass(tmp_path):
    status, text = budget(tmp_path, good_log(), good_report())
    assert status == 0, text
    assert "setup margin" in text and "OPEN: no SDF of the routed design" in text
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
    status, text = budget(tmp_path, good_log(), report)
    assert status == 1
    assert "no 'detailed_net_timings' section" in text


def test_probe_outputs_in_fabric_fail(probe_run, tmp_path):
    result = run([sys.executable, str(SCRIPT), "--log", str(probe_run / "pnr.log"),
                  "--report", str(probe_run / "report.json"), "--lpf", str(LPF),
                  "--out", str(tmp_path / "io_budget.txt")], check=False)
    text = (tmp_path / "io_budget.txt").read_text()
    assert result.returncode == 1
    assert "bs_strobe: no register in the I/O cell" in text
    assert "bs_strobe$tr_io is driven from the fabric" in text
