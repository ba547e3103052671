import pytest

from model import generate

ETHERNET = {"dest_mac": "02:4c:30:00:00:01", "source_mac": "02:4c:30:00:00:02", "dest_ip": "10.40.0.1",
            "source_ip": "10.40.0.2", "dest_port": 50000, "source_port": 50001, "timeout": 5, "enable": True}
SETTINGS = {"bcr_preset": 3300, "source_enable": "0x3f", "accept_latency": 40,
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
    reset = {"type": "core_reset", "after": 300, "empty_accepts": {"from": 192, "count": 8}}
    settings = dict(SETTINGS, accept_latency=240)
    _, _, frames = run(tmp_path, readout_case(crossings=14000, events=[reset], settings=settings))
    assert len(frames) == 8
    assert all(line.split()[2] == "ffffffff" and int(line.split()[3], 16) == 0xA800 for line in frames)


@pytest.mark.parametrize("start, count", [(10, 20), (40, 170), (191, 8)])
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


def test_resume_check_follows_its_pause(tmp_path):
    events = [{"type": "pause", "after": 500, "quanta": 300},
              {"type": "transmit_reset", "after": 900, "ns": 2000},
              {"type": "resume", "after": 1100, "ns": 3500}]
    setup, bus, _ = run(tmp_path, readout_case(events=events))
    commands = [line.split()[1:] for line in bus if line.split()[1] in ("PAUSE", "TRANSMIT_RESET", "RESUME_WITHIN")]
    assert commands == [["PAUSE", "300"], ["TRANSMIT_RESET", "2000"], ["RESUME_WITHIN", "3500"]]
    assert "cut_packets 1" in setup


def test_resume_check_takes_no_access(tmp_path):
    events = [{"type": "pause", "after": 500, "quanta": 300},
              {"type": "resume", "after": 600, "ns": 1500, "access": ["R", "0x0003", "0x0003", "0x0003"]}]
    with pytest.raises(generate.CaseError, match="no reset to follow"):
        run(tmp_path, readout_case(events=events))


def stimulus_accepts(tmp_path):
    lines = (tmp_path / "out" / "stimulus.txt").read_text().splitlines()
    return [int(line.split()[0]) for line in lines if line.split()[2] == "1"]


def test_unlocked_accepts_are_sent_and_give_no_frame(tmp_path):
    stop = {"type": "clock_stop", "after": 300, "crossings": 200,
            "unlocked_accepts": {"from": 10, "count": 50}, "relock_accepts": {"from": 700, "count": 4}}
    _, bus, frames = run(tmp_path, readout_case(crossings=14000, events=[stop]))
    start = int(next(line.split()[0] for line in bus if line.split()[1] == "CLOCK_STOP"))
    sent = stimulus_accepts(tmp_path)
    assert list(range(start + 10, start + 60)) + list(range(start + 700, start + 704)) == sent
    assert [int(line.split()[1]) for line in frames] == list(range(start + 700, start + 704))
    assert [int(line.split()[0]) for line in frames] == [0, 1, 2, 3]
    assert {line.split()[2] for line in frames} == {"000000c0"}


@pytest.mark.parametrize("spec", [{"unlocked_accepts": {"from": 4, "count": 10}},
                                  {"unlocked_accepts": {"from": 400, "count": 41}},
                                  {"relock_accepts": {"from": 600, "count": 4}}])
def test_accepts_near_the_lock_edges_are_refused(tmp_path, spec):
    stop = dict({"type": "clock_stop", "after": 300, "crossings": 200}, **spec)
    with pytest.raises(generate.CaseError, match="clock stop at"):
        run(tmp_path, readout_case(crossings=14000, events=[stop]))


def test_memory_lock_drop_declares_no_lost_range(tmp_path):
    drop = {"type": "lock_drop", "domain": "memory", "after": 500, "offset": -1, "ns": 2000}
    setup, bus, _ = run(tmp_path, readout_case(events=[drop], accepts={"after": list(range(480, 496))}))
    assert [line.split()[1:] for line in bus if line.split()[1] == "LOCK_DROP"] == [["LOCK_DROP", "memory", "-1", "2000"]]
    assert not any(line.startswith("lost") for line in setup)


def test_core_lock_drop_is_followed_by_a_bring_up(tmp_path):
    drop = {"type": "lock_drop", "domain": "core", "after": 300, "offset": 2, "ns": 1000}
    _, bus, frames = run(tmp_path, readout_case(crossings=14000, events=[drop],
                                                accepts={"after": list(range(284, 300))}))
    commands = [line.split()[1:] for line in bus if line.split()[1] in ("LOCK_DROP", "WAITCORE", "WAITLOCK")]
    assert commands == [["WAITLOCK", "003f"], ["LOCK_DROP", "core", "2", "1000"], ["WAITCORE"], ["WAITLOCK", "003f"]]
    assert [line.split()[2] for line in frames] == ["ffffffff"] * 16


@pytest.mark.parametrize("event", [{"domain": "memory", "offset": 4}, {"domain": "transmit", "offset": 0}])
def test_lock_drop_outside_its_range_is_refused(tmp_path, event):
    drop = dict({"type": "lock_drop", "after": 500, "ns": 2000}, **event)
    with pytest.raises(generate.CaseError, match="lock drop at"):
        run(tmp_path, readout_case(events=[drop]))


def test_start_after_apply_is_announced_with_two(tmp_path):
    commit = {"type": "commit", "after": 100, "on_wire": "start", "settings": {"ethernet": {"dest_port": 50100}}}
    _, bus, _ = run(tmp_path, readout_case(events=[commit]))
    assert [line.split()[-1] for line in bus if line.split()[1] == "ETHERNET"] == ["0", "2"]


def test_source_stop_on_a_prescaled_source_is_refused(tmp_path):
    settings = dict(SETTINGS, channels={"0": {"enable": True, "conditions": [0], "ratio": "0x55555554"}})
    stop = {"type": "source_stop", "after": 500, "source": 0, "ns": 1000}
    with pytest.raises(generate.CaseError, match="prescaler"):
        run(tmp_path, readout_case(events=[stop], settings=settings))
    run(tmp_path, readout_case(events=[dict(stop, source=1)], settings=settings))


# SETTINGS CHAINS

FULL_SETTINGS = dict(SETTINGS, channels={"0": {"enable": True, "conditions": [0], "ratio": "0xffffffff"}})


def test_reload_only_bring_up_compares_the_committed_settings(tmp_path):
    events = [{"after": 100, "type": "sequence", "steps": [{"write": "0x1101", "data": "0x0010"}]},
              {"after": 300, "type": "clock_stop", "crossings": 400, "rewrite": False}]
    case = generate.Case(readout_case(crossings=16000, events=events, settings=FULL_SETTINGS))
    case.build()
    stop = [k for k, fields in case.ops if fields[0] == "CLOCK_STOP"][0]
    assert not [k for k, fields in case.ops if fields[0] == "WRITE" and fields[1] == 0x0004 and k > stop]
    assert case.settings.conditions[0].threshold == 200
    assert case.shadow.conditions[0].threshold == 0x10
    assert case.compare_regions[-1][0] == [k for k in range(stop, case.length) if case.bcr[k]][0] + 1


def test_reload_only_bring_up_refuses_a_prescaler(tmp_path):
    events = [{"after": 300, "type": "clock_stop", "crossings": 400, "rewrite": False}]
    settings = dict(SETTINGS, channels={"0": {"enable": True, "conditions": [0], "ratio": "0x7fffffff"}})
    with pytest.raises(generate.CaseError, match="prescaler"):
        generate.Case(readout_case(crossings=16000, events=events, settings=settings)).build()


@pytest.mark.parametrize("after, allowed", [(4030, True), (4100, True), (4005, False)])
def test_core_reset_during_a_load(after, allowed):
    events = [{"after": 4000, "type": "commit", "settings": {"conditions": {"0": {"threshold": 150}}}},
              {"after": after, "type": "core_reset", "during_load": True,
               "access": ["WE", "0x1101", "0x0001"]}]
    case = generate.Case(readout_case(crossings=20000, events=events, settings=FULL_SETTINGS))
    if allowed:
        case.build()
        assert [fields[2:] for _, fields in case.ops if fields[0] == "AFTER_RESET"] == [
            ("WE", "0x1101", "0x0001")]
    else:
        with pytest.raises(generate.CaseError, match="overlaps"):
            case.build()


def test_write_after_a_reset_must_be_refused(tmp_path):
    bus_reset = {"after": 500, "type": "bus_reset", "ns": 1000, "access": ["W", "0x1101", "0x0001"]}
    with pytest.raises(generate.CaseError, match="only R, RE, RX and WE"):
        run(tmp_path, readout_case(events=[bus_reset]))
    run(tmp_path, readout_case(events=[dict(bus_reset, access=["WE", "0x1101", "0x0001"])]))


def test_pause_with_a_receive_error_has_its_own_command(tmp_path):
    events = [{"type": "pause", "after": 500, "quanta": 65535, "receive_error": True},
              {"type": "pause", "after": 900, "quanta": 20, "unicast": True}]
    _, bus, _ = run(tmp_path, readout_case(events=events))
    commands = [line.split()[1:] for line in bus if line.split()[1].startswith("PAUSE")]
    assert commands == [["PAUSE_RECEIVE_ERROR", "65535"], ["PAUSE_UNICAST", "20"]]


def test_unicast_pause_with_a_receive_error_is_refused(tmp_path):
    events = [{"type": "pause", "after": 500, "quanta": 10, "unicast": True, "receive_error": True}]
    with pytest.raises(generate.CaseError, match="either unicast or carries a receive error"):
        run(tmp_path, readout_case(events=events))
