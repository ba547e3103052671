import random

import pytest

import model
import oracle


FRAME_CRC_BITS = sorted({oracle.frame_bits(s) - 8 for s in range(6)} | {16})


def test_crc_of_one_zero_byte():
    # 0xFF shifted through eight zero bits, the last entry of the plain CRC-8 table
    assert model.crc8(0x00, 8) == 0xF3


def test_crc_of_one_ones_byte_clears():
    # The data cancels the initial value on the first byte
    assert model.crc8(0xFF, 8) == 0x00


@pytest.mark.parametrize("nbits", [1, 4, 8, 12] + FRAME_CRC_BITS)
def test_crc_matches_serial_and_division(nbits):
    generator = random.Random(nbits)
    values = [0, (1 << nbits) - 1, 1, 1 << (nbits - 1)]
    values += [generator.getrandbits(nbits) for _ in range(200)]
    for value in values:
        expected = oracle.crc8_serial(value, nbits)
        assert expected == oracle.crc8_division(value, nbits)
        assert model.crc8(value, nbits) == expected, (nbits, hex(value))


@pytest.mark.parametrize("nbits", FRAME_CRC_BITS)
def test_all_zero_data_never_gives_zero_crc(nbits):
    assert model.crc8(0, nbits) != 0


def test_msb_first_ordering():
    # A bit order swap leaves palindromic inputs alone, so use lopsided ones
    for value, nbits in ((0b1, 12), (0b1000_0000_0000, 12), (0x123, 12), (0xABCDEF, 28)):
        assert model.crc8(value, nbits) == oracle.crc8_serial(value, nbits)
    assert model.crc8(0b001, 3) != model.crc8(0b100, 3)


def test_leading_zero_bits_count():
    # nbits is the message length, so leading zeros change the CRC
    assert model.crc8(0x5A, 8) != model.crc8(0x5A, 16)
    assert model.crc8(0x5A, 16) == oracle.crc8_serial(0x5A, 16)


def test_every_single_bit_error_changes_crc():
    for nbits in FRAME_CRC_BITS:
        value = random.Random(nbits).getrandbits(nbits)
        reference = model.crc8(value, nbits)
        for position in range(nbits):
            assert model.crc8(value ^ (1 << position), nbits) != reference
