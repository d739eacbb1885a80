# ----------------------------------------------------------------------------
# test_qspi_pads.py  QSPI pad registers packed into the I/O cells
# ----------------------------------------------------------------------------
import os
import re

from conftest import DEVICE, LPF, ROOT, require, run

SOURCES = ["gray_pkg.sv", "sync_bits.sv", "clock_gen.sv", "readout_fifo.sv", "qspi_target.sv"]
PAD_BELS = {"X110/Y95/PIOA", "X110/Y95/PIOB", "X112/Y95/PIOA", "X112/Y95/PIOB"}


def pack(folder, target):
    """Synthesis and packing of the QSPI probe with the given target source."""
    for tool in ("yosys", "yosys-config", "nextpnr-ecp5"):
        require(tool)
    cells = run(["yosys-config", "--datdir"]).stdout.strip() + "/ecp5/"
    sources = ["--allow-lib-module-redef", "-v", cells + "cells_bb.v",
               "-v", str(ROOT / "scripts" / "ecp5_io_cells.v"), "-v", cells + "cells_sim.v"]
    sources += [str(ROOT / "rtl" / name) for name in SOURCES if name != "qspi_target.sv"]
    sources += [str(target), str(ROOT / "tests" / "cases" / "qspi_probe.sv")]
    env = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    run(["yosys", "-q", "-l", str(folder / "synth.log"), "-p",
         f"read_slang {' '.join(sources)} --top qspi_probe; "
         f"synth_ecp5 -nowidelut -top qspi_probe -json {folder / 'probe.json'}"], env=env)
    result = run(["nextpnr-ecp5", *DEVICE, "--json", str(folder / "probe.json"), "--lpf", str(LPF),
                  "--pack-only", "-l", str(folder / "pack.log")], check=False)
    return result.returncode, (folder / "pack.log").read_text()


def pad_registers(log):
    bels = re.findall(r"^Info: IOLOGIC component u_qspi\.\S+ connected to PIO Bel (\S+)$", log,
                      re.MULTILINE)
    before = int(re.search(r"Total DFFs:\s+(\d+)/", log).group(1))
    after = int(re.search(r"TRELLIS_FF:\s+(\d+)/", log).group(1))
    return set(bels), before - after


def test_data_and_tristate_registers_in_io_cells(tmp_path):
    status, log = pack(tmp_path, ROOT / "rtl" / "qspi_target.sv")
    assert status == 0, log[-2000:]
    bels, absorbed = pad_registers(log)
    assert bels == PAD_BELS
    assert absorbed == 8


# Without keep, synthesis merges the four tristate flops into one, which
# cannot drive four pads from one I/O cell.
def test_shared_tristate_register_fails_to_pack(tmp_path):
    text = (ROOT / "rtl" / "qspi_target.sv").read_text()
    planted = text.replace("(* syn_useioff, keep *)", "(* syn_useioff *)")
    assert planted != text
    target = tmp_path / "qspi_target.sv"
    target.write_text(planted)
    status, log = pack(tmp_path, target)
    assert status != 0
    assert re.search(r"ERROR: Failed to pack flipflop 'u_qspi\.release_lines\S*' with "
                     r"'syn_useioff' set into IOLOGIC", log)
