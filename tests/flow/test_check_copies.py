# ----------------------------------------------------------------------------
# test_check_copies.py  Kept register copies on a small synthesized case
# ----------------------------------------------------------------------------
import sys

import pytest

from conftest import ROOT, require, run

SCRIPT = ROOT / "scripts" / "check_copies.py"
CASE   = ROOT / "tests" / "cases" / "register_copies.sv"


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    require("yosys")
    path = tmp_path_factory.mktemp("copies") / "copies.json"
    run(["yosys", "-q", "-p", f"read_slang {CASE} --top register_copies; "
         f"synth_ecp5 -nowidelut -top register_copies -json {path}"])
    return path


def check(tmp_path, netlist, text):
    groups = tmp_path / "copies.txt"
    groups.write_text(text)
    return run([sys.executable, str(SCRIPT), "--netlist", str(netlist), "--list", str(groups)],
               check=False)


def test_kept_copies_pass(tmp_path, netlist):
    result = check(tmp_path, netlist, "# kept\nrst_{near,far} 2\n")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "Result: PASS" in result.stdout


def test_port_names_of_a_copy_count_once(tmp_path, netlist):
    result = check(tmp_path, netlist, "{rst,u}_{near,far}{,.rst} 2\n")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2     4     0  pass" in result.stdout


def test_copies_without_keep_are_merged(tmp_path, netlist):
    result = check(tmp_path, netlist, "rst_{near,far} 2\nrst_{left,right} 2\n")
    assert result.returncode == 1
    assert "line 2: 1 distinct flops behind rst_{left,right}, 2 listed, merged" in result.stderr
    assert "rst_left = rst_right" in result.stderr


def test_kept_bits_of_one_process_are_merged(tmp_path, netlist):
    # keep does not stop synthesis from reducing equal bits of one register
    result = check(tmp_path, netlist, "rst_pair 2\n")
    assert result.returncode == 1
    assert "rst_pair[0] = rst_pair[1]" in result.stderr


def test_copy_merged_into_another_line_fails(tmp_path, netlist):
    result = check(tmp_path, netlist, "rst_far 1\nrst_near 1\nrst_left 1\n")
    assert result.returncode == 1
    assert "lines 1 and 3: merged, rst_far and rst_left" in result.stderr


def test_missing_group_fails(tmp_path, netlist):
    result = check(tmp_path, netlist, "rst_near 1\nrst_nowhere 1\n")
    assert result.returncode == 1
    assert "line 2: rst_nowhere matches no register" in result.stderr


def test_more_flops_than_listed_fail(tmp_path, netlist):
    result = check(tmp_path, netlist, "rst_{near,far,left} 1\n")
    assert result.returncode == 1
    assert "out of date" in result.stderr


def test_name_of_a_tool_net_is_not_matched(tmp_path, netlist):
    result = check(tmp_path, netlist, "rst_near_TRELLIS_FF_Q_DI 1\n")
    assert result.returncode == 1
    assert "matches no register" in result.stderr


@pytest.mark.parametrize("line", ["rst_near two", "rst_near", "rst_near 1 2", "rst_near 0",
                                  "rst_{near,far 2", "rst_near} 1", "rst_near,rst_far 2"])
def test_unparsed_line_fails(tmp_path, netlist, line):
    result = check(tmp_path, netlist, f"rst_far 1\n{line}\n")
    assert result.returncode == 1
    assert "copies.txt:2:" in result.stderr


def test_empty_list_fails(tmp_path, netlist):
    result = check(tmp_path, netlist, "# nothing\n\n")
    assert result.returncode == 1
    assert "has no group" in result.stderr


def test_missing_or_broken_netlist_fails(tmp_path):
    groups = tmp_path / "copies.txt"
    groups.write_text("rst_near 1\n")
    broken = tmp_path / "broken.json"
    broken.write_text('{"modules": {"top": {"cells": ')
    for path in (tmp_path / "absent.json", broken):
        result = run([sys.executable, str(SCRIPT), "--netlist", str(path), "--list", str(groups)],
                     check=False)
        assert result.returncode == 1
        assert "netlist" in result.stderr


def test_missing_list_fails(tmp_path, netlist):
    result = run([sys.executable, str(SCRIPT), "--netlist", str(netlist), "--list",
                  str(tmp_path / "absent.txt")], check=False)
    assert result.returncode == 1


def test_committed_list_parses():
    sys.path.insert(0, str(ROOT / "scripts"))
    from check_copies import read_list
    groups = read_list(ROOT / "scripts" / "register_copies.txt")
    assert len(groups) >= 19
