import random

import pytest

import oracle
import rig


GREATER, LESS, EQUAL, NOT_EQUAL = range(4)

# electron > 100, photon > 100, pile-up multiplicity == 7, a select past the last field, hadron != 0
CONDITIONS = {0: (0, GREATER, 100), 1: (1, GREATER, 100), 2: (22, EQUAL, 7), 3: (45, EQUAL, 0), 79: (2, NOT_EQUAL, 0)}


def inputs(electron=0, photon=0, hadron=0, mult=0, source_valid=rig.ALL_VALID):
    return {
        "calo": oracle.calo_payload(electron=(0, electron), photon=(0, photon), hadron=(0, hadron)),
        "pileup": oracle.pileup_payload(mult=mult),
        "source_valid": source_valid,
    }


def fired(channels, **kwargs):
    dut = rig.unit(conditions=CONDITIONS, channels=channels)
    return rig.decide(dut, **inputs(**kwargs)).fired


def test_single_condition():
    channels = {0: {"conditions": [0]}}
    assert fired(channels, electron=101) == 1
    assert fired(channels, electron=100) == 0


def test_disabled_channel_never_fires():
    channels = {0: {"enable": False, "conditions": [0]}, 1: {"enable": False, "conditions": [1], "invert": [1]}}
    assert fired(channels, electron=200, photon=0) == 0


def test_channel_without_conditions_never_fires():
    channels = {0: {"conditions": []}, 1: {"conditions": [], "invert": [0, 1]}}
    assert fired(channels, electron=200, photon=200) == 0
    assert fired(channels) == 0


def test_all_enabled_conditions_needed():
    channels = {5: {"conditions": [0, 1, 2]}}
    assert fired(channels, electron=150, photon=150, mult=7) == 1 << 5
    assert fired(channels, electron=150, photon=150, mult=6) == 0
    assert fired(channels, electron=150, photon=50, mult=7) == 0


def test_invert_turns_condition_into_veto():
    channels = {2: {"conditions": [0, 1], "invert": [1]}}
    assert fired(channels, electron=150, photon=50) == 1 << 2
    assert fired(channels, electron=150, photon=150) == 0


def test_invert_without_enable_is_ignored():
    channels = {3: {"conditions": [0], "invert": [1, 2]}}
    assert fired(channels, electron=150, photon=150, mult=7) == 1 << 3


@pytest.mark.parametrize("invert", [[], [0], [3]])
def test_invalid_condition_blocks_even_when_inverted(invert):
    dead_calo = [False, True, True, True, True, True]
    channels = {0: {"conditions": [0], "invert": invert}}
    assert fired(channels, electron=0, source_valid=dead_calo) == 0
    assert fired(channels, electron=150, source_valid=dead_calo) == 0
    channels = {1: {"conditions": [2, 3], "invert": invert}}
    assert fired(channels, mult=7) == 0


def test_inverted_invalid_condition_blocks_a_true_one():
    channels = {4: {"conditions": [0, 2], "invert": [2]}}
    assert fired(channels, electron=150, mult=1) == 1 << 4
    dead_pileup = [True, True, True, True, True, False]
    assert fired(channels, electron=150, mult=1, source_valid=dead_pileup) == 0


def test_high_condition_and_last_channel():
    channels = {31: {"conditions": [79]}, 30: {"conditions": [79], "invert": [79]}}
    assert fired(channels, hadron=1) == 1 << 31
    assert fired(channels, hadron=0) == 1 << 30


def test_fired_is_before_prescaler():
    channels = {0: {"conditions": [0], "ratio": 0}, 1: {"conditions": [0]}}
    dut = rig.unit(conditions=CONDITIONS, channels=channels)
    decision = rig.decide(dut, **inputs(electron=150))
    assert decision.fired == 0b11
    assert decision.passed == 0b10


def test_random_matrix_against_hand_model():
    generator = random.Random(51)
    conditions = {c: (generator.choice([0, 1, 2, 22, 23, 50]), generator.randrange(4), generator.randrange(8))
                  for c in range(80)}
    channels = {}
    for k in range(32):
        enabled = set(generator.sample(range(80), generator.choice([0, 1, 2, 3])))
        inverted = set(generator.sample(range(80), 6)) | set(generator.sample(sorted(enabled), len(enabled) // 2))
        channels[k] = {"enable": generator.random() < 0.9, "conditions": sorted(enabled), "invert": sorted(inverted)}
    dut = rig.unit(conditions=conditions, channels=channels)
    for _ in range(300):
        case = inputs(electron=generator.randrange(8), photon=generator.randrange(8), hadron=generator.randrange(8),
                      mult=generator.randrange(8), source_valid=[generator.random() < 0.85 for _ in range(6)])
        decision = rig.decide(dut, **case)
        bits, valid_bits = decision.conditions, decision.condition_valid
        expected = 0
        for k, channel in channels.items():
            if oracle.channel_fires(channel["enable"], channel["conditions"], set(channel["invert"]), bits, valid_bits):
                expected |= 1 << k
        assert decision.fired == expected
