import zlib

import pytest

import model


DEST_MAC, SOURCE_MAC = 0x0A1B2C3D4E5F, 0x020000C0FFEE
DEST_IP, SOURCE_IP = 0xC0A80A01, 0xC0A80A02
DEST_PORT, SOURCE_PORT = 5000, 5001
HEADERS = 14 + 20 + 8 + 16


def ethernet(timeout=0):
    data = model.Settings().to_dict()
    data["ethernet"].update(dest_mac=DEST_MAC, source_mac=SOURCE_MAC, dest_ip=DEST_IP, source_ip=SOURCE_IP,
                            dest_port=DEST_PORT, source_port=SOURCE_PORT, timeout=timeout, enable=True)
    return model.Settings(data).ethernet


def make_frames(count, first_sequence=0, crossings=None):
    frames = []
    for n in range(count):
        sequence = first_sequence + n
        words = [0xA000, n, 0, 0, 0x8, 0x3F, sequence >> 16, sequence & 0xFFFF] + [(n * 31 + j) & 0xFFFF for j in range(24)]
        crossing = crossings[n] if crossings else 100 + n
        frames.append(model.Frame(sequence, crossing, None, words))
    return frames


def ones_complement_sum(data):
    total = 0
    for n in range(0, len(data), 2):
        total += (data[n] << 8) | data[n + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


@pytest.mark.parametrize("count", [1, 2, 15, 16])
def test_packet_size(count):
    packet = model.build_packet(make_frames(count), ethernet(), 0)
    assert len(packet) == HEADERS + 64 * count + 4


def test_full_packet_is_1086_bytes():
    assert len(model.build_packet(make_frames(16), ethernet(), 7)) == 1086


def test_headers():
    frames = make_frames(16, first_sequence=0x12345)
    packet = model.build_packet(frames, ethernet(), 0xDEADBEEF)
    assert packet[0:6] == DEST_MAC.to_bytes(6, "big")
    assert packet[6:12] == SOURCE_MAC.to_bytes(6, "big")
    assert packet[12:14] == b"\x08\x00"

    ip = packet[14:34]
    assert ip[0] == 0x45
    assert int.from_bytes(ip[2:4], "big") == 20 + 8 + 16 + 64 * 16
    assert ip[6] & 0x40
    assert ip[6] & 0x1F == 0 and ip[7] == 0
    assert ip[8] == 64
    assert ip[9] == 17
    assert ones_complement_sum(ip) == 0xFFFF
    assert ip[12:16] == SOURCE_IP.to_bytes(4, "big")
    assert ip[16:20] == DEST_IP.to_bytes(4, "big")

    udp = packet[34:42]
    assert int.from_bytes(udp[0:2], "big") == SOURCE_PORT
    assert int.from_bytes(udp[2:4], "big") == DEST_PORT
    assert int.from_bytes(udp[4:6], "big") == 8 + 16 + 64 * 16
    assert udp[6:8] == b"\x00\x00"

    # version and frame count are read as one byte each, filling the 16-byte header
    header = packet[42:58]
    assert header[0:2] == b"\x4c\x30"
    assert header[2] == 1
    assert header[3] == 16
    assert header[4:8] == (0xDEADBEEF).to_bytes(4, "big")
    assert header[8:12] == (0x12345).to_bytes(4, "big")
    assert header[12:16] == bytes(4)


def test_frames_in_order_after_headers():
    frames = make_frames(5, first_sequence=40)
    packet = model.build_packet(frames, ethernet(), 3)
    assert packet[HEADERS:-4] == b"".join(frame.to_bytes() for frame in frames)


def test_frame_check_sequence():
    # The FCS is the Ethernet CRC-32 of everything before it, sent least significant byte first
    for count in (1, 16):
        packet = model.build_packet(make_frames(count), ethernet(), 0)
        assert packet[-4:] == zlib.crc32(packet[:-4]).to_bytes(4, "little")


def frame_counts(packets):
    return [packet[45] for packet in packets]


def test_stream_fills_packets_of_sixteen():
    packets = model.packetize(make_frames(40), ethernet(timeout=1000), packet_sequence=10)
    assert frame_counts(packets) == [16, 16, 8]
    assert [int.from_bytes(packet[46:50], "big") for packet in packets] == [10, 11, 12]
    assert [int.from_bytes(packet[50:54], "big") for packet in packets] == [0, 16, 32]
    assert [len(packet) for packet in packets] == [1086, 1086, HEADERS + 64 * 8 + 4]


def test_timeout_sends_short_packet():
    # One microsecond is 40 crossings; the gaps keep clear of the exact timeout
    crossings = list(range(1000, 1016)) + [5000, 5010, 5020] + list(range(20000, 20017))
    packets = model.packetize(make_frames(len(crossings), crossings=crossings), ethernet(timeout=2), timeout_us=2)
    assert frame_counts(packets) == [16, 3, 16, 1]
