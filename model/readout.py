"""Event frames and their UDP packets."""

import struct
import zlib

FRAME_WORDS = 32
PACKET_FRAMES = 16
PACKET_MAGIC = 0x4C30
PACKET_VERSION = 1
CROSSINGS_PER_MICROSECOND = 40
EMPTY_FLAG = 0x0800


class Frame:
    """One event frame as it leaves the unit."""

    __slots__ = ("sequence", "accept_crossing", "decision", "words")

    def __init__(self, sequence, accept_crossing, decision, words):
        self.sequence = sequence
        self.accept_crossing = accept_crossing
        self.decision = decision
        self.words = words

    @property
    def empty(self):
        return bool(self.words[0] & EMPTY_FLAG)

    def to_bytes(self):
        return struct.pack(">32H", *self.words)


def frame_words(sequence, decision):
    """The 32 frame words; decision None gives the empty frame."""
    words = [0] * FRAME_WORDS
    words[0] = 0xA000
    words[6] = sequence >> 16 & 0xFFFF
    words[7] = sequence & 0xFFFF
    if decision is None:
        words[0] |= EMPTY_FLAG
        return words

    words[1] = decision.bunch_id & 0xFFF
    words[2] = decision.orbit >> 16 & 0xFFFF
    words[3] = decision.orbit & 0xFFFF
    words[4] = decision.word
    words[5] = decision.injected << 8 | decision.source_valid
    for j in range(5):
        shift = 64 - 16 * j
        words[8 + j] = decision.conditions >> shift & 0xFFFF
        words[13 + j] = decision.condition_valid >> shift & 0xFFFF
    words[18] = decision.fired >> 16
    words[19] = decision.fired & 0xFFFF
    words[20] = decision.passed >> 16
    words[21] = decision.passed & 0xFFFF
    values = decision.values
    words[22:29] = values[0:7]
    words[29] = values[21]
    words[30] = values[7] << 8 | values[8]
    words[31] = values[22] << 8 | values[23] & 0xF
    return words


# PACKETS

def _checksum(header):
    total = sum(struct.unpack(">10H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def build_packet(frames, ethernet, packet_sequence):
    """Ethernet frame with FCS carrying up to 16 event frames."""
    count = len(frames)
    payload = struct.pack(">HBBIII", PACKET_MAGIC, PACKET_VERSION, count, packet_sequence,
                          frames[0].sequence, 0)
    payload += b"".join(frame.to_bytes() for frame in frames)
    udp = struct.pack(">HHHH", ethernet.source_port, ethernet.dest_port, 8 + len(payload), 0)
    ip = bytearray(struct.pack(">BBHHHBBHII", 0x45, 0, 28 + len(payload), 0, 0x4000, 64, 17, 0,
                               ethernet.source_ip, ethernet.dest_ip))
    ip[10:12] = struct.pack(">H", _checksum(bytes(ip)))
    mac = ethernet.dest_mac.to_bytes(6, "big") + ethernet.source_mac.to_bytes(6, "big")
    packet = mac + b"\x08\x00" + bytes(ip) + udp + payload
    return packet + struct.pack("<I", zlib.crc32(packet))


def packetize(frames, ethernet, timeout_us=None, packet_sequence=0):
    """Packets for a frame stream, grouping by 16 or by timeout counted from the accept crossing."""
    timeout = (ethernet.timeout if timeout_us is None else timeout_us) * CROSSINGS_PER_MICROSECOND
    packets = []
    group = []
    for frame in frames:
        if group and (len(group) == PACKET_FRAMES
                      or frame.accept_crossing - group[0].accept_crossing >= timeout):
            packets.append(build_packet(group, ethernet, packet_sequence))
            packet_sequence = (packet_sequence + 1) & 0xFFFFFFFF
            group = []
        group.append(frame)
    if group:
        packets.append(build_packet(group, ethernet, packet_sequence))
    return packets
