import pytest

from model import generate
from model.link import ORBIT_LENGTH
from rig import generate_case

SETTINGS = {"bcr_preset": 3400, "source_enable": "0x3f", "accept_latency": 20,
            "conditions": {"0": {"field": "pileup_mult", "comparison": "greater", "threshold": 0x80}},
            "channels": {"0": {"enable": True, "conditions": [0]}}}
PAYLOAD = 0x0A5                      # pile-up peak 0, multiplicity 0xa5


def run(tmp_path, pinned):
    case = {"seed": 5, "crossings": 9000, "settings": SETTINGS, "reads": False}
    if pinned is not None:
        case["pinned"] = pinned
    compare_from, _, expected = generate_case(tmp_path, case)
    stimulus = [line.split() for line in (tmp_path / "out" / "stimulus.txt").read_text().splitlines()]
    return compare_from, stimulus, expected


def bunch(compare_from, k):
    # The bring-up commit applies at an orbit start, so compare_from has bunch count 0
    return (k - compare_from) % ORBIT_LENGTH


def test_pinned_payload_lands_on_its_bunches_only(tmp_path):
    pin = {"source": 5, "bunches": [0, 1, 3563], "payload": hex(PAYLOAD)}
    compare_from, plain, _ = run(tmp_path / "plain", None)
    _, pinned, _ = run(tmp_path / "pinned", [pin])
    changed = 0
    for k, (a, b) in enumerate(zip(plain, pinned)):
        assert a[:8] == b[:8], "source 0 to 4 moved at %d" % k
        if bunch(compare_from, k) in (0, 1, 3563):
            assert int(b[8], 16) >> 12 == PAYLOAD
            changed += a[8] != b[8]
        else:
            assert a[8] == b[8], "unpinned crossing %d changed" % k
    assert changed > 0


def test_pinned_payload_reaches_the_decisions(tmp_path):
    pin = {"source": 5, "bunches": [0], "payload": hex(PAYLOAD)}
    compare_from, _, expected = run(tmp_path, [pin])
    starts = [fields for fields in expected[compare_from:]
              if fields[1] == "1" and bunch(compare_from, int(fields[0])) == 0]
    assert starts and all(int(fields[3], 16) & 1 for fields in starts)


def test_pinned_payload_wider_than_the_source_is_refused(tmp_path):
    with pytest.raises(generate.CaseError, match="wider than the payload"):
        run(tmp_path, [{"source": 5, "bunches": [0], "payload": "0x1000"}])


def test_pinned_bunch_outside_the_orbit_is_refused(tmp_path):
    with pytest.raises(generate.CaseError, match="outside the orbit"):
        run(tmp_path, [{"source": 5, "bunches": [ORBIT_LENGTH], "payload": hex(PAYLOAD)}])
