import json

import pytest

from model import generate
from rig import generate_case

from test_generate_readout import SETTINGS as READOUT_SETTINGS, readout_case, run as run_readout

ORBIT = 3564
PRESCALED = {"bcr_preset": 3300, "source_enable": "0x3f", "accept_latency": 20,
             "conditions": {"0": {"field": "calo_electron_et", "comparison": "greater", "threshold": 150}},
             "channels": {"0": {"enable": True, "conditions": [0], "ratio": "0x55555554"},
                          "7": {"enable": False, "conditions": [0], "ratio": "0xffffffff"}}}


TRANSPARENT = dict(PRESCALED, bcr_preset=3400,
                   channels={"0": {"enable": True, "conditions": [0], "ratio": "0xffffffff"}})


def run_case(tmp_path, settings, events, crossings=20000, **extra):
    case = dict({"seed": 3, "crossings": crossings, "settings": settings, "events": events, "reads": False},
                **extra)
    return generate_case(tmp_path, case)


def run_prescaled(tmp_path, events, crossings=20000):
    compare_from, bus, _ = run_case(tmp_path, PRESCALED, events, crossings)
    return compare_from, bus


def run(tmp_path, events, crossings=20000, **extra):
    return run_case(tmp_path, TRANSPARENT, events, crossings, **extra)


# REQUESTS RIGHT AFTER AN APPLY

def refused_then_taken(after):
    return {"after": 100, "type": "sequence", "steps": [
        {"bunch": 3352}, {"write": "0x1101", "data": 120}, {"commit": {}, "prescaler_reset": True},
        {"after_apply": after}, {"write": "0x0004", "data": "0x0003", "expect": "error"},
        {"commit": {}, "prescaler_reset": True}]}


def test_request_in_the_crossing_after_an_apply_is_refused_and_the_next_taken(tmp_path):
    compare_from, bus = run_prescaled(tmp_path, [refused_then_taken(1)])
    applied = compare_from + ORBIT
    assert "%d W 0004 0003" % (compare_from + 3364) in bus
    assert "%d WE 0004 0003" % (applied + 1) in bus
    assert "%d W 0004 0003" % (applied + 13) in bus


def test_request_two_crossings_after_an_apply_may_meet_the_fall_of_pending(tmp_path):
    with pytest.raises(generate.CaseError, match="within 12 crossings"):
        run_prescaled(tmp_path, [refused_then_taken(2)])


def test_after_apply_needs_a_commit_before_it(tmp_path):
    steps = [{"after_apply": 1}, {"read": "0x0004"}]
    with pytest.raises(generate.CaseError, match="no commit came before"):
        run_prescaled(tmp_path, [{"after": 100, "type": "sequence", "steps": steps}])


# LOCK DROPS AT A TICK OF AN APPLY

def drop(tick, **extra):
    event = {"after": 100, "bunch": 3340, "type": "commit",
             "settings": {"label_offset": 3, "conditions": {"0": {"threshold": 120}}},
             "drop": dict({"tick": tick, "ns": 1000}, **extra)}
    return event


@pytest.mark.parametrize("tick, window", [(-1, "8990 9130"), (19, "8990 9130"), (20, "4590 4730"),
                                          (25, "4590 4730")])
def test_drop_before_edge_20_expects_the_owed_reload(tmp_path, tick, window):
    compare_from, bus, expected = run(tmp_path, [drop(tick)], crossings=20000)
    applied = compare_from + ORBIT
    assert "%d APPLY_DROP %d %d 1000" % (applied - 2, applied, tick) in bus
    assert "%d PENDING_FALL %s" % (applied - 2, window) in bus
    kept = [int(fields[0]) for fields in expected if fields[1] == "1"]
    assert max(n for n in kept if n < applied) == applied + tick // 3 - generate.OUTPUT_CROSSINGS - 3
    assert min(n for n in kept if n > applied) > applied + 1000


@pytest.mark.parametrize("tick", [-2, 26])
def test_drop_outside_the_apply_is_refused(tmp_path, tick):
    with pytest.raises(generate.CaseError, match="outside -1 to 25"):
        run(tmp_path, [drop(tick)], crossings=14000)


def test_drop_leaves_time_for_pending_to_fall(tmp_path):
    with pytest.raises(generate.CaseError, match="before COMMIT.pending has certainly fallen"):
        run(tmp_path, [drop(20)], crossings=14000, relock_wait=300)


def test_drop_needs_a_reload_without_prescalers(tmp_path):
    with pytest.raises(generate.CaseError, match="prescaler would carry"):
        run_prescaled(tmp_path, [drop(10)], crossings=14000)


# WRITES CUT BY A BUS RESET

@pytest.mark.parametrize("cycle, outcome", [(0, None), (2, None), (3, generate.WRITTEN), (12, generate.WRITTEN),
                                            (13, 14), (17, 14)])
def test_cut_ratio_outcome_follows_the_reach_of_the_reset(cycle, outcome):
    assert generate.cut_outcome(cycle, generate.CUT_RATIO_ANSWER) == outcome


@pytest.mark.parametrize("cycle, outcome", [(0, None), (2, None), (3, 4), (4, 4), (9, 4)])
def test_cut_commit_is_answered_up_to_the_edge_after_the_reset(cycle, outcome):
    assert generate.cut_outcome(cycle, generate.CUT_DECISION) == outcome


def test_cut_ratio_writes_are_followed_by_the_shadow_value(tmp_path):
    steps = [{"cut_ratio": "0x127c", "cycle": [0, 5, 13], "old": "0x13579bdf", "new": "0x2468ace0"}]
    compare_from, bus = run_prescaled(tmp_path, [{"after": 100, "type": "sequence", "steps": steps}])
    k = compare_from + 100
    assert "%d CUT_RATIO 0 127c 13579bdf 2468ace0 none" % k in bus
    assert "%d CUT_RATIO 5 127c 13579bdf 2468ace0 written" % (k + generate.CUT_RATIO_SLOT) in bus
    assert "%d CUT_RATIO 13 127c 13579bdf 2468ace0 14" % (k + 2 * generate.CUT_RATIO_SLOT) in bus
    k += 3 * generate.CUT_RATIO_SLOT
    assert bus[bus.index("%d W 127d ffff" % k) + 1] == "%d W 127c ffff" % (k + 12)


def test_cut_ratio_needs_a_low_half_below_its_high_half(tmp_path):
    steps = [{"cut_ratio": "0x4007", "cycle": 3, "old": 0, "new": 1}]
    with pytest.raises(generate.CaseError, match="not a low half"):
        run_prescaled(tmp_path, [{"after": 100, "type": "sequence", "steps": steps}])


def test_cut_commit_waits_for_the_orbit_start_it_takes(tmp_path):
    steps = [{"bunch": 3000}, {"cut_commit": [2, 3]}, {"read": "0x0003"}]
    compare_from, bus = run_prescaled(tmp_path, [{"after": 100, "type": "sequence", "steps": steps}])
    k = compare_from + 3000
    assert "%d CUT_COMMIT 2 none" % k in bus
    assert "%d CUT_COMMIT 3 4" % (k + generate.CUT_COMMIT_SLOT) in bus
    assert bus[bus.index("%d CUT_COMMIT 3 4" % (k + generate.CUT_COMMIT_SLOT)) + 1].split()[:2] == \
        [str(compare_from + ORBIT + generate.COMMIT_QUIET), "R"]


def test_cut_commit_that_is_answered_applies_the_staged_settings(tmp_path):
    def decisions(path, cycles):
        steps = [{"write": "0x1101", "data": 120}, {"cut_commit": cycles}]
        compare_from, bus, expected = run_case(path, PRESCALED, [{"after": 100, "type": "sequence",
                                                                  "steps": steps}], reads=True)
        return compare_from, bus, {int(fields[0]): fields[2:] for fields in expected if fields[1] == "1"}

    compare_from, bus, taken = decisions(tmp_path / "taken", [2, 3])
    _, _, dropped = decisions(tmp_path / "dropped", [0, 2])
    applied = compare_from + ORBIT
    assert [line for line in bus if line.split()[1:3] == ["R", "0005"]]
    assert all(taken[k] == dropped[k] for k in taken if k < applied)
    assert any(taken[k] != dropped[k] for k in taken if k >= applied)


def test_cut_commit_toggle_is_known_to_later_reads(tmp_path):
    steps = [{"cut_commit": [1, 3]}, {"read": "0x0004"}]
    _, bus = run_prescaled(tmp_path, [{"after": 100, "type": "sequence", "steps": steps}])
    assert [line for line in bus if line.split()[1:4] == ["R", "0004", "0002"]]


def test_cut_write_must_not_meet_a_pending_commit(tmp_path):
    steps = [{"commit": {"conditions": {"0": {"threshold": 99}}}}]
    events = [{"after": 100, "type": "sequence", "steps": steps},
              {"after": 200, "type": "sequence", "steps": [{"cut_commit": 0}]}]
    with pytest.raises(generate.CaseError, match="overlaps"):
        run_prescaled(tmp_path, events)


def test_cut_write_during_a_reload_is_refused(tmp_path):
    steps = [{"cut_ratio": "0x127c", "cycle": 3, "old": 0, "new": 1}]
    with pytest.raises(generate.CaseError, match="CUT_RATIO at .* while a commit is pending"):
        run_prescaled(tmp_path, [{"after": 100, "type": "core_reset", "then": steps}])


# BUNCH-COUNTER RESET AND ACCEPTS BEFORE THE RELOAD

def reload_reset(**extra):
    return dict({"type": "core_reset", "after": 300, "rewrite": False}, **extra)


def test_reload_accepts_compare_every_word_but_the_bunch_count(tmp_path):
    settings = dict(READOUT_SETTINGS, accept_latency=20,
                    channels={"0": {"enable": True, "conditions": [0], "ratio": "0xffffffff"}})
    event = reload_reset(reload_accepts={"from": 124, "count": 55})
    _, _, frames = run_readout(tmp_path, readout_case(crossings=14000, settings=settings, events=[event]))
    assert len(frames) == 55
    for line in frames:
        fields = line.split()
        assert len(fields) == 36
        # Every word but the labelled bunch ID (1) and the fields (22 to 31)
        assert fields[2] == "003ffffd" and fields[35] == "000f"
        assert int(fields[3 + 4], 16) & 0xF == 0


@pytest.mark.parametrize("start, count", [(30, 20), (124, 56)])
def test_reload_accepts_stay_between_the_release_and_the_reload(tmp_path, start, count):
    event = reload_reset(reload_accepts={"from": start, "count": count})
    with pytest.raises(generate.CaseError, match="not all sampled before the reload"):
        run(tmp_path, [event], crossings=14000)


def test_ignored_bcr_is_sent_between_the_release_and_the_reload(tmp_path):
    compare_from, _, _ = run(tmp_path, [reload_reset(ignored_bcr=110)], crossings=14000)
    stimulus = (tmp_path / "out" / "stimulus.txt").read_text().splitlines()
    k = compare_from + 300
    assert stimulus[k + 110].split()[1] == "1"


@pytest.mark.parametrize("after", [10, 178])
def test_ignored_bcr_outside_the_reload_wait_is_refused(tmp_path, after):
    with pytest.raises(generate.CaseError, match="not between its release and its reload"):
        run(tmp_path, [reload_reset(ignored_bcr=after)], crossings=14000)


def test_ignored_bcr_where_a_wrong_adoption_would_pass_is_refused(tmp_path):
    # The sources count 300 + offset there, and 328 has the low four bits of the preset 3400
    with pytest.raises(generate.CaseError, match="would pass unnoticed"):
        run(tmp_path, [reload_reset(ignored_bcr=28)], crossings=14000)
