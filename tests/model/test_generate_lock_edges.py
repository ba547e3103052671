import pytest

from model import generate
from rig import generate_case

SETTINGS = {"bcr_preset": 3300, "source_enable": "0x1f", "accept_latency": 20,
            "conditions": {"0": {"field": "calo_electron_et", "comparison": "greater", "threshold": 150}},
            "channels": {"0": {"enable": True, "conditions": [0]}}}


def run(tmp_path, events, crossings=9000):
    case = {"seed": 5, "crossings": crossings, "settings": SETTINGS, "events": events, "reads": False}
    compare_from, _, expected = generate_case(tmp_path, case)
    words = {int(fields[0]): (fields[1] == "1", int(fields[2], 16) >> 3 & 1) for fields in expected}
    return compare_from, words


def bad_run(after=300, count=4, exact=True, source=2):
    return {"type": "crc_error", "source": source, "after": after, "count": count, "exact_relock": exact}


# LOCK LOSS AND RELOCK

def test_exact_relock_compares_the_valid_bit_from_the_lost_lock_to_the_relock(tmp_path):
    compare_from, words = run(tmp_path, [bad_run()])
    last_bad = compare_from + 303
    assert all(words[n][0] for n in range(last_bad - 10, last_bad + 200))
    assert [words[n][1] for n in range(last_bad - 3, last_bad + 2)] == [1, 1, 1, 1, 0]
    assert all(words[n][1] == 0 for n in range(last_bad + 1, last_bad + 33))
    assert words[last_bad + 33][1] == 1


def test_plain_run_of_four_leaves_the_lock_edges_out(tmp_path):
    compare_from, words = run(tmp_path, [bad_run(exact=False)])
    last_bad = compare_from + 303
    assert not words[last_bad + 1][0]
    assert not words[last_bad + 33][0]


@pytest.mark.parametrize("count", [3, 5])
def test_exact_relock_needs_a_run_of_four(tmp_path, count):
    with pytest.raises(generate.CaseError, match="bad frames, not 4"):
        run(tmp_path, [bad_run(count=count)])


def test_exact_relock_refuses_other_bad_frames_after_it(tmp_path):
    with pytest.raises(generate.CaseError, match="other bad frames"):
        run(tmp_path, [bad_run(), {"type": "crc_error", "source": 2, "after": 400}])


def test_exact_relock_refuses_a_source_with_a_recent_error(tmp_path):
    with pytest.raises(generate.CaseError, match="may not be locked before the run"):
        run(tmp_path, [{"type": "crc_error", "source": 2, "after": 200}, bad_run()])


# SOURCES ENABLED BY A COMMIT

def enable(settings=None, **options):
    return dict({"type": "commit", "after": 400, "compare_enable": True,
                 "settings": settings or {"source_enable": "0x3f"}}, **options)


def test_enabled_source_holds_the_apply_crossing_invalid(tmp_path):
    compare_from, words = run(tmp_path, [enable()])
    applied = compare_from + generate.ORBIT_LENGTH
    assert [words[n] for n in range(applied - 2, applied + 1)] == [(True, 1), (True, 1), (True, 0)]
    assert all(words[n] == (True, 0) for n in range(applied, applied + 32))
    assert not words[applied + 32][0]


def test_enable_without_the_option_leaves_the_apply_out(tmp_path):
    compare_from, words = run(tmp_path, [enable(compare_enable=False)])
    applied = compare_from + generate.ORBIT_LENGTH
    assert not any(words[n][0] for n in range(applied - 2, applied + 32))


@pytest.mark.parametrize("settings, message", [
    ({"source_enable": "0x0f"}, "does not only enable"),
    ({"source_enable": "0x3f", "sources": {"5": {"delay": 2}}}, "changes SRC_CONFIG or SRC_DELAY"),
    ({"source_enable": "0x3f", "dead_timeout": 1}, "DEAD_TIMEOUT 1"),
])
def test_compared_enable_refuses_other_source_changes(tmp_path, settings, message):
    with pytest.raises(generate.CaseError, match=message):
        run(tmp_path, [enable(settings)])
