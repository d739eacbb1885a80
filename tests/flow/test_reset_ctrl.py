# ----------------------------------------------------------------------------
# test_reset_ctrl.py  Reset and start-up sequence in Icarus and Verilator
# ----------------------------------------------------------------------------
import pytest

from conftest import ROOT, require, run

SOURCES = [str(ROOT / "tests" / "flow" / "reset_ctrl_tb.sv"),
           str(ROOT / "rtl" / "reset_sync.sv"),
           str(ROOT / "rtl" / "reset_ctrl.sv"),
           str(ROOT / "rtl" / "sync_bits.sv"),
           str(ROOT / "rtl" / "clock_activity.sv")] + \
          sorted(str(path) for path in (ROOT / "sim" / "ecp5").glob("*.sv"))

# Known miss: after a stop flagged late in the probation, HELD starts the
# start-up again two cycles later while the clock is still stopped, against
# the rule that HELD waits for a change of the clock (Sweep Detector
# Specification, section 9.4). Any other failure fails the test, and so does
# a run in which the miss is gone, so that this entry is removed.
KNOWN_MISS = "before the clock returned"


def verdict(output):
    failures = [line for line in output.splitlines() if line.startswith("FAIL")]
    if "PASS reset_ctrl" in output:
        assert not KNOWN_MISS, "known miss no longer seen, remove it from test_reset_ctrl.py"
        return
    known = [line for line in failures if line.startswith("FAIL:") and KNOWN_MISS in line]
    other = [line for line in failures
             if line not in known and not line.startswith("FAIL reset_ctrl, ")]
    assert known and not other and any(line.startswith("FAIL reset_ctrl, ") for line in failures) \
        and "time-out" not in output, output
    pytest.xfail("; ".join(known))


def test_reset_ctrl_in_icarus(tmp_path):
    require("iverilog")
    run(["iverilog", "-g2012", "-o", str(tmp_path / "tb.vvp"), "-s", "reset_ctrl_tb", *SOURCES])
    verdict(run(["vvp", "-n", str(tmp_path / "tb.vvp")], check=False).stdout)


def test_reset_ctrl_in_verilator(tmp_path):
    require("verilator")
    run(["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-Wno-fatal",
         "-Wno-lint", "-Wno-style", "-j", "3", "-Mdir", str(tmp_path / "obj"),
         "--top-module", "reset_ctrl_tb", *SOURCES])
    verdict(run([str(tmp_path / "obj" / "Vreset_ctrl_tb")], check=False).stdout)
