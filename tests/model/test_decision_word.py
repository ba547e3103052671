import random

import pytest

import model
import oracle
import rig


GREATER = 0

# condition k is electron > k, so electron = n makes conditions 0 to n-1 true
CONDITIONS = {k: (0, GREATER, k) for k in range(8)}


def word_for(channels, electron, bunch_count=0, valid=True, label_offset=0):
    dut = rig.unit(conditions=CONDITIONS, channels=channels, label_offset=label_offset)
    decision = rig.decide(dut, calo=oracle.calo_payload(electron=(0, electron)), bunch_count=bunch_count, valid=valid)
    return decision.word


def test_no_channel_passed():
    assert word_for({0: {"conditions": [3]}}, electron=2) == 0x8


def test_decision_bit():
    assert word_for({0: {"conditions": [3]}}, electron=4) == 0x9


def test_forced_needs_every_passed_channel_forced():
    channels = {0: {"conditions": [0], "forced": True}, 1: {"conditions": [1], "forced": True},
                2: {"conditions": [2]}}
    assert word_for(channels, electron=2) == 0xB
    assert word_for(channels, electron=3) == 0x9
    assert word_for(channels, electron=1) == 0xB


def test_forced_ignores_prescaled_channel():
    channels = {0: {"conditions": [0], "forced": True}, 1: {"conditions": [0], "ratio": 0}}
    assert word_for(channels, electron=1) == 0xB


def test_timing_from_any_passed_channel():
    channels = {0: {"conditions": [0]}, 1: {"conditions": [1], "timing": True}}
    assert word_for(channels, electron=1) == 0x9
    assert word_for(channels, electron=2) == 0xD


def test_timing_ignores_prescaled_channel():
    channels = {0: {"conditions": [0]}, 1: {"conditions": [0], "timing": True, "ratio": 0}}
    assert word_for(channels, electron=1) == 0x9


def test_timing_alone_gives_no_decision():
    channels = {0: {"conditions": [5], "timing": True, "forced": True}}
    assert word_for(channels, electron=1) == 0x8


def test_all_flags():
    channels = {0: {"conditions": [0], "timing": True, "forced": True}}
    assert word_for(channels, electron=1) == 0xF


def test_invalid_decision_zeroes_low_bits():
    channels = {0: {"conditions": [0], "timing": True, "forced": True}}
    assert word_for(channels, electron=1, bunch_count=0x123, valid=False) == 0x1230
    assert word_for(channels, electron=1, bunch_count=0x123, valid=True) == 0x123F


@pytest.mark.parametrize("bunch_count, label_offset, label", [
    (0, 0, 0), (3563, 0, 3563), (0, 1, 3563), (100, 100, 0), (99, 100, 3563),
    (3562, 3563, 3563), (1000, 3000, 1564), (3563, 3563, 0), (2047, 0, 2047)])
def test_bunch_label(bunch_count, label_offset, label):
    word = word_for({}, electron=0, bunch_count=bunch_count, label_offset=label_offset)
    assert word == (label << 4) | 0x8


def test_decision_word_function():
    generator = random.Random(61)
    for _ in range(2000):
        passed = generator.getrandbits(32) & generator.getrandbits(32) if generator.random() < 0.8 else 0
        forced = generator.getrandbits(32) | (passed if generator.random() < 0.3 else 0)
        timing = generator.getrandbits(32) & generator.getrandbits(32) & generator.getrandbits(32)
        valid = generator.random() < 0.8
        bunch_id = generator.randrange(oracle.ORBIT)
        channels = [k for k in range(32) if (passed >> k) & 1]
        expected = oracle.decision_word(channels, [(forced >> k) & 1 for k in range(32)],
                                        [(timing >> k) & 1 for k in range(32)], valid, bunch_id)
        assert model.decision_word(passed, forced, timing, valid, bunch_id) == expected


def test_lanes_follow_word():
    dut = rig.unit(conditions=CONDITIONS, channels={0: {"conditions": [0]}})
    decision = rig.decide(dut, calo=oracle.calo_payload(electron=(0, 1)), bunch_count=0xABC)
    assert decision.word == 0xABC9
    crc = oracle.crc8_serial(0xABC9, 16)
    assert tuple(decision.lanes()) == (0xBC9, (crc << 4) | 0xA)


def test_prescaled_sequence_counts_firings_only():
    dut = rig.unit(conditions=CONDITIONS, channels={0: {"conditions": [0], "ratio": 0x7FFFFFFF}})
    pattern = [1, 0, 0, 1, 1, 0, 1, 1, 0, 0, 1]
    reference = oracle.AccumulatorPrescaler(0x7FFFFFFF)
    for n, electron in enumerate(pattern):
        decision = rig.decide(dut, calo=oracle.calo_payload(electron=(0, electron)), bunch_count=n)
        expected = reference.fire() if electron else False
        assert decision.fired == electron
        assert decision.passed == int(expected), n
        assert decision.word & 1 == int(expected)


def test_prescalers_are_per_channel():
    channels = {0: {"conditions": [0], "ratio": 0x7FFFFFFF}, 1: {"conditions": [1], "ratio": 0x3FFFFFFF}}
    dut = rig.unit(conditions=CONDITIONS, channels=channels)
    references = [oracle.AccumulatorPrescaler(0x7FFFFFFF), oracle.AccumulatorPrescaler(0x3FFFFFFF)]
    for n in range(40):
        electron = 2 if n % 3 else 1
        decision = rig.decide(dut, calo=oracle.calo_payload(electron=(0, electron)), bunch_count=n)
        expected = int(references[0].fire())
        if electron == 2:
            expected |= int(references[1].fire()) << 1
        assert decision.passed == expected, n
