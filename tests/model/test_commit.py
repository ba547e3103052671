import pytest

import model
import oracle
import rig


ORBIT = oracle.ORBIT
COMMIT, COMMIT_ORBIT_LOW, COMMIT_ORBIT_HIGH = 0x0004, 0x0005, 0x0006
THRESHOLD_0 = 0x1101

OLD = dict(source_enable=0x3F, conditions={0: (0, 0, 0)})
NEW = dict(source_enable=0x3F, conditions={0: (0, 0, 0)}, channels={0: {"conditions": [0]}})
CALO = oracle.calo_payload(electron=(0, 5))


def load_shadow(dut, active):
    for address, data in active.register_writes():
        if address not in (0x0002, COMMIT):
            rig.write_ok(dut, address, data)


def request_at(request, new=NEW, command=1, end=None, old=OLD):
    stream = rig.Stream(rig.unit(**old))
    stream.run_to(request, calo=CALO)
    # The request counts from the crossing the unit is about to evaluate
    assert stream.dut.crossing == request
    load_shadow(stream.dut, rig.settings(**new))
    rig.write_ok(stream.dut, COMMIT, command)
    stream.run_to(end or request + 2 * ORBIT, calo=CALO)
    return stream


def first_decision(stream):
    for result in stream.results:
        if result.decision.fired & 1:
            return result.decision.crossing
    return None


@pytest.mark.parametrize("lead, applied", [
    (400, ORBIT), (183, ORBIT), (182, ORBIT), (181, 2 * ORBIT), (180, 2 * ORBIT), (1, 2 * ORBIT)])
def test_apply_at_first_orbit_start_after_the_load(lead, applied):
    stream = request_at(ORBIT - lead, end=2 * ORBIT + 10)
    assert first_decision(stream) == applied


def test_apply_after_orbit_start():
    stream = request_at(ORBIT + 1, end=2 * ORBIT + 10)
    assert first_decision(stream) == 2 * ORBIT


def test_new_settings_hold_after_commit():
    stream = request_at(1000, end=ORBIT + 200)
    for bits in ([result.decision.fired & 1 for result in stream.results],
                 [result.decision.word & 1 for result in stream.results]):
        assert bits[:ORBIT] == [0] * ORBIT
        assert bits[ORBIT:] == [1] * 200


def test_pending_and_refused_writes():
    stream = rig.Stream(rig.unit(**OLD))
    dut = stream.dut
    stream.run_to(2000, calo=CALO)
    assert rig.read_ok(dut, COMMIT) & 1 == 0
    rig.write_ok(dut, THRESHOLD_0, 0x0123)
    rig.write_ok(dut, COMMIT, 1)
    assert rig.read_ok(dut, COMMIT) & 1 == 1
    stream.run_to(ORBIT - 1, calo=CALO)
    assert rig.read_ok(dut, COMMIT) & 1 == 1
    assert dut.write(THRESHOLD_0, 0x0456) is False
    assert rig.read_ok(dut, THRESHOLD_0) == 0x0123
    stream.run_to(ORBIT + 1, calo=CALO)
    assert rig.read_ok(dut, COMMIT) & 1 == 1
    assert dut.write(THRESHOLD_0, 0x0456) is False
    assert dut.write(COMMIT, 1) is False
    stream.run_to(ORBIT + 9, calo=CALO)
    assert rig.read_ok(dut, COMMIT) & 1 == 1
    stream.run_to(ORBIT + 12, calo=CALO)
    assert rig.read_ok(dut, COMMIT) & 1 == 0
    rig.write_ok(dut, THRESHOLD_0, 0x0456)
    assert rig.read_ok(dut, THRESHOLD_0) == 0x0456


def test_commit_orbit_register():
    stream = request_at(2 * ORBIT - 200, end=2 * ORBIT + 5)
    applied = stream.results[2 * ORBIT].decision
    assert first_decision(stream) == 2 * ORBIT
    assert rig.read32(stream.dut, COMMIT_ORBIT_LOW) == applied.orbit
    assert stream.results[2 * ORBIT - 1].decision.orbit == applied.orbit - 1


def test_commit_bit_one_reads_the_request_toggle():
    stream = rig.Stream(rig.unit(**OLD))
    dut = stream.dut
    stream.run_to(2000, calo=CALO)
    assert rig.read_ok(dut, COMMIT) == 0
    rig.write_ok(dut, COMMIT, 1)
    assert rig.read_ok(dut, COMMIT) == 3
    assert dut.write(COMMIT, 1) is False
    stream.run_to(ORBIT + 12, calo=CALO)
    assert rig.read_ok(dut, COMMIT) == 2
    rig.write_ok(dut, COMMIT, 1)
    stream.run_to(2 * ORBIT + 12, calo=CALO)
    assert rig.read_ok(dut, COMMIT) == 0


def test_label_offset_changes_with_decision_settings():
    # LABEL_OFFSET is taken as a decision setting
    new = dict(NEW, label_offset=5)
    stream = request_at(1000, new=new, end=ORBIT + 3)
    words = [stream.results[d].decision.word for d in (ORBIT - 1, ORBIT, ORBIT + 1)]
    assert [word >> 4 for word in words] == [3563, 3559, 3560]


def prescaled_run(command):
    channel = {0: {"conditions": [0], "ratio": 0x7FFFFFFF}}
    settings = dict(source_enable=0x3F, conditions={0: (0, 0, 0)}, channels=channel)
    stream = rig.Stream(rig.unit(**settings))
    stream.step(calo=oracle.calo_payload(electron=(0, 0)))
    stream.run_to(1000, calo=CALO)
    load_shadow(stream.dut, rig.settings(**settings))
    rig.write_ok(stream.dut, COMMIT, command)
    stream.run_to(ORBIT + 20, calo=CALO)
    return [result.decision.passed & 1 for result in stream.results]


def test_prescaler_reset_at_commit():
    passed = prescaled_run(0b11)
    # firings start at crossing 1, so every even crossing passes until the reset
    assert passed[ORBIT - 6:ORBIT] == [1, 0, 1, 0, 1, 0]
    assert passed[ORBIT:ORBIT + 6] == [0, 1, 0, 1, 0, 1]


def test_commit_without_prescaler_reset_keeps_accumulators():
    passed = prescaled_run(0b01)
    assert passed[ORBIT - 6:ORBIT + 6] == [1, 0] * 6


def test_ratio_through_bus_takes_both_halves():
    settings = dict(source_enable=0x3F, conditions={0: (0, 0, 0)},
                    channels={0: {"conditions": [0], "ratio": 0x3FFFFFFF}})
    stream = request_at(100, new=settings, command=0b11, end=ORBIT + 12)
    passed = [stream.results[d].decision.passed & 1 for d in range(ORBIT, ORBIT + 12)]
    assert passed == [0, 0, 0, 1] * 3


def test_reset_values_before_first_commit():
    dut = model.DecisionUnit(ready=True)
    assert rig.read_ok(dut, 0x000D) == 16
    assert rig.read_ok(dut, 0x000E) == 20
    assert rig.read_ok(dut, 0x000F) == 1
    assert rig.read_ok(dut, 0x000C) & 0x3F == 0
    for k in range(32):
        assert rig.read_ok(dut, 0x1200 + 16 * k) & 1 == 0
    assert rig.read_ok(dut, 0x0100) & 3 == 2


def test_adoption_in_the_apply_crossing_takes_the_new_preset():
    stream = rig.Stream(rig.unit(**OLD))
    dut = stream.dut
    stream.run_to(ORBIT - 400, calo=CALO)
    load_shadow(dut, rig.settings(bcr_preset=100, **NEW))
    rig.write_ok(dut, 0x0002, 0x0002)
    rig.write_ok(dut, COMMIT, 1)
    stream.run_to(ORBIT, calo=CALO)
    result = dut.evaluate(bcr=True)
    assert result.commit_applied
    assert result.bunch_count == 100 and result.orbit == 0
    assert rig.read32(dut, COMMIT_ORBIT_LOW) == 1


def test_adoption_of_a_zero_preset_does_not_apply():
    stream = rig.Stream(rig.unit(**OLD))
    dut = stream.dut
    stream.run_to(ORBIT - 600, calo=CALO)
    load_shadow(dut, rig.settings(**NEW))
    rig.write_ok(dut, 0x0002, 0x0002)
    rig.write_ok(dut, COMMIT, 1)
    stream.run_to(ORBIT - 300, calo=CALO)
    result = dut.evaluate(bcr=True)
    assert result.bunch_count == 0 and not result.commit_applied
