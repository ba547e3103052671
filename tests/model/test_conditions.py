import random

import pytest

import oracle
import rig


GREATER, LESS, EQUAL, NOT_EQUAL = range(4)


def single(field, comparison, threshold, **inputs):
    dut = rig.unit(conditions={0: (field, comparison, threshold)})
    decision = rig.decide(dut, **inputs)
    return bool(decision.conditions & 1), bool(decision.condition_valid & 1)


@pytest.mark.parametrize("comparison, value, threshold, expected", [
    (GREATER, 101, 100, True),
    (GREATER, 100, 100, False),
    (GREATER, 99, 100, False),
    (LESS, 99, 100, True),
    (LESS, 100, 100, False),
    (LESS, 101, 100, False),
    (EQUAL, 100, 100, True),
    (EQUAL, 101, 100, False),
    (NOT_EQUAL, 100, 100, False),
    (NOT_EQUAL, 0, 100, True),
    (GREATER, 255, 0xFFFF, False),
    (LESS, 0, 0, False),
    (LESS, 255, 0xFFFF, True),
    (GREATER, 0, 0, False),
])
def test_comparison_on_calorimeter_field(comparison, value, threshold, expected):
    calo = oracle.calo_payload(electron=(0, value))
    assert single(0, comparison, threshold, calo=calo) == (expected, True)


@pytest.mark.parametrize("value, threshold", [
    (0x0FFF, 0x1000), (0x1000, 0x0FFF), (0x003F, 0x0040), (0x0040, 0x003F),
    (0x1FC0, 0x203F), (0x3FFF, 0x3FFF), (0x2041, 0x2040), (0x0FC0, 0x103F),
])
def test_sum_et_across_slice_boundaries(value, threshold):
    calo = oracle.calo_payload(sum_et=value)
    for comparison in range(4):
        expected = oracle.compare(comparison, value, threshold)
        assert single(5, comparison, threshold, calo=calo) == (expected, True), (comparison, hex(value), hex(threshold))


@pytest.mark.parametrize("field", [40, 41, 47, 63])
def test_select_past_last_field_is_invalid(field):
    calo = oracle.calo_payload(electron=(0, 9), sum_et=9)
    for comparison in range(4):
        assert single(field, comparison, 0, calo=calo) == (False, False)


def test_last_field_is_selectable():
    dut = rig.unit(compounds={15: (0, 1, 1)}, conditions={0: (39, EQUAL, 30)})
    decision = rig.decide(dut, calo=oracle.calo_payload(electron=(0, 10), photon=(0, 20)))
    assert (decision.conditions & 1, decision.condition_valid & 1) == (1, 1)


@pytest.mark.parametrize("comparison, threshold", [
    (GREATER, 0), (LESS, 0xFFFF), (NOT_EQUAL, 1), (EQUAL, 77)])
def test_invalid_field_gives_false_and_invalid(comparison, threshold):
    calo = oracle.calo_payload(electron=(0, 77))
    source_valid = [False, True, True, True, True, True]
    assert single(0, comparison, threshold, calo=calo, source_valid=source_valid) == (False, False)


def test_invalid_quadrant_blocks_sorted_field_only():
    dut = rig.unit(conditions={0: (7, GREATER, 0), 1: (16, GREATER, 0), 2: (17, GREATER, 0), 3: (20, GREATER, 0)})
    muons = [oracle.muon_payload((10, 0), (20, 0))] * 4
    decision = rig.decide(dut, muons=muons, source_valid=[True, True, False, True, True, True])
    assert decision.condition_valid & 0xF == 0b0010
    assert decision.conditions & 0xF == 0b0010


def test_condition_index_maps_to_mask_bit():
    conditions = {c: (0, EQUAL, c) for c in range(80)}
    dut = rig.unit(conditions=conditions)
    for value in (0, 1, 40, 63, 64, 79):
        decision = rig.decide(dut, calo=oracle.calo_payload(electron=(0, value)))
        assert decision.conditions == 1 << value
        assert decision.condition_valid == (1 << 80) - 1
        assert decision.condition(value) and not decision.condition((value + 1) % 80)


def random_case(generator):
    conditions = {}
    for c in range(80):
        field = generator.randrange(48) if generator.random() < 0.9 else generator.randrange(40, 64)
        threshold = generator.choice([generator.randrange(1 << 16), generator.randrange(256), generator.randrange(16)])
        conditions[c] = (field, generator.randrange(4), threshold)
    compounds = {g: (generator.randrange(24), generator.randrange(24), generator.randrange(8)) for g in range(16)}
    inputs = {
        "calo": generator.getrandbits(84),
        "muons": [generator.getrandbits(24) for _ in range(4)],
        "pileup": generator.getrandbits(12),
        "source_valid": [generator.random() < 0.8 for _ in range(6)],
    }
    return conditions, compounds, inputs


def test_random_settings_against_hand_model():
    generator = random.Random(41)
    for _ in range(60):
        conditions, compounds, inputs = random_case(generator)
        dut = rig.unit(conditions=conditions, compounds=compounds)
        decision = rig.decide(dut, **inputs)
        values, valid = oracle.base_fields(inputs["calo"], inputs["muons"], inputs["pileup"], inputs["source_valid"])
        extra_values, extra_valid = oracle.compound_outputs([compounds[g] for g in range(16)], values, valid)
        values, valid = values + extra_values, valid + extra_valid
        for field in range(40):
            if valid[field]:
                assert decision.values[field] == values[field], field
            assert bool(decision.field_valid[field]) == valid[field], field
        expected = oracle.condition_outputs([conditions[c] for c in range(80)], values, valid)
        assert (decision.conditions, decision.condition_valid) == expected
