import pytest

from model import generate
from rig import generate_case

SETTINGS = {"bcr_preset": 3400, "source_enable": "0x3f", "accept_latency": 20,
            "conditions": {"0": {"field": "calo_electron_et", "comparison": "greater", "threshold": 150}},
            "channels": {"0": {"enable": True, "conditions": [0]}}}


def run(tmp_path, events, crossings=20000):
    case = {"seed": 3, "crossings": crossings, "settings": SETTINGS, "accepts": {"rate": 0.02},
            "events": events, "reads": False}
    return generate_case(tmp_path, case)


def compared(expected):
    return [int(fields[0]) for fields in expected if fields[1] == "1"]


def test_runt_at_lock_follows_its_clock_stop(tmp_path):
    stop = {"type": "clock_stop", "after": 1500, "crossings": 40, "runt_at_lock": True}
    compare_from, bus, _ = run(tmp_path, [stop])
    k = compare_from + 1500
    assert "%d CLOCK_STOP 1000" % k in bus
    assert bus[bus.index("%d CLOCK_STOP 1000" % k) + 1] == "%d RUNT lock" % (k + 1)
    assert "%d WAITCORE" % (k + 40) in bus


def test_runt_at_lock_leaves_the_expected_words_of_the_stop_alone(tmp_path):
    stop = {"type": "clock_stop", "after": 1500, "crossings": 40}
    _, _, plain = run(tmp_path / "plain", [stop])
    _, _, runt = run(tmp_path / "runt", [dict(stop, runt_at_lock=True)])
    assert plain == runt


def test_runt_at_lock_needs_a_stop_longer_than_a_slot(tmp_path):
    stop = {"type": "clock_stop", "after": 1500, "crossings": 12, "runt_at_lock": True}
    with pytest.raises(generate.CaseError, match="too short for a runt"):
        run(tmp_path, [stop])


def test_runt_in_steady_running_is_a_core_reset(tmp_path):
    compare_from, bus, expected = run(tmp_path, [{"type": "runt", "after": 1500}])
    k = compare_from + 1500
    assert "%d RUNT now" % k in bus
    assert "%d WAITCORE" % (k + 12) in bus
    kept = compared(expected)
    assert max(n for n in kept if n < k) == k - generate.OUTPUT_CROSSINGS - 3
    resumed = min(n for n in kept if n > k)
    assert resumed > k + 12 + 400
    assert all(n in kept for n in range(resumed, 20000))


def test_runt_must_not_overlap_a_bring_up(tmp_path):
    with pytest.raises(generate.CaseError, match="runt at .* overlaps"):
        run(tmp_path, [{"type": "runt", "after": 5}])


def test_no_accesses_during_a_runt(tmp_path):
    runt = {"type": "runt", "after": 1500, "during": [{"read": "0x0003"}]}
    with pytest.raises(generate.CaseError, match="no accesses during"):
        run(tmp_path, [runt])
