import pytest

from model import generate

from test_generate_readout import SETTINGS, readout_case, run as run_readout
from test_generate_runt import compared, run


def test_pin_stop_holds_the_pin_and_reads_status_inside_the_outage(tmp_path):
    compare_from, bus, _ = run(tmp_path, [{"type": "pin_stop", "after": 1500, "crossings": 12}])
    k = compare_from + 1500
    assert "%d PIN_STOP 300" % k in bus
    read = bus[bus.index("%d PIN_STOP 300" % k) + 1].split()
    assert read[:3] == [str(k + 8), "R", "0003"]
    assert int(read[3], 16) & 0x3 == 0x1 and read[4] == "0003"
    assert "%d WAITCORE" % (k + 8 + generate.READ_SLOT) in bus


def test_pin_stop_cuts_the_words_from_five_crossings_before_it(tmp_path):
    compare_from, _, expected = run(tmp_path, [{"type": "pin_stop", "after": 1500, "crossings": 8}])
    k = compare_from + 1500
    kept = compared(expected)
    assert max(n for n in kept if n < k) == k - 6
    resumed = min(n for n in kept if n > k)
    assert resumed > k + 8 + 400
    assert all(n in kept for n in range(resumed, 20000))


@pytest.mark.parametrize("crossings", [7, 13])
def test_pin_stop_length_stays_between_the_status_read_and_the_monitor(tmp_path, crossings):
    with pytest.raises(generate.CaseError, match="outside 8 to 12"):
        run(tmp_path, [{"type": "pin_stop", "after": 1500, "crossings": crossings}])


def test_no_accesses_during_a_pin_stop(tmp_path):
    stop = {"type": "pin_stop", "after": 1500, "crossings": 10, "during": [{"read": "0x0003"}]}
    with pytest.raises(generate.CaseError, match="no accesses during"):
        run(tmp_path, [stop])


def test_accept_in_the_crossing_before_the_reset_gets_an_empty_frame(tmp_path):
    stop = {"type": "pin_stop", "after": 1500, "crossings": 8}
    _, _, frames = run_readout(tmp_path, readout_case(crossings=14000, events=[stop],
                                                      accepts={"after": [1500, 1501, 1502]}))
    fields = [line.split() for line in frames]
    assert [f[2] for f in fields] == ["ffffffff"] * 3
    assert [int(f[3], 16) & 0x0800 for f in fields] == [0, 0, 0x0800]


@pytest.mark.parametrize("kind", ["core_reset", "runt"])
def test_accept_in_the_crossing_before_an_untimed_reset_is_refused(tmp_path, kind):
    event = {"type": kind, "after": 1500}
    with pytest.raises(generate.CaseError, match="while the core may be in reset"):
        run_readout(tmp_path, readout_case(crossings=14000, events=[event], accepts={"after": [1499]}))


def test_adopting_crossing_is_compared_when_every_channel_passes_all(tmp_path):
    settings = dict(SETTINGS, channels={"0": {"enable": True, "conditions": [0], "ratio": "0xffffffff"}})
    case = readout_case(settings=settings)
    _, _, frames = run_readout(tmp_path, case)
    stimulus = (tmp_path / "out" / "stimulus.txt").read_text().splitlines()
    expected = (tmp_path / "out" / "expected.txt").read_text().splitlines()
    adopting = next(int(line.split()[0]) for line in stimulus if line.split()[1] == "1")
    assert expected[adopting - 1].split()[1] == "0"
    assert all(line.split()[1] == "1" for line in expected[adopting:adopting + 500])
