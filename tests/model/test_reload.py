import pytest

import oracle
import rig


ORBIT = oracle.ORBIT
CONTROL, STATUS, COMMIT = 0x0002, 0x0003, 0x0004
THRESHOLD_0, CHAN_CONTROL_1 = 0x1101, 0x1210
CALO = oracle.calo_payload(electron=(0, 5))
RELOAD, OWED_RELOAD = 178, 354
SETTINGS = dict(source_enable=0x3F, conditions={0: (0, 0, 0)},
                channels={0: {"conditions": [0], "ratio": 0x7FFFFFFF}})


def frames(bunch_id):
    payloads = [CALO, 0, 0, 0, 0, 0]
    return [oracle.make_frame(s, payloads[s], bunch_id) for s in range(6)]


def running_unit(crossings=1000):
    stream = rig.Stream(rig.unit(**SETTINGS))
    stream.run_to(crossings, calo=CALO)
    return stream.dut


def pending(dut):
    return rig.read_ok(dut, COMMIT) & 1


def test_freeze_from_the_reset_request_until_the_reload_has_settled():
    dut = running_unit()
    rig.write_ok(dut, CONTROL, 0x0001)
    assert pending(dut) == 1
    assert dut.write(THRESHOLD_0, 0x0042) is False
    result = dut.evaluate(frames=frames(0))
    assert result.in_reset
    assert pending(dut) == 1 and rig.read_ok(dut, STATUS) & 0x42 == 0x40
    assert dut.write(THRESHOLD_0, 0x0042) is False
    assert dut.write(COMMIT, 1) is False
    for _ in range(RELOAD):
        assert not dut.evaluate(frames=frames(0)).commit_applied
        assert pending(dut) == 1
        assert dut.write(THRESHOLD_0, 0x0042) is False
    result = dut.evaluate(frames=frames(0))
    assert result.commit_applied and result.bunch_count == RELOAD
    for _ in range(11):
        assert pending(dut) == 1
        assert dut.write(THRESHOLD_0, 0x0042) is False
        dut.evaluate(frames=frames(0))
    assert pending(dut) == 0
    rig.write_ok(dut, THRESHOLD_0, 0x0042)
    assert rig.read_ok(dut, THRESHOLD_0) == 0x0042


def test_freeze_holds_through_a_long_reset():
    dut = running_unit()
    for _ in range(500):
        dut.evaluate(frames=None, reset=True)
        assert pending(dut) == 1 and rig.read_ok(dut, STATUS) & 0x42 == 0x40
        assert dut.write(CHAN_CONTROL_1, 1) is False
    applied = [dut.evaluate(frames=None).commit_applied for _ in range(RELOAD + 1)]
    for _ in range(11):
        dut.evaluate(frames=None)
    assert applied == [False] * RELOAD + [True] and pending(dut) == 0
    rig.write_ok(dut, CHAN_CONTROL_1, 1)


def test_reload_takes_the_committed_image_with_a_prescaler_reset():
    dut = running_unit(1001)
    rig.write_ok(dut, CHAN_CONTROL_1, 1)
    rig.write_ok(dut, 0x000B, 7)
    assert dut.prescalers[0].accumulator != 0
    assert not dut.active.channels[1].enable
    rig.write_ok(dut, CONTROL, 0x0001)
    for _ in range(RELOAD + 2):
        dut.evaluate(frames=frames(0))
    assert not dut.active.channels[1].enable
    assert dut.active.label_offset == 0
    assert dut.active.channels[0].conditions == 1
    assert dut.prescalers[0].ratio == 0x7FFFFFFF
    assert rig.read_ok(dut, CHAN_CONTROL_1) == 1


def test_pending_commit_is_completed_by_the_reload():
    dut = running_unit()
    rig.write_ok(dut, CHAN_CONTROL_1, 1)
    rig.write_ok(dut, COMMIT, 1)
    rig.write_ok(dut, CONTROL, 0x0001)
    for _ in range(2 * ORBIT):
        dut.evaluate(frames=None)
    assert dut.active.channels[1].enable
    assert [crossing for crossing, _, _ in dut.applies] == [1001 + OWED_RELOAD]
    assert pending(dut) == 0


@pytest.mark.parametrize("after, owed", [(1, True), (6, True), (7, False), (20, False)])
def test_reset_before_the_core_served_the_apply_leaves_it_owed(after, owed):
    stream = rig.Stream(rig.unit(**SETTINGS))
    stream.run_to(1000, calo=CALO)
    dut = stream.dut
    rig.write_ok(dut, 0x000B, 5)
    rig.write_ok(dut, COMMIT, 1)
    stream.run_to(ORBIT + after, calo=CALO)
    assert dut.active.label_offset == 5
    dut.evaluate(frames=None, reset=True)
    assert dut.active.label_offset == 0
    for _ in range(OWED_RELOAD + 1):
        dut.evaluate(frames=None)
    assert dut.active.label_offset == 5
    reload = dut.applies[-1][0] - (ORBIT + after + 1)
    assert reload == (OWED_RELOAD if owed else RELOAD)


@pytest.mark.parametrize("tick, owed", [(-1, True), (0, True), (17, True), (19, True), (20, False),
                                        (21, False), (25, False)])
def test_reset_in_a_tick_of_the_apply_is_owed_before_edge_20(tick, owed):
    stream = rig.Stream(rig.unit(**SETTINGS))
    stream.run_to(1000, calo=CALO)
    dut = stream.dut
    rig.write_ok(dut, 0x000B, 5)
    rig.write_ok(dut, COMMIT, 1)
    stream.run_to(ORBIT + tick // 3, calo=CALO)
    dut.evaluate(frames=None, reset=True, reset_phase=tick % 3)
    for _ in range(OWED_RELOAD + 1):
        dut.evaluate(frames=None)
    assert dut.active.label_offset == 5
    reload = dut.applies[-1][0] - (ORBIT + tick // 3 + 1)
    assert reload == (OWED_RELOAD if owed else RELOAD)


def test_bunch_counter_reset_before_the_reload_is_not_adopted():
    dut = running_unit()
    dut.evaluate(frames=None, reset=True)
    dut.evaluate(frames=None, bcr=True)
    assert not dut.adopted and dut.bcr_errors == 0
    for _ in range(RELOAD - 1):
        dut.evaluate(frames=None)
    dut.evaluate(frames=None, bcr=True)
    assert dut.adopted
