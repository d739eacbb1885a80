# ----------------------------------------------------------------------------
# test_endpoint_report.py  Worst endpoints per clock on small routed designs
# ----------------------------------------------------------------------------
import json
import re
import sys

from conftest import ROOT, run

SCRIPT = ROOT / "scripts" / "endpoint_report.py"
CLOCK  = "posedge $glbnet$clk_a"

# r1 reaches r2 through one LUT and r3 directly, a pin reaches the LUT too
WIRES = [("\\$gbuf\\$clk_a/CLKO", "r1/CLK", 0), ("\\$gbuf\\$clk_a/CLKO", "r2/CLK", 0),
         ("\\$gbuf\\$clk_a/CLKO", "r3/CLK", 0), ("r1/Q", "lut/A", 1000), ("lut/F", "r2/DI", 500),
         ("r1/Q", "r3/DI", 300), ("pin\\$tr_io/O", "lut/B", 200)]
WORST = 0.395 + 1.0 + 0.180 + 0.5
SHORT = 0.395 + 0.3
LATE_PIN = 4.0 + 0.180 + 0.5


def register(name):
    return f"""  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE {name})
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
  )
"""


def sdf(wires=WIRES, extra=""):
    lines = ['(DELAYFILE', '  (SDFVERSION "3.0")', '  (DIVIDER /)', '  (TIMESCALE 1ps)',
             '  (CELL', '    (CELLTYPE "top")', '    (INSTANCE )', '    (DELAY', '      (ABSOLUTE']
    lines += [f"        (INTERCONNECT {source} {sink} (0:0:{delay}) (0:0:{delay}))"
              for source, sink, delay in wires]
    lines += ['      )', '    )', '  )']
    cells = f"""  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \\$gbuf\\$clk_a)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE pin\\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE lut)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
      )
    )
  )
{register("r1")}{register("r2")}{register("r3")}{extra}"""
    return "\n".join(lines) + "\n" + cells + ")\n"


def step(kind, delay, source, sink, source_port, sink_port):
    return {"type": kind, "delay": delay, "from": {"cell": source, "port": source_port},
            "to": {"cell": sink, "port": sink_port}}


def report(worst=WORST, short=SHORT, at_r2=WORST,
           sections=("fmax", "critical_paths", "detailed_net_timings")):
    path = [step("clk-to-q", 0.395, "r1", "r1", "Q", "Q"),
            step("routing", 1.0, "r1", "lut", "Q", "A"),
            step("logic", 0.18, "lut", "lut", "A", "F"),
            step("routing", worst - 0.395 - 1.0 - 0.18, "lut", "r2", "F", "DI"),
            step("setup", 0.0, "r2", "r2", "DI", "DI")]
    nets = [{"net": "lut_f", "driver": "lut", "port": "F", "event": CLOCK, "sources": [],
             "endpoints": [{"cell": "r2", "port": "DI", "event": CLOCK, "delay": [1.0, at_r2]}]},
            {"net": "r1_q", "driver": "r1", "port": "Q", "event": CLOCK, "sources": [],
             "endpoints": [{"cell": "r3", "port": "DI", "event": CLOCK, "delay": [short, short]}]}]
    full = {"utilization": {},
            "fmax": {"$glbnet$clk_a": {"achieved": 1000.0 / worst, "constraint": 120.0}},
            "critical_paths": [{"from": CLOCK, "to": CLOCK, "path": path}],
            "detailed_net_timings": nets}
    return {key: value for key, value in full.items() if key in sections or key == "utilization"}


def endpoints(tmp_path, sdf_text=None, report_data=None, extra=()):
    (tmp_path / "top.sdf").write_text(sdf() if sdf_text is None else sdf_text)
    (tmp_path / "report.json").write_text(json.dumps(report() if report_data is None
                                                     else report_data))
    result = run([sys.executable, str(SCRIPT), "--sdf", str(tmp_path / "top.sdf"),
                  "--report", str(tmp_path / "report.json"), "--out",
                  str(tmp_path / "endpoints.txt"), *extra], check=False)
    text = (tmp_path / "endpoints.txt").read_text() if (tmp_path / "endpoints.txt").exists() else ""
    return result.returncode, text + result.stderr


def ranked(text):
    return [line for line in text.splitlines() if re.match(r"^\s+\d+\.\d{3}\s+\d+\.\d{2}\s", line)]


# ============================================================================
# Synthetic designs
# ============================================================================
def test_worst_endpoint_and_agreement(tmp_path):
    status, text = endpoints(tmp_path)
    assert status == 0, text
    rows = ranked(text)
    assert len(rows) == 2
    assert f"{WORST:6.3f}" in rows[0] and "r1 -> r2.DI" in rows[0]
    assert f"{SHORT:6.3f}" in rows[1] and "r1 -> r3.DI" in rows[1]
    assert "2 endpoint arrivals compared" in text
    assert "Result: PASS" in text


def test_pin_path_is_left_out_of_the_clock(tmp_path):
    status, text = endpoints(tmp_path)
    assert status == 0, text
    assert "pin$tr_io" not in "\n".join(ranked(text))
    assert "1 arrivals from another clock or from a pin" in text


def test_late_pin_counts_in_the_report_arrival(tmp_path):
    wires = [wire for wire in WIRES if not wire[0].startswith("pin")]
    wires.append(("pin\\$tr_io/O", "lut/B", 4000))
    status, text = endpoints(tmp_path, sdf_text=sdf(wires=wires),
                             report_data=report(at_r2=LATE_PIN))
    assert status == 0, text
    assert f"{WORST:6.3f}" in ranked(text)[0]
    status, text = endpoints(tmp_path, sdf_text=sdf(wires=wires))
    assert status == 1
    assert "arrival at r2.DI" in text


def test_margin_counts_endpoints_near_the_period(tmp_path):
    status, text = endpoints(tmp_path, extra=["--margin", "400"])
    assert status == 0, text
    assert "within 400% of the period 1 " in text


def test_critical_path_disagreement_fails(tmp_path):
    data = report()
    data["critical_paths"][0]["path"][1]["delay"] = 1.4
    status, text = endpoints(tmp_path, report_data=data)
    assert status == 1
    assert "FAIL clk_a: worst SDF path" in text


def test_fmax_disagreement_fails(tmp_path):
    data = report()
    data["fmax"]["$glbnet$clk_a"]["achieved"] = 400.0
    status, text = endpoints(tmp_path, report_data=data)
    assert status == 1
    assert "report's Fmax" in text


def test_endpoint_arrival_disagreement_fails(tmp_path):
    status, text = endpoints(tmp_path, report_data=report(short=SHORT + 0.2))
    assert status == 1
    assert "arrival at r3.DI" in text


def test_missing_net_timings_fail(tmp_path):
    status, text = endpoints(tmp_path,
                             report_data=report(sections=("fmax", "critical_paths")))
    assert status == 1
    assert "detailed_net_timings" in text


def test_unknown_clock_fails(tmp_path):
    status, text = endpoints(tmp_path, extra=["--clock", "clk_q"])
    assert status == 1
    assert "clk_q" in text


def test_unparsed_sdf_line_fails(tmp_path):
    status, text = endpoints(tmp_path, sdf_text=sdf().replace("(IOPATH A F", "(IOPATH A F G", 1))
    assert status == 1
    assert "not understood" in text


def test_missing_sdf_fails(tmp_path):
    (tmp_path / "report.json").write_text(json.dumps(report()))
    result = run([sys.executable, str(SCRIPT), "--sdf", str(tmp_path / "none.sdf"),
                  "--report", str(tmp_path / "report.json")], check=False)
    assert result.returncode == 1
    assert "missing" in result.stderr


def test_combinational_loop_fails(tmp_path):
    wires = WIRES + [("lut/F", "lut/B", 100)]
    status, text = endpoints(tmp_path, sdf_text=sdf(wires=wires))
    assert status == 1
    assert "combinational loop" in text


def test_clock_from_fabric_fails(tmp_path):
    wires = [wire for wire in WIRES if wire[1] != "r3/CLK"] + [("lut/F", "r3/CLK", 0)]
    status, text = endpoints(tmp_path, sdf_text=sdf(wires=wires))
    assert status == 1
    assert "not by a global buffer" in text


# ============================================================================
# Routed flow probe
# ============================================================================
def test_probe_agrees_with_nextpnr(probe_run):
    data = json.loads((probe_run / "report.json").read_text())
    clocks = sorted({path["from"].split("$glbnet$")[1] for path in data["critical_paths"]
                     if path["from"] == path["to"] and "$glbnet$" in path["from"]})
    assert clocks, "the probe's report has no same-clock critical path"
    result = run([sys.executable, str(SCRIPT), "--sdf", str(probe_run / "probe.sdf"),
                  "--report", str(probe_run / "report.json"),
                  *[word for clock in clocks for word in ("--clock", clock)]], check=False)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "Result: PASS" in result.stdout
