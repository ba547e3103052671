"""Unit settings and their register encoding."""

import copy

# REGISTER ADDRESSES
ID = 0x0000
VERSION = 0x0001
CONTROL = 0x0002
STATUS = 0x0003
COMMIT = 0x0004
COMMIT_ORBIT = 0x0005
BCR_ERRORS = 0x0007
BCR_PRESET = 0x0008
ORBIT = 0x0009
LABEL_OFFSET = 0x000B
SOURCE_ENABLE = 0x000C
DEAD_TIMEOUT = 0x000D
ACCEPT_LATENCY = 0x000E
RATE_WINDOW = 0x000F
RATE_WINDOW_NUMBER = 0x0010
FRAMES_EMPTY = 0x0011
DERANDOMIZER_LEVEL = 0x0012
THROTTLE_HIGH = 0x0013
THROTTLE_LOW = 0x0014
SRC_BASE = 0x0100
SRC_CONFIG, SRC_DELAY, SRC_STATUS = 0, 1, 2
SRC_CRC_ERRORS, SRC_BCID_ERRORS, SRC_LOCK_LOSSES = 3, 4, 5
SRC_CLOCK_LOSSES, SRC_MISSING, SRC_LAST_BCID = 6, 7, 8
COMPOUND_BASE = 0x1000
COND_BASE = 0x1100
CHAN_BASE = 0x1200
CHAN_CONTROL, CHAN_ENABLE, CHAN_INVERT, CHAN_RATIO = 0x0, 0x1, 0x6, 0xC
RATE_BASE = 0x2000
MEM_CONTROL, MEM_SELECT, MEM_ADDRESS, MEM_DATA = 0x3000, 0x3001, 0x3002, 0x3003
ETH_BASE = 0x4000

ID_VALUE = 0x4C30
VERSION_VALUE = 0x0100

# CONTROL AND COMMIT BITS
CONTROL_CORE_RESET = 0x1
CONTROL_BCR_REARM = 0x2
CONTROL_CLEAR_COUNTERS = 0x4
CONTROL_CLEAR_STATUS = 0x8
COMMIT_REQUEST = 0x1
COMMIT_PRESCALER_RESET = 0x2

SOURCES = 6
COMPOUNDS = 16
CONDITIONS = 80
CHANNELS = 32
RATE_COUNTERS = CONDITIONS + CHANNELS

FIELD_NAMES = (
    "calo_electron_et", "calo_photon_et", "calo_hadron_et", "calo_pi0_local_et",
    "calo_pi0_global_et", "calo_sum_et", "calo_spd_mult",
    "muon_pt1", "muon_pt2", "muon_pt3", "muon_pt4",
    "muon_pt5", "muon_pt6", "muon_pt7", "muon_pt8",
    "muon_pt_sum12", "muon_q0_max_pt", "muon_q1_max_pt", "muon_q2_max_pt", "muon_q3_max_pt",
    "muon_count", "muon_pt1_position", "pileup_mult", "pileup_peak2",
) + tuple("compound_%d" % g for g in range(COMPOUNDS))

COMPARISONS = ("greater", "less", "equal", "not_equal")
OPERATIONS = ("pass", "sum", "difference", "absolute_difference", "minimum", "maximum")


def _number(value):
    if isinstance(value, bool):
        return int(value)
    if isinstance(value, str):
        return int(value, 0)
    return int(value)


def _named(value, names):
    if isinstance(value, str) and value in names:
        return names.index(value)
    return _number(value)


def _mask(value, width):
    """Bit mask from an int, a numeric string or a list of bit indices."""
    if isinstance(value, (list, tuple)):
        result = 0
        for bit in value:
            result |= 1 << _number(bit)
        return result
    return _number(value) & ((1 << width) - 1)


def _bits(mask):
    return [i for i in range(mask.bit_length()) if mask >> i & 1]


def _indexed(block, count):
    """Items of a list or of a dict keyed by index."""
    if isinstance(block, dict):
        return [(int(key), value) for key, value in block.items()]
    return list(enumerate(block))[:count]


def _mac(value):
    if isinstance(value, str) and ":" in value:
        return int(value.replace(":", ""), 16)
    return _number(value)


def _ip(value):
    if isinstance(value, str) and value.count(".") == 3:
        result = 0
        for part in value.split("."):
            result = (result << 8) | int(part)
        return result
    return _number(value)


# SETTINGS

class SourceConfig:
    __slots__ = ("boundary", "arrival_offset", "inject", "delay")

    def __init__(self):
        self.boundary = 2
        self.arrival_offset = 0
        self.inject = False
        self.delay = 0


class Compound:
    __slots__ = ("a", "b", "op")

    def __init__(self):
        self.a = self.b = self.op = 0


class Condition:
    __slots__ = ("field", "comparison", "threshold")

    def __init__(self):
        self.field = self.comparison = self.threshold = 0


class Channel:
    __slots__ = ("enable", "forced", "timing", "conditions", "invert", "ratio")

    def __init__(self):
        self.enable = self.forced = self.timing = False
        self.conditions = 0                    # 80-bit enable mask E
        self.invert = 0                        # 80-bit invert mask V
        self.ratio = 0


class Ethernet:
    __slots__ = ("dest_mac", "source_mac", "dest_ip", "source_ip",
                 "dest_port", "source_port", "timeout", "enable", "phy_address")

    def __init__(self):
        self.dest_mac = self.source_mac = 0
        self.dest_ip = self.source_ip = 0
        self.dest_port = self.source_port = 0
        self.timeout = 0
        self.enable = False
        self.phy_address = 0


class Settings:
    """Every shadow setting; Settings() holds the reset values, Settings(d) starts from a case dict."""

    def __init__(self, data=None):
        self.bcr_preset = 0
        self.label_offset = 0
        self.source_enable = 0
        self.dead_timeout = 16
        self.accept_latency = 20
        self.rate_window = 1
        self.throttle_high = 32
        self.throttle_low = 16
        self.sources = [SourceConfig() for _ in range(SOURCES)]
        self.compounds = [Compound() for _ in range(COMPOUNDS)]
        self.conditions = [Condition() for _ in range(CONDITIONS)]
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.ethernet = Ethernet()
        if data:
            self.update(data)

    def copy(self):
        return copy.deepcopy(self)

    def __eq__(self, other):
        return isinstance(other, Settings) and self.registers() == other.registers()

    # CASE DICT

    def update(self, data):
        """Apply a (possibly partial) settings dict on top of the current values."""
        for key in ("bcr_preset", "label_offset", "dead_timeout", "accept_latency",
                    "rate_window", "throttle_high", "throttle_low"):
            if key in data:
                setattr(self, key, _number(data[key]))
        if "source_enable" in data:
            self.source_enable = _mask(data["source_enable"], SOURCES)

        for s, item in _indexed(data.get("sources", {}), SOURCES):
            source = self.sources[s]
            for key in ("boundary", "arrival_offset", "delay"):
                if key in item:
                    setattr(source, key, _number(item[key]))
            if "inject" in item:
                source.inject = bool(item["inject"])

        for g, item in _indexed(data.get("compounds", {}), COMPOUNDS):
            compound = self.compounds[g]
            if "a" in item:
                compound.a = _named(item["a"], FIELD_NAMES)
            if "b" in item:
                compound.b = _named(item["b"], FIELD_NAMES)
            if "op" in item:
                compound.op = _named(item["op"], OPERATIONS)

        for c, item in _indexed(data.get("conditions", {}), CONDITIONS):
            condition = self.conditions[c]
            if "field" in item:
                condition.field = _named(item["field"], FIELD_NAMES)
            if "comparison" in item:
                condition.comparison = _named(item["comparison"], COMPARISONS)
            if "threshold" in item:
                condition.threshold = _number(item["threshold"])

        for k, item in _indexed(data.get("channels", {}), CHANNELS):
            channel = self.channels[k]
            for key in ("enable", "forced", "timing"):
                if key in item:
                    setattr(channel, key, bool(item[key]))
            if "conditions" in item:
                channel.conditions = _mask(item["conditions"], CONDITIONS)
            if "invert" in item:
                channel.invert = _mask(item["invert"], CONDITIONS)
            if "ratio" in item:
                channel.ratio = _number(item["ratio"])

        eth = data.get("ethernet", {})
        for key in ("dest_mac", "source_mac"):
            if key in eth:
                setattr(self.ethernet, key, _mac(eth[key]))
        for key in ("dest_ip", "source_ip"):
            if key in eth:
                setattr(self.ethernet, key, _ip(eth[key]))
        for key in ("dest_port", "source_port", "timeout", "phy_address"):
            if key in eth:
                setattr(self.ethernet, key, _number(eth[key]))
        if "enable" in eth:
            self.ethernet.enable = bool(eth["enable"])

        self.validate()
        return self

    def validate(self):
        checks = [
            (0 <= self.bcr_preset < 3564, "bcr_preset"),
            (0 <= self.label_offset < 3564, "label_offset"),
            (12 <= self.accept_latency <= 240, "accept_latency"),
            (1 <= self.rate_window <= 0xFFFF, "rate_window"),
            (0 <= self.dead_timeout <= 0xFFFF, "dead_timeout"),
        ]
        for source in self.sources:
            checks += [(0 <= source.boundary <= 2, "boundary"),
                       (0 <= source.arrival_offset <= 15, "arrival_offset"),
                       (0 <= source.delay <= 255, "delay")]
        for compound in self.compounds:
            checks += [(0 <= compound.a < 64 and 0 <= compound.b < 64, "compound select"),
                       (0 <= compound.op < 8, "compound operation")]
        for condition in self.conditions:
            checks += [(0 <= condition.field < 64, "condition field"),
                       (0 <= condition.threshold <= 0xFFFF, "threshold")]
        for channel in self.channels:
            checks.append((0 <= channel.ratio <= 0xFFFFFFFF, "ratio"))
        checks.append((0 <= self.ethernet.phy_address <= 31, "phy_address"))
        for good, name in checks:
            if not good:
                raise ValueError("setting out of range: %s" % name)

    def to_dict(self):
        return {
            "bcr_preset": self.bcr_preset,
            "label_offset": self.label_offset,
            "source_enable": self.source_enable,
            "dead_timeout": self.dead_timeout,
            "accept_latency": self.accept_latency,
            "rate_window": self.rate_window,
            "throttle_high": self.throttle_high,
            "throttle_low": self.throttle_low,
            "sources": [{"boundary": s.boundary, "arrival_offset": s.arrival_offset,
                         "inject": s.inject, "delay": s.delay} for s in self.sources],
            "compounds": [{"a": g.a, "b": g.b, "op": g.op} for g in self.compounds],
            "conditions": [{"field": c.field, "comparison": c.comparison,
                            "threshold": c.threshold} for c in self.conditions],
            "channels": [{"enable": k.enable, "forced": k.forced, "timing": k.timing,
                          "conditions": _bits(k.conditions), "invert": _bits(k.invert),
                          "ratio": k.ratio} for k in self.channels],
            "ethernet": {"dest_mac": self.ethernet.dest_mac,
                         "source_mac": self.ethernet.source_mac,
                         "dest_ip": self.ethernet.dest_ip,
                         "source_ip": self.ethernet.source_ip,
                         "dest_port": self.ethernet.dest_port,
                         "source_port": self.ethernet.source_port,
                         "timeout": self.ethernet.timeout,
                         "enable": self.ethernet.enable,
                         "phy_address": self.ethernet.phy_address},
        }

    # REGISTERS

    def registers(self):
        """Every shadow register as address -> 16-bit value."""
        regs = {
            BCR_PRESET: self.bcr_preset,
            LABEL_OFFSET: self.label_offset,
            SOURCE_ENABLE: self.source_enable,
            DEAD_TIMEOUT: self.dead_timeout,
            ACCEPT_LATENCY: self.accept_latency,
            RATE_WINDOW: self.rate_window,
            THROTTLE_HIGH: self.throttle_high,
            THROTTLE_LOW: self.throttle_low,
        }
        for s, source in enumerate(self.sources):
            base = SRC_BASE + 16 * s
            regs[base + SRC_CONFIG] = (source.boundary | source.arrival_offset << 4
                                       | int(source.inject) << 8)
            regs[base + SRC_DELAY] = source.delay
        for g, compound in enumerate(self.compounds):
            regs[COMPOUND_BASE + g] = compound.a | compound.b << 6 | compound.op << 12
        for c, condition in enumerate(self.conditions):
            regs[COND_BASE + 2 * c] = condition.field | condition.comparison << 8
            regs[COND_BASE + 2 * c + 1] = condition.threshold
        for k, channel in enumerate(self.channels):
            base = CHAN_BASE + 16 * k
            regs[base + CHAN_CONTROL] = (int(channel.enable) | int(channel.forced) << 1
                                         | int(channel.timing) << 2)
            for j in range(5):
                regs[base + CHAN_ENABLE + j] = (channel.conditions >> 16 * j) & 0xFFFF
                regs[base + CHAN_INVERT + j] = (channel.invert >> 16 * j) & 0xFFFF
            regs[base + CHAN_RATIO] = channel.ratio & 0xFFFF
            regs[base + CHAN_RATIO + 1] = channel.ratio >> 16
        eth = self.ethernet
        for j in range(3):
            regs[ETH_BASE + j] = (eth.dest_mac >> (32 - 16 * j)) & 0xFFFF
            regs[ETH_BASE + 3 + j] = (eth.source_mac >> (32 - 16 * j)) & 0xFFFF
        regs[ETH_BASE + 6] = eth.dest_ip >> 16
        regs[ETH_BASE + 7] = eth.dest_ip & 0xFFFF
        regs[ETH_BASE + 8] = eth.source_ip >> 16
        regs[ETH_BASE + 9] = eth.source_ip & 0xFFFF
        regs[ETH_BASE + 10] = eth.dest_port
        regs[ETH_BASE + 11] = eth.source_port
        regs[ETH_BASE + 12] = eth.timeout
        regs[ETH_BASE + 13] = int(eth.enable) | eth.phy_address << 8
        return regs

    @classmethod
    def from_registers(cls, registers):
        """Settings from shadow register contents (address -> data); absent ones keep reset values."""
        regs = Settings().registers()
        for address, data in registers.items():
            if address in regs:
                regs[address] = data & 0xFFFF
        settings = cls()
        settings.bcr_preset = regs[BCR_PRESET] & 0xFFF
        settings.label_offset = regs[LABEL_OFFSET] & 0xFFF
        settings.source_enable = regs[SOURCE_ENABLE] & 0x3F
        settings.dead_timeout = regs[DEAD_TIMEOUT]
        settings.accept_latency = regs[ACCEPT_LATENCY] & 0xFF
        settings.rate_window = regs[RATE_WINDOW]
        settings.throttle_high = regs[THROTTLE_HIGH]
        settings.throttle_low = regs[THROTTLE_LOW]
        for s, source in enumerate(settings.sources):
            base = SRC_BASE + 16 * s
            config = regs[base + SRC_CONFIG]
            source.boundary = config & 0x3
            source.arrival_offset = (config >> 4) & 0xF
            source.inject = bool(config >> 8 & 1)
            source.delay = regs[base + SRC_DELAY] & 0xFF
        for g, compound in enumerate(settings.compounds):
            word = regs[COMPOUND_BASE + g]
            compound.a = word & 0x3F
            compound.b = (word >> 6) & 0x3F
            compound.op = (word >> 12) & 0x7
        for c, condition in enumerate(settings.conditions):
            select = regs[COND_BASE + 2 * c]
            condition.field = select & 0x3F
            condition.comparison = (select >> 8) & 0x3
            condition.threshold = regs[COND_BASE + 2 * c + 1]
        for k, channel in enumerate(settings.channels):
            base = CHAN_BASE + 16 * k
            control = regs[base + CHAN_CONTROL]
            channel.enable = bool(control & 1)
            channel.forced = bool(control >> 1 & 1)
            channel.timing = bool(control >> 2 & 1)
            channel.conditions = channel.invert = 0
            for j in range(5):
                channel.conditions |= regs[base + CHAN_ENABLE + j] << 16 * j
                channel.invert |= regs[base + CHAN_INVERT + j] << 16 * j
            channel.ratio = regs[base + CHAN_RATIO] | regs[base + CHAN_RATIO + 1] << 16
        eth = settings.ethernet
        eth.dest_mac = regs[ETH_BASE] << 32 | regs[ETH_BASE + 1] << 16 | regs[ETH_BASE + 2]
        eth.source_mac = regs[ETH_BASE + 3] << 32 | regs[ETH_BASE + 4] << 16 | regs[ETH_BASE + 5]
        eth.dest_ip = regs[ETH_BASE + 6] << 16 | regs[ETH_BASE + 7]
        eth.source_ip = regs[ETH_BASE + 8] << 16 | regs[ETH_BASE + 9]
        eth.dest_port = regs[ETH_BASE + 10]
        eth.source_port = regs[ETH_BASE + 11]
        eth.timeout = regs[ETH_BASE + 12]
        eth.enable = bool(regs[ETH_BASE + 13] & 1)
        eth.phy_address = regs[ETH_BASE + 13] >> 8 & 0x1F
        return settings

    def register_writes(self, base=None, also=None):
        """Bus writes loading these settings, high half first; with base (or also), only what differs from either."""
        target = self.registers()
        bases = [b.registers() for b in (base, also) if b is not None]
        changed = {a for a, v in target.items() if not bases or any(b[a] != v for b in bases)}
        for low, high in pairs():
            if low in changed or high in changed:
                changed.update((low, high))
        order = []
        for address in sorted(changed):
            if address in _LOW_FOR_HIGH:
                continue
            if address in _HIGH_FOR_LOW:
                high = _HIGH_FOR_LOW[address]
                order.append((high, target[high]))
            order.append((address, target[address]))
        return order


def pairs():
    """(low, high) address pairs of the 32-bit shadow values."""
    result = [(CHAN_BASE + 16 * k + CHAN_RATIO, CHAN_BASE + 16 * k + CHAN_RATIO + 1)
              for k in range(CHANNELS)]
    result += [(ETH_BASE + 7, ETH_BASE + 6), (ETH_BASE + 9, ETH_BASE + 8)]
    return result


_HIGH_FOR_LOW = {low: high for low, high in pairs()}
_LOW_FOR_HIGH = {high: low for low, high in pairs()}


def shadow_addresses():
    return set(Settings().registers())


def is_high_half(address):
    return address in _LOW_FOR_HIGH


def is_low_half(address):
    return address in _HIGH_FOR_LOW
