import pytest

import model
import oracle


def firings(prescaler, count):
    return [bool(prescaler.fire()) for _ in range(count)]


def test_full_ratio_passes_every_firing():
    assert firings(model.Prescaler(0xFFFFFFFF), 1000) == [True] * 1000


def test_half_ratio_passes_second_firing_first():
    assert firings(model.Prescaler(0x7FFFFFFF), 10) == [False, True] * 5


def test_quarter_ratio():
    assert firings(model.Prescaler(0x3FFFFFFF), 12) == [False, False, False, True] * 3


def test_three_quarter_ratio():
    # A: 0xC0000000, 0x80000000 carry, 0x40000000 carry, 0 carry
    assert firings(model.Prescaler(0xBFFFFFFF), 8) == [False, True, True, True] * 2


def test_zero_ratio_does_not_pass_early():
    assert firings(model.Prescaler(0), 5000) == [False] * 5000


@pytest.mark.parametrize("ratio", [0x55555555, 0x0FFFFFFF, 0x12345678, 0xFFFFFFFE, 0x80000000, 0x00FFFFFF])
def test_sequence_matches_accumulator(ratio):
    reference = oracle.AccumulatorPrescaler(ratio)
    prescaler = model.Prescaler(ratio)
    for n in range(5000):
        assert bool(prescaler.fire()) == reference.fire(), (hex(ratio), n)


@pytest.mark.parametrize("ratio", [0x3FFFFFFF, 0x55555555, 0x0FFFFFFF])
def test_pass_count_over_one_period(ratio):
    prescaler = model.Prescaler(ratio)
    count = 1 << 12
    passed = sum(firings(prescaler, count))
    assert abs(passed - count * (ratio + 1) / (1 << 32)) < 1


def test_reset_restarts_sequence():
    prescaler = model.Prescaler(0x7FFFFFFF)
    assert firings(prescaler, 3) == [False, True, False]
    prescaler.reset()
    assert firings(prescaler, 4) == [False, True, False, True]


def test_reset_with_third_ratio():
    prescaler = model.Prescaler(0x55555555)
    reference = oracle.AccumulatorPrescaler(0x55555555)
    first = firings(prescaler, 7)
    prescaler.reset()
    again = firings(prescaler, 7)
    assert first == again == [reference.fire() for _ in range(7)]
