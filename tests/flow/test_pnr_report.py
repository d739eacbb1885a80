# ----------------------------------------------------------------------------
# test_pnr_report.py  Report excerpt on good, truncated and bad runs
# ----------------------------------------------------------------------------
import json
import re
import shutil
import sys

import pytest

from conftest import LPF, ROOT, run

SCRIPT = ROOT / "scripts" / "pnr_report.py"


def report(folder, *extra, log="pnr.log", report_name="report.json", lpf=LPF):
    command = [sys.executable, str(SCRIPT), "--log", str(folder / log),
               "--report", str(folder / report_name), "--lpf", str(lpf),
               "--svg", str(folder / "placed.svg"), "--png", str(folder / "placed.png"),
               "--out", str(folder / "summary.txt"), *extra]
    result = run(command, check=False)
    return result, (folder / "summary.txt").read_text()


def test_probe_passes(probe_run):
    result, summary = report(probe_run)
    assert result.returncode == 0, summary
    for heading in ("Clock constraints", "Fmax after routing", "Hold after routing",
                    "no hold violation reported", "Utilization", "Worst paths", "Result: PASS"):
        assert heading in summary
    for clock in ("clk_a", "clk_b", "clk_sys", "clk_bus"):
        assert f"  {clock} " in summary
    assert (probe_run / "placed.png").stat().st_size > 0


def test_probe_bitstream_packs(probe_run):
    run(["ecppack", "--compress", "--input", str(probe_run / "probe.config"),
         "--bit", str(probe_run / "probe.bit")])
    assert (probe_run / "probe.bit").stat().st_size > 100000


def test_truncated_report_fails(probe_run, tmp_path):
    shutil.copy(probe_run / "pnr.log", tmp_path / "pnr.log")
    shutil.copy(probe_run / "placed.svg", tmp_path / "placed.svg")
    text = (probe_run / "report.json").read_text()
    (tmp_path / "report.json").write_text(text[: len(text) // 2])
    result, summary = report(tmp_path)
    assert result.returncode == 1
    assert "not valid JSON" in summary and "Result: FAIL" in summary


def test_report_without_fmax_fails(probe_run, tmp_path):
    shutil.copy(probe_run / "pnr.log", tmp_path / "pnr.log")
    shutil.copy(probe_run / "placed.svg", tmp_path / "placed.svg")
    data = json.loads((probe_run / "report.json").read_text())
    del data["fmax"]
    (tmp_path / "report.json").write_text(json.dumps(data))
    result, summary = report(tmp_path)
    assert result.returncode == 1
    assert "no 'fmax' section" in summary


def test_truncated_log_fails(probe_run, tmp_path):
    shutil.copy(probe_run / "report.json", tmp_path / "report.json")
    shutil.copy(probe_run / "placed.svg", tmp_path / "placed.svg")
    lines = (probe_run / "pnr.log").read_text().splitlines()
    cut = next(i for i, line in enumerate(lines) if "Max frequency for clock" in line)
    (tmp_path / "pnr.log").write_text("\n".join(lines[:cut]) + "\n")
    result, summary = report(tmp_path)
    assert result.returncode == 1
    assert "no Max frequency section" in summary


def test_ignored_constraint_fails(probe_run, tmp_path):
    for name in ("report.json", "placed.svg"):
        shutil.copy(probe_run / name, tmp_path / name)
    text = (probe_run / "pnr.log").read_text()
    text += "Warning: net 'clk_x' does not exist in design, ignoring clock constraint\n"
    (tmp_path / "pnr.log").write_text(text)
    result, summary = report(tmp_path)
    assert result.returncode == 1
    assert "constraint on 'clk_x' ignored" in summary


def test_clock_without_paths_fails(probe_run, tmp_path):
    lpf = tmp_path / "extra.lpf"
    lpf.write_text(LPF.read_text() + 'FREQUENCY NET "clk_x" 75 MHZ;\n')
    for name in ("pnr.log", "report.json", "placed.svg"):
        shutil.copy(probe_run / name, tmp_path / name)
    result, summary = report(tmp_path, lpf=lpf)
    assert result.returncode == 1
    assert "clock clk_x has no Fmax line" in summary


def test_missing_picture_fails(probe_run, tmp_path):
    for name in ("pnr.log", "report.json"):
        shutil.copy(probe_run / name, tmp_path / name)
    result, summary = report(tmp_path)
    assert result.returncode == 1
    assert "placement picture" in summary


def test_pack_log(probe_run, tmp_path):
    command = [sys.executable, str(SCRIPT), "--pack", "--log", str(probe_run / "pack.log"),
               "--lpf", str(LPF), "--out", str(tmp_path / "pack.txt")]
    assert run(command, check=False).returncode == 0
    assert "TRELLIS_FF" in (tmp_path / "pack.txt").read_text()

    lines = (probe_run / "pack.log").read_text().splitlines()
    cut = lines.index("Info: Device utilisation:")
    (tmp_path / "pack.log").write_text("\n".join(lines[: cut + 2]) + "\n")
    command[command.index("--log") + 1] = str(tmp_path / "pack.log")
    result = run(command, check=False)
    assert result.returncode == 1
    assert "utilization has no" in (tmp_path / "pack.txt").read_text()


# A hold violation as nextpnr reports it after routing: the sample index
# register copied into the frame-start stamp, with the stamp's clock arriving
# late. nextpnr prints this section only when it found a violation.
HOLD_HEADER = """
Info: {count} Hold/min time violations (showing 10 worst paths):
"""
HOLD_PATH = """
{level}: Hold/min time violation for clock '$glbnet$clk_a':
Info:       type curr  total name
Info:   clk-skew -0.48 -0.48 Net $glbnet$clk_a (12,30) -> (12,31)
Info:                          Sink u_receive.u_windows.stamp_TRELLIS_FF_Q_3.CLK
Info:   clk-to-q  0.33 -0.15 Source u_receive.u_windows.index_TRELLIS_FF_Q_3.Q
Info:    routing  0.21  0.06 Net u_receive.u_windows.index[3] (12,30) -> (12,31)
Info:                          Sink u_receive.u_windows.stamp_TRELLIS_FF_Q_3.M
Info:       hold -0.23 -0.17 Source u_receive.u_windows.stamp_TRELLIS_FF_Q_3.M
Info: 0.10 ns logic, -0.27 ns routing
"""


def hold_excerpt(level, count=1):
    return (HOLD_HEADER.format(count=count) + HOLD_PATH.format(level=level) * count).splitlines()


def last_fmax_line(lines):
    fmax = [i for i, line in enumerate(lines) if "Max frequency for clock" in line]
    first = fmax[-1]
    while first - 1 in fmax:
        first -= 1
    return first


@pytest.mark.parametrize("level", ["ERROR", "Warning"])
def test_hold_violation_fails(probe_run, tmp_path, level):
    for name in ("report.json", "placed.svg"):
        shutil.copy(probe_run / name, tmp_path / name)
    lines = (probe_run / "pnr.log").read_text().splitlines()
    cut = last_fmax_line(lines)
    excerpt = hold_excerpt(level)
    (tmp_path / "pnr.log").write_text("\n".join(lines[:cut] + excerpt + lines[cut:]) + "\n")
    result, summary = report(tmp_path)
    assert result.returncode == 1
    assert "1 hold violations reported by nextpnr" in summary
    assert "-0.17" in summary and "u_receive.u_windows.stamp_TRELLIS_FF_Q_3.M" in summary


def test_hold_check_without_path_reports_fails(probe_run, tmp_path):
    for name in ("report.json", "placed.svg"):
        shutil.copy(probe_run / name, tmp_path / name)
    lines = (probe_run / "pnr.log").read_text().splitlines()
    kept = [line for line in lines if "Critical path report for" not in line]
    assert len(kept) < len(lines)
    (tmp_path / "pnr.log").write_text("\n".join(kept) + "\n")
    result, summary = report(tmp_path)
    assert result.returncode == 1
    assert "the hold check cannot run" in summary


# ============================================================================
# Seed comparison
# ============================================================================
def seed(probe_run, folder, lines=None, done=True):
    folder.mkdir()
    if lines is None:
        lines = (probe_run / "pnr.log").read_text().splitlines()
    (folder / "pnr.log").write_text("\n".join(lines) + "\n")
    if done:
        (folder / "done").touch()
    return folder


def compare(tmp_path, *folders):
    out = tmp_path / "seeds.txt"
    command = [sys.executable, str(SCRIPT), "--compare", *map(str, folders), "--out", str(out)]
    result = run(command, check=False)
    return result.returncode, out.read_text()


def seed_row(text, folder):
    return next(line for line in text.splitlines() if line.split()[:1] == [folder.name])


def failing_row(tmp_path, committed, failing):
    # A failing seed fails the comparison as the committed seed and as the only other one
    code, text = compare(tmp_path, failing, committed)
    assert code == 1 and "the committed seed does not pass" in text, text
    code, text = compare(tmp_path, committed, failing)
    assert code == 1 and "no other seed passes" in text, text
    return seed_row(text, failing)


def test_seed_comparison(probe_run, tmp_path):
    committed = seed(probe_run, tmp_path / "seed1")
    other = seed(probe_run, tmp_path / "seed4")
    code, text = compare(tmp_path, committed, other)
    assert code == 0, text
    assert seed_row(text, committed).endswith("PASS") and seed_row(text, other).endswith("PASS")
    assert "Result: PASS" in text

    lines = (probe_run / "pnr.log").read_text().replace("(PASS at", "(FAIL at").splitlines()
    slow = seed(probe_run, tmp_path / "seed2", lines)
    assert "Fmax below target for clk_a" in failing_row(tmp_path, committed, slow)


def test_committed_seed_alone_fails(probe_run, tmp_path):
    committed = seed(probe_run, tmp_path / "seed1")
    code, text = compare(tmp_path, committed)
    assert code == 1 and "no other seed given" in text, text
    assert seed_row(text, committed).endswith("PASS")


def test_seed_without_done_file_fails(probe_run, tmp_path):
    committed = seed(probe_run, tmp_path / "seed1")
    unchecked = seed(probe_run, tmp_path / "seed2", done=False)
    assert "FAIL, checks of make pnr not passed" in failing_row(tmp_path, committed, unchecked)

    other = seed(probe_run, tmp_path / "seed4")
    code, text = compare(tmp_path, committed, unchecked, other)
    assert code == 0, text


def test_unrouted_seed_fails(probe_run, tmp_path):
    # The placer's Fmax passes and the router stops on an error. The seed
    # keeps its done file so that the log alone must fail it.
    lines = (probe_run / "pnr.log").read_text().splitlines()
    routed = lines.index("Info: Routing complete.")
    head = lines[:routed]
    fmax_lines = sum(1 for line in lines if "Max frequency for clock" in line)
    assert 2 * sum(1 for line in head if "Max frequency for clock" in line) == fmax_lines
    head = [re.sub(r"'\$glbnet\$clk_a': [0-9.]+ MHz \(PASS", "'$glbnet$clk_a': 121.00 MHz (PASS", line)
            for line in head]
    assert any("121.00 MHz (PASS at 120.00 MHz)" in line for line in head)
    unrouted = seed(probe_run, tmp_path / "seed2", head + ["ERROR: Failed to route design"])
    committed = seed(probe_run, tmp_path / "seed1")
    row = failing_row(tmp_path, committed, unrouted)
    assert "nextpnr did not finish normally (Failed to route design)" in row
    assert "121.00" not in row


def test_seed_with_hold_violations_fails(probe_run, tmp_path):
    lines = (probe_run / "pnr.log").read_text().splitlines()
    cut = last_fmax_line(lines)
    tail = [re.sub(r"'\$glbnet\$clk_a': [0-9.]+ MHz", "'$glbnet$clk_a': 125.00 MHz", line)
            for line in lines[cut:]]
    assert "Info: Program finished normally." in tail
    held = seed(probe_run, tmp_path / "seed3", lines[:cut] + hold_excerpt("Warning", 3) + tail)
    committed = seed(probe_run, tmp_path / "seed1")
    row = failing_row(tmp_path, committed, held)
    assert "125.00" in row and "FAIL, 3 hold violations" in row


def test_stopped_seed_fails_and_others_decide(probe_run, tmp_path):
    lines = (probe_run / "pnr.log").read_text().splitlines()
    cut = next(i for i, line in enumerate(lines) if "Max frequency for clock" in line)
    stopped = seed(probe_run, tmp_path / "seed3", lines[:cut], done=False)
    (stopped / "stopped.txt").write_text("pnr: seed 3 stopped after 45m\n")
    committed = seed(probe_run, tmp_path / "seed1")
    assert "FAIL, stopped by the time-out" in failing_row(tmp_path, committed, stopped)

    other = seed(probe_run, tmp_path / "seed4")
    code, text = compare(tmp_path, committed, stopped, other)
    assert code == 0, text
    assert "FAIL, stopped by the time-out" in seed_row(text, stopped)

    # A log cut short without the time-out's note fails its seed all the same
    (stopped / "stopped.txt").unlink()
    assert "nextpnr did not finish normally" in failing_row(tmp_path, committed, stopped)
