import random

import pytest

import model
import oracle
import rig


def sample_settings():
    generator = random.Random(71)
    conditions = {c: (generator.randrange(64), generator.randrange(4), generator.randrange(1 << 16)) for c in range(80)}
    compounds = {g: (generator.randrange(64), generator.randrange(64), generator.randrange(8)) for g in range(16)}
    channels = {}
    for k in range(32):
        channels[k] = {
            "enable": generator.random() < 0.5,
            "forced": generator.random() < 0.5,
            "timing": generator.random() < 0.5,
            "conditions": sorted(generator.sample(range(80), generator.randrange(6))),
            "invert": sorted(generator.sample(range(80), generator.randrange(6))),
            "ratio": generator.getrandbits(32),
        }
    channels[0]["conditions"] = [0, 15, 16, 47, 64, 79]
    channels[0]["invert"] = [1, 31, 32, 63, 78]
    channels[31]["ratio"] = 0x7FFF8001
    sources = {s: {"boundary": generator.randrange(3), "arrival_offset": generator.randrange(16),
                   "inject": generator.random() < 0.5, "delay": generator.randrange(256)} for s in range(6)}
    registers = {
        "bcr_preset": 3000, "label_offset": 1234, "source_enable": 0x2D, "dead_timeout": 7,
        "accept_latency": 200, "rate_window": 300,
    }
    return rig.settings(conditions=conditions, compounds=compounds, channels=channels, sources=sources, **registers), \
        conditions, compounds, channels, sources, registers


SAMPLE = sample_settings()


def wide_pairs():
    pairs = {0x4007: 0x4006, 0x4009: 0x4008}
    for k in range(32):
        pairs[0x120C + 16 * k] = 0x120D + 16 * k
    return pairs


def bus_image(writes):
    # One holding register serves every high half, and a low-half write takes whatever it holds
    low_halves = wide_pairs()
    high_halves = {high: low for low, high in low_halves.items()}
    image, wide, holding = {}, {}, 0
    for address, data in writes:
        assert 0 <= data <= 0xFFFF, hex(address)
        image[address] = data
        if address in high_halves:
            holding = data
        elif address in low_halves:
            wide[address] = (holding << 16) | data
    return image, wide


@pytest.fixture(scope="module")
def written():
    active = SAMPLE[0]
    return bus_image(list(active.register_writes()))


def test_condition_registers(written):
    image, _ = written
    conditions = SAMPLE[1]
    for c in range(80):
        field, comparison, threshold = conditions[c]
        assert image[0x1100 + 2 * c] & 0x33F == (comparison << 8) | field, c
        assert image[0x1101 + 2 * c] == threshold, c


def test_condition_register_examples():
    active = rig.settings(conditions={0: (5, 2, 0xBEEF), 1: (39, 3, 1), 79: (63, 1, 0xFFFF)})
    image, _ = bus_image(active.register_writes())
    assert image[0x1101] == 0xBEEF
    assert image[0x1100] & 0x33F == 0x205
    assert image[0x1103] == 1
    assert image[0x1102] & 0x33F == 0x327
    assert image[0x119F] == 0xFFFF
    assert image[0x119E] & 0x33F == 0x13F


def test_compound_registers(written):
    image, _ = written
    compounds = SAMPLE[2]
    for g in range(16):
        a, b, op = compounds[g]
        assert image[0x1000 + g] & 0x7FFF == a | (b << 6) | (op << 12), g


def test_channel_control_and_masks(written):
    image, _ = written
    channels = SAMPLE[3]
    for k in range(32):
        channel = channels[k]
        base = 0x1200 + 16 * k
        control = int(channel["enable"]) | (int(channel["forced"]) << 1) | (int(channel["timing"]) << 2)
        assert image[base] & 0x7 == control, k
        enables = sum(1 << i for i in channel["conditions"])
        inverts = sum(1 << i for i in channel["invert"])
        for j in range(5):
            assert image[base + 1 + j] == (enables >> (16 * j)) & 0xFFFF, (k, j)
            assert image[base + 6 + j] == (inverts >> (16 * j)) & 0xFFFF, (k, j)


def test_channel_zero_mask_words(written):
    image, _ = written
    assert [image[0x1201 + j] for j in range(5)] == [0x8001, 0x0001, 0x8000, 0x0000, 0x8001]
    assert [image[0x1206 + j] for j in range(5)] == [0x0002, 0x8000, 0x0001, 0x8000, 0x4000]


def test_ratio_high_half_first(written):
    _, ratios = written
    channels = SAMPLE[3]
    for k in range(32):
        assert ratios[0x120C + 16 * k] == channels[k]["ratio"], k
    assert ratios[0x120C + 16 * 31] == 0x7FFF8001


def test_ratio_addresses():
    active = rig.settings(channels={5: {"ratio": 0x12345678}})
    writes = list(active.register_writes())
    low = [n for n, (address, _) in enumerate(writes) if address == 0x125C]
    high = [n for n, (address, _) in enumerate(writes) if address == 0x125D]
    assert low and high
    assert writes[low[-1]][1] == 0x5678
    assert writes[high[-1]][1] == 0x1234
    assert high[-1] < low[-1]


def test_global_registers(written):
    image, _ = written
    registers = SAMPLE[5]
    assert image[0x0008] == registers["bcr_preset"]
    assert image[0x000B] == registers["label_offset"]
    assert image[0x000C] & 0x3F == registers["source_enable"]
    assert image[0x000D] == registers["dead_timeout"]
    assert image[0x000E] == registers["accept_latency"]
    assert image[0x000F] == registers["rate_window"]


def test_source_registers(written):
    image, _ = written
    sources = SAMPLE[4]
    for s in range(6):
        source = sources[s]
        config = source["boundary"] | (source["arrival_offset"] << 4) | (int(source["inject"]) << 8)
        assert image[0x0100 + 16 * s] & 0x1F3 == config, s
        assert image[0x0101 + 16 * s] == source["delay"], s


def test_ethernet_registers():
    data = model.Settings().to_dict()
    data["ethernet"].update(dest_mac=0x0A1B2C3D4E5F, source_mac=0x020000C0FFEE, dest_ip=0xC0A80A01,
                            source_ip=0xC0A80A02, dest_port=5000, source_port=5001, timeout=250, enable=True)
    image, wide = bus_image(model.Settings(data).register_writes())
    assert (wide[0x4007], wide[0x4009]) == (0xC0A80A01, 0xC0A80A02)
    assert [image[0x4000 + n] for n in range(3)] == [0x0A1B, 0x2C3D, 0x4E5F]
    assert [image[0x4003 + n] for n in range(3)] == [0x0200, 0x00C0, 0xFFEE]
    assert (image[0x4006], image[0x4007]) == (0xC0A8, 0x0A01)
    assert (image[0x4008], image[0x4009]) == (0xC0A8, 0x0A02)
    assert (image[0x400A], image[0x400B], image[0x400C]) == (5000, 5001, 250)
    assert image[0x400D] & 1 == 1


def test_writes_target_only_shadow_registers():
    read_only = {0x0000, 0x0001, 0x0003, 0x0005, 0x0006, 0x0007, 0x0009, 0x000A, 0x0010, 0x0011, 0x0012}
    for address, _ in SAMPLE[0].register_writes():
        assert address not in read_only, hex(address)
        assert not 0x2000 <= address < 0x3000, hex(address)
        if 0x0100 <= address < 0x0200:
            assert address & 0xF in (0, 1), hex(address)


def test_bus_accepts_every_write_and_reads_it_back():
    dut = model.DecisionUnit(model.Settings(), ready=True)
    image = {}
    for address, data in SAMPLE[0].register_writes():
        if address in (0x0002, 0x0004):
            continue
        rig.write_ok(dut, address, data)
        image[address] = data
    low_halves = wide_pairs()
    high_halves = set(low_halves.values())
    for address, data in image.items():
        if address in low_halves:
            value = rig.read32(dut, address, low_halves[address])
            assert value == (image[low_halves[address]] << 16) | data, hex(address)
        elif address not in high_halves:
            assert rig.read_ok(dut, address) == data, hex(address)


def test_unmapped_and_read_only_accesses():
    dut = model.DecisionUnit(model.Settings(), ready=True)
    assert dut.write(0x0000, 1) is False
    assert rig.read_ok(dut, 0x0000) == 0x4C30
    assert rig.read_ok(dut, 0x0001) == 0x0100
    for address in (0x0015, 0x0109, 0x1010, 0x11A0, 0x120E, 0x20E0):
        data, ok = dut.read(address)
        assert (data, ok) == (0xDEAD, False), hex(address)
        assert dut.write(address, 1) is False, hex(address)


def test_shadow_readback_is_not_active():
    dut = rig.unit(conditions={0: (0, 0, 10)}, channels={0: {"conditions": [0]}})
    rig.write_ok(dut, 0x1101, 200)
    assert rig.read_ok(dut, 0x1101) == 200
    decision = rig.decide(dut, calo=oracle.calo_payload(electron=(0, 50)))
    assert decision.fired == 1


def test_round_trip_through_dictionary():
    active = SAMPLE[0]
    again = model.Settings(active.to_dict())
    assert list(again.register_writes()) == list(active.register_writes())


def test_ethernet_phy_address():
    data = model.Settings().to_dict()
    data["ethernet"].update(enable=True, phy_address=19)
    settings = model.Settings(data)
    image, _ = bus_image(settings.register_writes())
    assert image[0x400D] == 0x1301
    again = model.Settings.from_registers({0x400D: 0x1301})
    assert (again.ethernet.enable, again.ethernet.phy_address) == (True, 19)
    assert model.Settings.from_registers({0x400D: 0x0900}).ethernet.enable is False
    with pytest.raises(ValueError):
        model.Settings({"ethernet": {"phy_address": 32}})
