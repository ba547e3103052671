import pytest

import oracle
import rig


CALO = oracle.calo_payload(electron=(0, 200), photon=(0, 60), sum_et=0x3FFF)
CALO_INVALID = [False, True, True, True, True, True]


def outputs(compounds, source_valid=rig.ALL_VALID, calo=CALO):
    dut = rig.unit(compounds=compounds)
    decision = rig.decide(dut, calo=calo, pileup=oracle.pileup_payload(mult=9, peak2=3),
                          source_valid=source_valid)
    return [(decision.values[24 + g], bool(decision.field_valid[24 + g])) for g in range(16)]


def test_each_operation_on_fields():
    compounds = {op: (0, 1, op) for op in range(8)}
    compounds.update({8 + op: (1, 0, op) for op in range(8)})
    result = outputs(compounds)
    assert [value for value, _ in result] == [200, 260, 140, 140, 60, 200, 0, 0,
                                              60, 260, 0, 140, 60, 200, 0, 0]
    assert all(valid for _, valid in result)


def test_sum_of_wide_fields_is_exact():
    result = outputs({0: (5, 5, 1), 1: (5, 22, 1)})
    assert result[0] == (0x7FFE, True)
    assert result[1] == (0x3FFF + 9, True)


# Read as: a select of 24 or more supplies an operand of value 0 that is invalid
@pytest.mark.parametrize("op", range(8))
def test_select_past_base_fields_on_a(op):
    for a in (24, 25, 39, 63):
        value, valid = outputs({0: (a, 0, op)})[0]
        assert (value, valid) == (oracle.compound_value(op, 0, 200), False), (a, op)


@pytest.mark.parametrize("op", range(1, 8))
def test_select_past_base_fields_on_b(op):
    for b in (24, 40, 63):
        value, valid = outputs({0: (0, b, op)})[0]
        assert (value, valid) == (oracle.compound_value(op, 200, 0), False), (b, op)


def test_pass_ignores_b_select():
    # B is read by no pass-through, so a B select past the base fields leaves it valid
    assert outputs({0: (0, 63, 0)})[0] == (200, True)


def test_validity_of_operands():
    compounds = {
        0: (0, 22, 0),
        1: (22, 0, 0),
        2: (22, 0, 1),
        3: (0, 22, 1),
        4: (22, 23, 5),
        5: (22, 0, 6),
        6: (22, 23, 7),
        7: (0, 1, 3),
    }
    result = outputs(compounds, source_valid=CALO_INVALID)
    assert [valid for _, valid in result[:8]] == [False, True, False, False, True, False, True, False]
    assert result[1][0] == 9
    assert result[4][0] == 9
    assert result[6][0] == 0


def test_compound_feeds_condition():
    dut = rig.unit(compounds={3: (0, 1, 2)}, conditions={0: (27, 2, 140), 1: (27, 0, 140)})
    decision = rig.decide(dut, calo=CALO)
    assert decision.conditions & 3 == 0b01
    assert decision.condition_valid & 3 == 0b11
