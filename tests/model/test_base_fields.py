import itertools
import random

import pytest

import model
import oracle


ALL_VALID = [True] * 6

CALO = oracle.calo_payload(electron=(0xF, 0xE1), photon=(0x1, 0x02), hadron=(0x7, 0x83),
                           pi0_local=(0x0, 0x44), pi0_global=(0xA, 0xFF),
                           sum_et=0x3FFE, spd_mult=0x2A5)
MUONS = [
    oracle.muon_payload((40, 0x1), (90, 0x2)),
    oracle.muon_payload((90, 0x3), (0, 0x4)),
    oracle.muon_payload((200, 0x5), (12, 0x6)),
    oracle.muon_payload((0, 0x7), (200, 0x8)),
]
PILEUP = oracle.pileup_payload(mult=0x9C, peak2=0xB)


def evaluate(calo=CALO, muons=MUONS, pileup=PILEUP, source_valid=ALL_VALID):
    values, valid = model.base_fields(calo, list(muons), pileup, list(source_valid))
    return list(values), [bool(v) for v in valid]


def test_field_values_by_hand():
    values, valid = evaluate()
    assert values[0:7] == [0xE1, 0x02, 0x83, 0x44, 0xFF, 0x3FFE, 0x2A5]
    # sorted: 200 (i=4), 200 (i=7), 90 (i=1), 90 (i=2), 40, 12, 0 (i=3), 0 (i=6)
    assert values[7:15] == [200, 200, 90, 90, 40, 12, 0, 0]
    assert values[15] == 400
    assert values[16:20] == [90, 90, 200, 200]
    assert values[20] == 6
    assert values[21] == (2 << 4) | 0x5
    assert values[22:24] == [0x9C, 0xB]
    assert all(valid)


def test_pt1_position_uses_tie_winner():
    muons = [oracle.muon_payload((5, 0x1), (5, 0x2))] * 2 + [
        oracle.muon_payload((9, 0xC), (0, 0)), oracle.muon_payload((3, 0), (9, 0xD))]
    values, _ = evaluate(muons=muons)
    assert values[21] == (2 << 4) | 0xC
    assert values[7:9] == [9, 9]


def test_pt1_position_quadrant_three():
    muons = [oracle.muon_payload((1, 0), (2, 0))] * 3 + [oracle.muon_payload((3, 0x9), (250, 0xF))]
    values, _ = evaluate(muons=muons)
    assert values[21] == 0x3F
    assert values[15] == 253


def test_pt_sum_is_nine_bits():
    muons = [oracle.muon_payload((255, 0), (255, 0))] + [oracle.muon_payload()] * 3
    values, _ = evaluate(muons=muons)
    assert values[15] == 510
    assert values[20] == 2


def test_muon_count_zero():
    values, _ = evaluate(muons=[0, 0, 0, 0])
    assert values[20] == 0
    assert values[7:16] == [0] * 9


def test_calorimeter_extremes():
    full = oracle.calo_payload(*[(0xF, 0xFF)] * 5, sum_et=0x3FFF, spd_mult=0x3FF)
    values, _ = evaluate(calo=full)
    assert values[0:7] == [0xFF] * 5 + [0x3FFF, 0x3FF]
    values, _ = evaluate(calo=oracle.calo_payload(sum_et=0x1000))
    assert values[5] == 0x1000 and values[6] == 0


def test_regions_do_not_leak_into_energies():
    calo = oracle.calo_payload(*[(0xF, 0x00)] * 5)
    values, _ = evaluate(calo=calo)
    assert values[0:7] == [0] * 7


def test_random_against_hand_decoder():
    generator = random.Random(21)
    for _ in range(500):
        calo = generator.getrandbits(84)
        muons = [generator.getrandbits(24) for _ in range(4)]
        pileup = generator.getrandbits(12)
        source_valid = [generator.random() < 0.7 for _ in range(6)]
        assert evaluate(calo, muons, pileup, source_valid) == oracle.base_fields(calo, muons, pileup, source_valid)


CALO_FIELDS = range(0, 7)
SORTED_FIELDS = list(range(7, 16)) + [20, 21]
QUADRANT_FIELDS = range(16, 20)
PILEUP_FIELDS = (22, 23)


@pytest.mark.parametrize("source_valid", list(itertools.product([False, True], repeat=6)))
def test_validity_dependencies(source_valid):
    _, valid = evaluate(source_valid=source_valid)
    calo, q0, q1, q2, q3, pileup = source_valid
    for field in CALO_FIELDS:
        assert valid[field] is calo, field
    for field in SORTED_FIELDS:
        assert valid[field] is (q0 and q1 and q2 and q3), field
    for q, field in enumerate(QUADRANT_FIELDS):
        assert valid[field] is source_valid[1 + q], field
    for field in PILEUP_FIELDS:
        assert valid[field] is pileup, field


def test_invalid_quadrant_still_sorted():
    # Values with an invalid quadrant are taken as computed from the received frame
    values_valid, _ = evaluate()
    values, valid = evaluate(source_valid=[True, True, True, False, True, True])
    assert values[7:16] == values_valid[7:16]
    assert values[20:22] == values_valid[20:22]
    assert values[21] == (2 << 4) | 0x5
    assert not valid[7] and valid[16] and not valid[18]
