# ----------------------------------------------------------------------------
# test_place_release_frames.py  Release frame placement on hand-written requests
# ----------------------------------------------------------------------------
import json
import sys

import pytest

from conftest import ROOT, run

sys.path.insert(0, str(ROOT / "tb"))
import place_release_frames as placement  # noqa: E402

SCRIPT    = ROOT / "tb" / "place_release_frames.py"
REQUESTS  = ROOT / "tests" / "cases" / "release_requests.txt"
COMMITTED = ROOT / "tests" / "cases" / "release_frame_start.json"
PAYLOAD_PS = 600100000.0

PLAN = [("hold",       (-70,  30, -80)),
        ("stop",       (-30, 110,  10)),
        ("SOFT_RESET", (-45, 130,  -5))]

# Requests of release_requests.txt by release, ns from the end of training
LOGGED = {5024: 5071.25, 10924: 10968.5, 17034: 17090.0,
          26340: 27035.75, 32200: 32880.125, 38300: 38991.0,
          48490: 49050.5, 54315: 54862.0, 60450: 61003.375}


def run_folder(tmp_path, text):
    (tmp_path / "stim").mkdir()
    (tmp_path / "log").mkdir()
    (tmp_path / "stim" / "expect.json").write_text(json.dumps({"payload_ps": PAYLOAD_PS}))
    (tmp_path / "log" / "control.txt").write_text(text)
    return tmp_path


def edge(case, sweep, frame):
    entry = case["sweeps"][sweep]
    return entry["first_ns"] + placement.SPACING_NS * frame + entry["params"]["jitter_ns"][frame]

# ============================================================================
# Hand-written requests
# ============================================================================

@pytest.fixture
def placed(tmp_path):
    requests = placement.request_falls(run_folder(tmp_path, REQUESTS.read_text()))
    return placement.place(PLAN, requests)


def test_release_frames_at_their_targets(placed):
    case, rows = placed
    assert [row["request"] for row in rows] == list(LOGGED.values())
    for row in rows:
        offset = edge(case, row["sweep"], row["frame"]) - LOGGED[row["release"]]
        assert offset == pytest.approx(row["target"], abs=1e-6), row


def test_frames_after_a_release_frame_move_with_it(placed):
    case, _ = placed
    assert case["sweeps"][0]["params"]["jitter_ns"] == \
        [0.0, 3001.25, 3001.25, 3001.25, 5998.5, 5998.5, 5998.5, 9010.0]
    assert case["sweeps"][1]["params"]["jitter_ns"] == \
        [0.0, 3005.75, 3005.75, 3005.75, 5990.125, 5990.125, 5990.125, 9001.0]
    assert case["sweeps"][2]["params"]["jitter_ns"] == \
        [0.0, 3005.5, 3005.5, 3005.5, 5992.0, 5992.0, 5992.0, 8998.375]


def test_releases_keep_their_time(placed):
    case, _ = placed
    nominal, _ = placement.place(PLAN)
    assert [reset["at_ns"] for reset in case["resets"]] == [-477.25, -574.5, -476.0]
    assert [stop["at_ns"] for stop in case["stops"]] == [-1065.75, -1190.125, -1101.0]
    for kind in ("resets", "stops"):
        for moved, still in zip(case[kind], nominal[kind]):
            assert edge(case, moved["sweep"], moved["frame"]) + moved["at_ns"] == \
                pytest.approx(edge(nominal, still["sweep"], still["frame"]) + still["at_ns"])
    assert case["host"] == nominal["host"]
    writes = [(op["at_ns"], op["data"]) for op in case["host"] if "write" in op]
    assert writes == [(46690, 1), (48490, 0), (52515, 1), (54315, 0), (58650, 1), (60450, 0)]


def test_missing_request_fails(tmp_path):
    text = REQUESTS.read_text().replace("632980125.000 request_a 0\n", "")
    requests = placement.request_falls(run_folder(tmp_path, text))
    with pytest.raises(SystemExit, match="after the release at 32200 ns"):
        placement.place(PLAN, requests)


def test_unparsed_request_line_fails(tmp_path):
    text = REQUESTS.read_text() + "632980125.000 request_a\n"
    with pytest.raises(SystemExit, match="unparsed line"):
        placement.request_falls(run_folder(tmp_path, text))


def test_run_without_log_fails(tmp_path):
    folder = run_folder(tmp_path, "")
    (folder / "log" / "control.txt").unlink()
    with pytest.raises(SystemExit, match="cannot read the run"):
        placement.request_falls(folder)

# ============================================================================
# Committed scenario
# ============================================================================

def test_committed_scenario_is_the_generator_output(tmp_path):
    # The requests that the committed file was placed on follow from its
    # release frames and their targets
    committed = json.loads(COMMITTED.read_text())
    lines = []
    for sweep, (_, targets) in enumerate(placement.PLAN):
        for frame, target in zip(placement.RELEASE_FRAMES, targets):
            request = edge(committed, sweep, frame) - target
            lines.append(f"{PAYLOAD_PS + request * 1e3:.3f} request_a 0\n")
    folder = run_folder(tmp_path, "".join(lines))
    out = tmp_path / "placed.json"
    run([sys.executable, str(SCRIPT), "--run", str(folder), "--out", str(out)])
    assert out.read_text() == COMMITTED.read_text()
