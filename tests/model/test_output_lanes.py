import random

import pytest

import model
import oracle


WORDS = [0x0000, 0xFFFF, 0x0001, 0x8000, 0x000F, 0xDEC9] + random.Random(7).sample(range(1 << 16), 200)


@pytest.mark.parametrize("word", WORDS[:6])
def test_word_crc_by_hand(word):
    assert model.decision_word_crc(word) == oracle.crc8_serial(word, 16)


def test_word_crc_over_many_words():
    for word in WORDS:
        assert model.decision_word_crc(word) == oracle.crc8_division(word, 16), hex(word)


def test_word_crc_of_zero_word_is_not_zero():
    # A core in reset sends all-zero lanes, which must fail the receiver's check
    assert model.decision_word_crc(0) != 0


def test_lane_split():
    for word in WORDS:
        lane0, lane1 = model.output_lanes(word)
        crc = oracle.crc8_serial(word, 16)
        assert lane0 == word & 0xFFF
        assert lane1 == (crc << 4) | (word >> 12)
        assert lane0 < 1 << 12 and lane1 < 1 << 12


def test_lane_split_example():
    lane0, lane1 = model.output_lanes(0xA5C3)
    assert lane0 == 0x5C3
    assert lane1 & 0xF == 0xA
    assert lane1 >> 4 == oracle.crc8_serial(0xA5C3, 16)
