import json

import pytest

from model import generate


def frame_case(**case):
    return generate.Case(dict({"crossings": 1200}, **case))


def drifting_case(ppm=370, phase=-6.15, settings=None):
    return {"seed": 5, "crossings": 9000, "bcr_at": 4760,
            "settings": dict({"bcr_preset": 3300, "source_enable": "0x3f"}, **(settings or {})),
            "phases": {"2": phase}, "drift": {"2": ppm}}


# TESTBENCH OFFSET

@pytest.mark.parametrize("ppm, k, drift", [
    (370, 0, 0), (370, -4, 0), (370, 1, 9), (-370, 1, -9), (370, 4, 37), (-370, 4, -37),
    (1000, 500, 12500), (-1000, 500, -12500), (1, 39, 0), (-1, 39, 0), (1, 40, 1), (-1, 40, -1)])
def test_drift_truncates_towards_zero_like_the_testbench(ppm, k, drift):
    assert generate.drift_ps(ppm, k) == drift


def test_setup_phase_is_the_offset_at_crossing_zero():
    case = frame_case(phases={"2": -6.15}, drift={"2": 370})
    assert case.phase_ps[2] == -51250
    assert generate.arrival(-51250, 370, 0) == 3 * -51250 + 1


# WINDOW EDGES
# 1000 ppm moves a frame 25 ps per crossing. The middle edge, 1.5 ticks or 12,500 ps out, is
# reached by frame 500. Frames 334 to 666 arrive 8,350 to 16,650 ps off, between 1 and 2 ticks.

def test_late_drift_leaves_one_window_empty_at_the_middle_edge():
    case = frame_case(drift={"2": 1000})
    captured = case.captured[2]
    assert captured[499] == 499
    assert captured[500] is None
    assert captured[501] == 500
    assert captured[1199] == 1198
    assert case.edges[2] == [[334, 667]]


def test_early_drift_skips_one_frame_at_the_middle_edge():
    case = frame_case(drift={"2": -1000})
    captured = case.captured[2]
    assert captured[499] == 499
    assert captured[500] == 501
    assert captured[501] == 502
    assert 500 not in captured
    assert case.edges[2] == [[333, 665]]


def test_steady_sources_keep_their_own_crossing():
    case = frame_case(phases={"0": -0.95, "1": 0.95}, capture_shift={"4": 1})
    assert case.captured[0][100] == 100
    assert case.captured[1][100] == 100
    assert case.captured[4][100] == 99
    assert case.edges == [[]] * 6


@pytest.mark.parametrize("phase", [1.0, 1.2, -1.5, 1.99])
def test_steady_source_between_windows_is_refused(phase):
    with pytest.raises(generate.CaseError, match="window edge"):
        frame_case(phases={"3": phase})


# COMPARISON

def test_open_crossings_are_not_compared():
    case = generate.Case(drifting_case(settings={"sources": {"2": {"delay": 3}}}))
    case.build()
    assert case.edges[2][:3] == [[1034, 1935], [3738, 4639], [6442, 7343]]
    first, last = [edge for edge in case.edges[2] if edge[0] > case.compare_from][0]
    assert case.known[first + 2] == 1
    assert not any(case.known[first + 3:last + 4])
    assert case.known[last + 4] == 1


def test_prescaled_channel_on_a_drifting_source_is_refused():
    settings = {"conditions": {"0": {"field": "muon_q1_max_pt", "comparison": "greater", "threshold": 9}},
                "channels": {"0": {"enable": True, "conditions": [0], "ratio": "0x55555554"}}}
    with pytest.raises(generate.CaseError, match="prescaler"):
        generate.Case(drifting_case(settings=settings)).build()
    settings["channels"]["0"]["ratio"] = "0xffffffff"
    generate.Case(drifting_case(settings=settings)).build()
    settings["conditions"]["0"]["field"] = "muon_q0_max_pt"
    settings["channels"]["0"]["ratio"] = "0x55555554"
    generate.Case(drifting_case(settings=settings)).build()


def test_generated_files_follow_the_late_source(tmp_path):
    path = tmp_path / "drift.json"
    path.write_text(json.dumps(drifting_case()))
    generate.generate(str(path), str(tmp_path / "out"))
    setup = (tmp_path / "out" / "setup.txt").read_text().splitlines()
    assert "phase 2 -51250" in setup
    assert "drift 2 370" in setup
    reads = [line.split() for line in (tmp_path / "out" / "bus.txt").read_text().splitlines()]
    reads = {fields[2]: fields[3] for fields in reads if fields[1] == "R"}
    assert reads["0127"] == "0001"
    assert "0124" not in reads
    assert reads["0117"] == "0000"
