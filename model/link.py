"""Source frames, link CRC and the per-source lock state machine."""

ORBIT_LENGTH = 3564
SOURCE_LANES = (8, 3, 3, 3, 3, 2)
SOURCE_NAMES = ("calo", "muon0", "muon1", "muon2", "muon3", "pileup")

HUNT, VERIFY, LOCKED = "hunt", "verify", "locked"
VERIFY_FRAMES = 32
LOCK_LOSS_FRAMES = 4
HUNT_IGNORE = 4
SLIP_VALUES = 12
COUNTER_MAX = 0xFFFF


# CRC

def _byte_table():
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) if crc & 0x80 else (crc << 1)
            crc &= 0xFF
        table.append(crc)
    return table


_TABLE = _byte_table()


def crc8(bits_value, nbits):
    """Link CRC (0x07, initial 0xFF, MSB first) over the low nbits of bits_value."""
    crc = 0xFF
    head = nbits % 8
    for i in range(nbits - 1, nbits - 1 - head, -1):
        top = ((crc >> 7) ^ (bits_value >> i)) & 1
        crc = (crc << 1) & 0xFF
        if top:
            crc ^= 0x07
    for shift in range(nbits - head - 8, -8, -8):
        crc = _TABLE[crc ^ ((bits_value >> shift) & 0xFF)]
    return crc


# FRAMES

def frame_bits(source):
    return 12 * SOURCE_LANES[source]


def make_frame(source, payload, bunch_id):
    """Frame F of a source: payload in F[12L-1:12], bunch ID in F[11:8], CRC in F[7:0]."""
    payload_bits = frame_bits(source) - 12
    if payload >> payload_bits:
        raise ValueError("payload wider than %d bits" % payload_bits)
    body = (payload << 4) | (bunch_id & 0xF)
    return (body << 8) | crc8(body, payload_bits + 4)


def check_frame(source, frame):
    body = frame >> 8
    return crc8(body, frame_bits(source) - 8) == (frame & 0xFF)


def frame_payload(source, frame):
    return frame >> 12


def frame_bunch_id(frame):
    return (frame >> 8) & 0xF


def frame_lanes(source, frame):
    """Twelve-bit lane words, lane 0 first."""
    return [(frame >> (12 * k)) & 0xFFF for k in range(SOURCE_LANES[source])]


def corrupt_crc(frame):
    return frame ^ 0x01


# LOCK STATE MACHINE

class SourceLink:
    """Word alignment, lock and error counters of one source."""

    COUNTERS = ("crc_errors", "bcid_errors", "lock_losses", "clock_losses", "missing")

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = HUNT
        self.good_frames = 0
        self.bad_frames = 0
        self.ignore = 0
        self.slip = 0
        self.dead = False
        self.unlocked_orbits = 0
        self.last_bcid = 0
        self.clock_present = True
        self.clear_counters()

    def clear_counters(self):
        self.counters = dict.fromkeys(self.COUNTERS, 0)

    def count(self, name):
        if self.counters[name] < COUNTER_MAX:
            self.counters[name] += 1

    @property
    def locked(self):
        return self.state == LOCKED

    def receive(self, enabled, clock_present, frame_present, crc_good):
        """Step the lock machine for one captured frame; returns the state it was in."""
        before = self.state
        if not enabled:
            self.state = HUNT
            self.good_frames = self.bad_frames = self.ignore = 0
            self.clock_present = clock_present
            return before

        if not clock_present:
            if self.clock_present:
                self.count("clock_losses")
            self.clock_present = False
            self.state = HUNT
            self.good_frames = self.bad_frames = self.ignore = 0
            return before
        self.clock_present = True

        good = frame_present and crc_good
        if self.state == LOCKED:
            if good:
                self.bad_frames = 0
            else:
                self.count("crc_errors" if frame_present else "missing")
                self.bad_frames += 1
                if self.bad_frames >= LOCK_LOSS_FRAMES:
                    self.count("lock_losses")
                    self.state = HUNT
                    self.bad_frames = 0
            return before

        if not frame_present:
            self.count("missing")

        if self.state == HUNT:
            if self.ignore:
                self.ignore -= 1
            elif good:
                self.state = VERIFY
                self.good_frames = 1
            else:
                self.slip = (self.slip + 1) % SLIP_VALUES
                self.ignore = HUNT_IGNORE
            return before

        if good:
            self.good_frames += 1
            if self.good_frames >= VERIFY_FRAMES:
                self.state = LOCKED
                self.bad_frames = 0
                self.dead = False
                self.unlocked_orbits = 0
        else:
            self.slip = (self.slip + 1) % SLIP_VALUES
            self.ignore = HUNT_IGNORE
            self.state = HUNT
        return before

    def force_locked(self):
        self.state = LOCKED
        self.good_frames = VERIFY_FRAMES
        self.bad_frames = 0
        self.dead = False
        self.unlocked_orbits = 0
