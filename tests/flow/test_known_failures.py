# ----------------------------------------------------------------------------
# test_known_failures.py  Known failures held to their named checks
# ----------------------------------------------------------------------------
import json
import subprocess
import sys

import pytest

from conftest import ROOT

sys.path.insert(0, str(ROOT / "tb"))
import check  # noqa: E402
import run as runner  # noqa: E402

CASES = ROOT / "tests" / "cases"
KNOWN = sorted(path for path in CASES.glob("*.json") if "expect_fail" in json.loads(path.read_text()))
DR2 = ["dr2_alternating", "dr2_full"]

# Stages of tb/check.py other than the SNR check, as Checker.run names them
OTHER_STAGES = ["setup", "check_run", "check_records", "check_table_contents", "check_beams",
                "check_latency", "check_table_deadline", "order_by_set_snr", "table_ranks", "host"]
STEPS = {"setup", "host", "split_segments", "build_sweeps", "find_table_entries"}


def load(name):
    return json.loads((CASES / f"{name}.json").read_text())


def is_stage(case, name):
    return name in case.get("checks", {}) or name in STEPS or (
        name.startswith("check_") and callable(getattr(check.Checker, name, None)))


# ============================================================================
# Scenario files
# ============================================================================
def test_dr2_scenarios_are_known_failures():
    assert {path.stem for path in KNOWN} >= set(DR2)


@pytest.mark.parametrize("path", KNOWN, ids=lambda path: path.stem)
def test_known_failure_names_its_checks(path):
    case = json.loads(path.read_text())
    allowed = case.get("expect_fail_checks")
    assert isinstance(allowed, dict) and allowed, f"{path.name} has no expect_fail_checks"
    for stage, bounds in allowed.items():
        assert is_stage(case, stage), f"{path.name}: {stage} is no stage of tb/check.py"
        assert isinstance(bounds, list) and len(bounds) == 2, f"{path.name}: {stage} {bounds}"
        assert all(type(bound) is int for bound in bounds) and 1 <= bounds[0] <= bounds[1], \
            f"{path.name}: {stage} {bounds}"
    for end in (0, 1):
        counts = {stage: bounds[end] for stage, bounds in allowed.items()}
        assert check.known_failure_problems(case, counts) == []


# ============================================================================
# DR-2 known failures
# ============================================================================
@pytest.fixture(params=DR2)
def dr2(request):
    case = load(request.param)
    least, most = case["expect_fail_checks"]["snr_within_db"]
    return case, least, most


def test_snr_failures_within_range_pass(dr2):
    case, least, most = dr2
    for count in (least, most):
        assert check.known_failure_problems(case, {"snr_within_db": count}) == []


@pytest.mark.parametrize("stage", OTHER_STAGES)
def test_failure_of_another_stage_counts(dr2, stage):
    case, least, _ = dr2
    problems = check.known_failure_problems(case, {"snr_within_db": least, stage: 1})
    assert problems and any(f"{stage} (1)" in problem for problem in problems), problems


def test_snr_count_outside_range_counts(dr2):
    case, least, most = dr2
    for count in (least - 1, most + 1):
        problems = check.known_failure_problems(case, {"snr_within_db": count})
        assert any(f"snr_within_db failed {count} times" in problem for problem in problems), problems


@pytest.mark.parametrize("allowed", [
    None, ["snr_within_db"], {}, {"snr_within_db": [0, 3]}, {"snr_within_db": [3, 2]},
    {"snr_within_db": [2]}, {"snr_within_db": [2, 3, 4]}, {"snr_within_db": [2.0, 3.0]},
    {"snr_within_db": "2 to 3"}, {"snr_within_db": 3},
], ids=["missing", "list", "empty", "least 0", "reversed", "one bound", "three bounds",
        "floats", "text", "number"])
def test_malformed_expect_fail_checks_counts(allowed):
    case = load("dr2_alternating")
    del case["expect_fail_checks"]
    if allowed is not None:
        case["expect_fail_checks"] = allowed
    assert check.known_failure_problems(case, {"snr_within_db": 2})
    assert check.known_failure_problems(case, {"snr_within_db": 2, "check_beams": 1})


def test_scenario_without_known_failure_has_no_problem():
    case = load("basic")
    assert "expect_fail" not in case
    assert check.known_failure_problems(case, {}) == []
    assert check.known_failure_problems(case, {"check_beams": 1}) == []


def test_failures_are_counted_by_stage():
    checker = check.Checker.__new__(check.Checker)
    checker.failures, checker.failed_stages = [], {}
    for stage in ("snr_within_db", "snr_within_db", "check_beams"):
        checker.stage = stage
        checker.fail(f"{stage} failed")
    assert checker.failed_stages == {"snr_within_db": 2, "check_beams": 1}


# ============================================================================
# Exit code of tb/check.py
# ============================================================================
def check_exit(monkeypatch, capsys, case, failed):
    class Checker:
        def __init__(self, folder):
            self.expect = case
            self.notes = []
            self.failed_stages = dict(failed)
            self.failures = [f"{stage} {number}" for stage, count in failed.items()
                             for number in range(count)]

        def run(self):
            pass

    monkeypatch.setattr(check, "Checker", Checker)
    monkeypatch.setattr(sys, "argv", ["check.py", "folder"])
    code = check.main()
    return code, capsys.readouterr().out


def test_check_exit_within_range(monkeypatch, capsys):
    case = load("dr2_alternating")
    least, most = case["expect_fail_checks"]["snr_within_db"]
    for count in (least, most):
        assert check_exit(monkeypatch, capsys, case, {"snr_within_db": count})[0] == 1


def test_check_exit_stray_stage(monkeypatch, capsys):
    case = load("dr2_alternating")
    least, _ = case["expect_fail_checks"]["snr_within_db"]
    code, out = check_exit(monkeypatch, capsys, case,
                           {"snr_within_db": least, "check_beams": 1, "check_latency": 1})
    assert code == 2
    assert "check_beams (1), check_latency (1)" in out


def test_check_exit_count_outside_range(monkeypatch, capsys):
    case = load("dr2_alternating")
    _, most = case["expect_fail_checks"]["snr_within_db"]
    assert check_exit(monkeypatch, capsys, case, {"snr_within_db": most + 1})[0] == 2


def test_check_exit_without_expect_fail_checks(monkeypatch, capsys):
    case = load("dr2_alternating")
    case.pop("expect_fail_checks", None)
    code, out = check_exit(monkeypatch, capsys, case, {"snr_within_db": 2, "check_beams": 1})
    assert code == 2, out
    assert check_exit(monkeypatch, capsys, case, {"snr_within_db": 2})[0] == 2


def test_check_exit_without_known_failure(monkeypatch, capsys):
    case = load("basic")
    assert check_exit(monkeypatch, capsys, case, {})[0] == 0
    assert check_exit(monkeypatch, capsys, case, {"check_beams": 1})[0] == 1


def test_check_exit_on_checker_crash(monkeypatch, capsys):
    # Python's own exit code for an uncaught exception is 1, which run.py
    # would book as XFAIL for a known failure
    class Checker:
        def __init__(self, folder):
            self.expect = load("dr2_alternating")
            self.notes, self.failures, self.failed_stages = [], [], {}

        def run(self):
            raise TypeError("unsupported operand type(s) for +: 'NoneType' and 'int'")

    assert "expect_fail" in load("dr2_alternating")
    monkeypatch.setattr(check, "Checker", Checker)
    monkeypatch.setattr(sys, "argv", ["check.py", "folder"])
    assert check.main() == 2
    assert "FAIL checker crashed: TypeError" in capsys.readouterr().out


# ============================================================================
# Booking in tb/run.py
# ============================================================================
@pytest.mark.parametrize("known, code, status", [
    (True, 2, "FAIL"), (True, 1, "XFAIL"), (True, 0, "XPASS"),
    (False, 2, "FAIL"), (False, 1, "FAIL"), (False, 0, "PASS"),
])
def test_run_books_check_exit(monkeypatch, tmp_path, known, code, status):
    monkeypatch.setattr(runner, "BUILD", str(tmp_path))
    monkeypatch.setattr(runner.scenario, "build", lambda case, folder: None)
    binary = tmp_path / "obj_s8" / "Vtb"
    binary.parent.mkdir()
    binary.touch()
    commands = []

    # The simulation ends normally and the checker gives the exit code
    def fake_run(command, **options):
        commands.append([str(part) for part in command])
        if command[0] == str(binary):
            return subprocess.CompletedProcess(command, 0)
        return subprocess.CompletedProcess(command, code, stdout="FAIL check_beams\n", stderr="")

    monkeypatch.setattr(runner.subprocess, "run", fake_run)
    case = {"name": "dr2_alternating", "slots": 8, "set": "ci"}
    if known:
        case["expect_fail"] = "SNR estimate outside 1 dB"
    result = runner.run_case(case)
    assert commands[-1][1:] == [str(ROOT / "tb" / "check.py"), str(tmp_path / "dr2_alternating")]
    assert result["status"] == status, result
