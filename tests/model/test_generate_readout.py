import pytest

from model import generate

ETHERNET = {"dest_mac": "02:4c:30:00:00:01", "source_mac": "02:4c:30:00:00:02", "dest_ip": "10.40.0.1",
            "source_ip": "10.40.0.2", "dest_port": 50000, "source_port": 50001, "timeout": 5, "enable": True}
SETTINGS = {"bcr_preset": 3400, "source_enable": "0x3f", "accept_latency": 40,
            "conditions": {"0": {"field": "calo_electron_et", "comparison": "greater", "threshold": 200}},
            "channels": {"0": {"enable": True, "conditions": [0]}}, "ethernet": ETHERNET}


def readout_case(**extra):
    case = {"seed": 5, "crossings": 9000, "settings": SETTINGS, "readout": {"drain_us": 50}, "reads": False}
    case.update(extra)
    return case


def run(tmp_path, case):
    path = tmp_path / "case.json"
    path.write_text(__import__("json").dumps(case))
    generate.generate(str(path), str(tmp_path / "out"))
    read = lambda name: (tmp_path / "out" / name).read_text().splitlines()
    return read("setup.txt"), read("bus.txt"), read("frames.txt")


def test_every_ethernet_change_is_announced_after_its_commit(tmp_path):
    commit = {"type": "commit", "after": 100, "on_wire": True,
              "settings": {"ethernet": {"dest_ip": "10.40.1.17", "phy_address": 9}}}
    setup, bus, _ = run(tmp_path, readout_case(events=[commit]))
    assert "ethernet 024c30000001 024c30000002 0a280001 0a280002 c350 c351" in setup
    lines = [(i, line.split()) for i, line in enumerate(bus) if line.split()[1] == "ETHERNET"]
    assert len(lines) == 2
    first, second = lines
    assert first[1][3:] == ["024c30000001", "024c30000002", "0a280001", "0a280002", "c350", "c351", "0001", "0"]
    assert second[1][3:] == ["024c30000001", "024c30000002", "0a280111", "0a280002", "c350", "c351", "0901", "1"]
    for i, fields in lines:
        assert bus[i - 1].split()[1:] == ["W", "0004", "0001"]
        assert bus[i - 1].split()[0] == fields[0]
        assert int(fields[2]) > int(fields[0])
    assert not any(line.split()[1] == "PHY_ADDRESS" for line in bus)


def test_phy_address_leads_the_bus_file(tmp_path):
    _, bus, _ = run(tmp_path, readout_case(readout={"drain_us": 50, "phy_address": 12}))
    assert bus[0] == "0 PHY_ADDRESS 12"


def test_held_accepts_give_128_full_frames_then_empty_ones(tmp_path):
    hold = {"type": "memory_reset", "after": 500, "ns": 10000, "accepts": {"from": 20, "count": 300}}
    setup, _, frames = run(tmp_path, readout_case(crossings=12000, events=[hold]))
    assert len(frames) == 300
    masks = [line.split()[2] for line in frames]
    empty = [int(line.split()[3], 16) & 0x0800 for line in frames]
    assert masks == ["ffffffff"] * 300
    assert empty == [0] * 128 + [0x0800] * 172
    assert not any(line.startswith("lost") and int(line.split()[2]) >= 0 for line in setup)


def test_held_accepts_must_stay_inside_the_hold(tmp_path):
    hold = {"type": "memory_reset", "after": 500, "ns": 5000, "accepts": {"from": 20, "count": 300}}
    with pytest.raises(generate.CaseError, match="not inside"):
        run(tmp_path, readout_case(crossings=12000, events=[hold]))


def test_accepts_may_not_follow_a_hold_before_the_queue_is_served(tmp_path):
    hold = {"type": "memory_reset", "after": 500, "ns": 10000, "accepts": {"from": 20, "count": 300}}
    with pytest.raises(generate.CaseError, match="accept between"):
        run(tmp_path, readout_case(crossings=12000, events=[hold], accepts={"after": [1500]}))


def test_reset_accepts_give_empty_frames_compared_whole(tmp_path):
    reset = {"type": "core_reset", "after": 300, "empty_accepts": {"from": 40, "count": 20}}
    settings = dict(SETTINGS, accept_latency=240)
    _, _, frames = run(tmp_path, readout_case(crossings=14000, events=[reset], settings=settings))
    assert len(frames) == 20
    assert all(line.split()[2] == "ffffffff" and int(line.split()[3], 16) == 0xA800 for line in frames)


@pytest.mark.parametrize("start, count", [(10, 20), (40, 170)])
def test_reset_accepts_outside_the_certain_stretch_are_refused(tmp_path, start, count):
    reset = {"type": "core_reset", "after": 300, "empty_accepts": {"from": start, "count": count}}
    settings = dict(SETTINGS, accept_latency=240)
    with pytest.raises(generate.CaseError, match="may name a crossing after"):
        run(tmp_path, readout_case(crossings=14000, events=[reset], settings=settings))


def test_operation_inside_a_held_reset_is_refused(tmp_path):
    events = [{"type": "memory_reset", "after": 500, "ns": 10000},
              {"type": "pause", "after": 600, "quanta": 10}]
    with pytest.raises(generate.CaseError, match="inside the reset held"):
        run(tmp_path, readout_case(events=events))


def test_level_and_throttle_reads_while_the_derandomizer_is_held(tmp_path):
    hold = {"type": "memory_reset", "after": 500, "ns": 10000, "accepts": {"from": 20, "count": 300}}
    reads = {"type": "sequence", "after": 912, "steps": [{"read": "0x0012"}, {"read": "0x0003", "mask": "0x0020"}]}
    _, bus, _ = run(tmp_path, readout_case(crossings=12000, events=[hold, reads]))
    assert [line.split()[1:] for line in bus if line.split()[1] == "R"][:2] == [
        ["R", "0012", "0080", "ffff"], ["R", "0003", "3f2f", "0020"]]


def test_level_read_while_the_queue_drains_is_refused(tmp_path):
    hold = {"type": "memory_reset", "after": 500, "ns": 10000, "accepts": {"from": 20, "count": 300}}
    read = {"type": "sequence", "after": 2000, "steps": [{"read": "0x0012"}]}
    with pytest.raises(generate.CaseError, match="level is moving"):
        run(tmp_path, readout_case(crossings=12000, events=[hold, read]))
