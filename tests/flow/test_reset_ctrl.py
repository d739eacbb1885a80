# ----------------------------------------------------------------------------
# test_reset_ctrl.py  Reset and start-up sequence in Icarus and Verilator
# ----------------------------------------------------------------------------
from conftest import ROOT, require, run

SOURCES = [str(ROOT / "tests" / "flow" / "reset_ctrl_tb.sv"),
           str(ROOT / "rtl" / "reset_sync.sv"),
           str(ROOT / "rtl" / "reset_ctrl.sv"),
           str(ROOT / "rtl" / "sync_bits.sv"),
           str(ROOT / "rtl" / "clock_activity.sv")] + \
          sorted(str(path) for path in (ROOT / "sim" / "ecp5").glob("*.sv"))


def verdict(output):
    assert "PASS reset_ctrl" in output and "time-out" not in output, output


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
