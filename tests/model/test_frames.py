import random

import pytest

import model
import oracle


SOURCES = range(6)


def random_payload(source, generator):
    return generator.getrandbits(oracle.frame_bits(source) - 12)


@pytest.mark.parametrize("source", SOURCES)
def test_frame_matches_hand_built(source):
    generator = random.Random(100 + source)
    for bunch_id in range(16):
        payload = random_payload(source, generator)
        assert model.make_frame(source, payload, bunch_id) == oracle.make_frame(source, payload, bunch_id)


@pytest.mark.parametrize("source", SOURCES)
def test_lane_zero_layout(source):
    generator = random.Random(200 + source)
    nbits = oracle.frame_bits(source)
    for bunch_id in range(16):
        payload = random_payload(source, generator)
        frame = model.make_frame(source, payload, bunch_id)
        assert frame >> nbits == 0
        assert frame >> 12 == payload
        assert (frame >> 8) & 0xF == bunch_id
        covered = frame >> 8
        assert frame & 0xFF == oracle.crc8_serial(covered, nbits - 8)


@pytest.mark.parametrize("source", SOURCES)
def test_all_zero_frame_fails(source):
    assert model.check_frame(source, 0) is False


@pytest.mark.parametrize("source", SOURCES)
def test_all_zero_payload_and_bunch_id_still_has_crc(source):
    frame = model.make_frame(source, 0, 0)
    assert frame != 0
    assert frame == oracle.crc8_serial(0, oracle.frame_bits(source) - 8)
    assert model.check_frame(source, frame) is True


@pytest.mark.parametrize("source", SOURCES)
def test_good_frames_pass(source):
    generator = random.Random(300 + source)
    for _ in range(100):
        frame = oracle.make_frame(source, random_payload(source, generator), generator.randrange(16))
        assert model.check_frame(source, frame) is True


@pytest.mark.parametrize("source", SOURCES)
def test_every_single_bit_flip_fails(source):
    generator = random.Random(400 + source)
    frame = oracle.make_frame(source, random_payload(source, generator), 9)
    for position in range(oracle.frame_bits(source)):
        assert model.check_frame(source, frame ^ (1 << position)) is False, position


@pytest.mark.parametrize("source", SOURCES)
def test_check_agrees_with_hand_crc_on_noise(source):
    generator = random.Random(500 + source)
    nbits = oracle.frame_bits(source)
    for _ in range(300):
        frame = generator.getrandbits(nbits)
        assert model.check_frame(source, frame) is oracle.frame_crc_ok(source, frame)


def test_frame_widths():
    widths = [oracle.frame_bits(s) for s in SOURCES]
    assert widths == [96, 36, 36, 36, 36, 24]
    for source, width in zip(SOURCES, widths):
        top = (1 << (width - 12)) - 1
        assert model.make_frame(source, top, 15) >> (width - 1) == 1


def test_calorimeter_lanes():
    payload = oracle.calo_payload(electron=(0x1, 0x11), photon=(0x2, 0x22), hadron=(0x3, 0x33),
                                  pi0_local=(0x4, 0x44), pi0_global=(0x5, 0x55),
                                  sum_et=0x2ABC, spd_mult=0x3C7)
    frame = model.make_frame(0, payload, 0x6)
    lanes = [oracle.lane(frame, k) for k in range(8)]
    assert lanes[1:] == [0x111, 0x222, 0x333, 0x444, 0x555, 0xABC, 0xBC7]
    assert lanes[0] >> 8 == 0x6


@pytest.mark.parametrize("source", oracle.MUON_SOURCES)
def test_muon_lanes(source):
    payload = oracle.muon_payload(candidate0=(0x9A, 0x3), candidate1=(0x1F, 0xE))
    frame = model.make_frame(source, payload, 0xD)
    assert [oracle.lane(frame, k) for k in range(1, 3)] == [0x39A, 0xE1F]
    assert oracle.lane(frame, 0) >> 8 == 0xD


def test_pileup_lanes():
    frame = model.make_frame(5, oracle.pileup_payload(mult=0xC4, peak2=0x7), 0x2)
    assert oracle.lane(frame, 1) == 0x7C4
    assert oracle.lane(frame, 0) >> 8 == 0x2
