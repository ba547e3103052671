"""Testbench stimulus and expected results for one case (python3 -m model.generate CASE.json OUTDIR).

Decisions, frames and rate windows are compared only from the first orbit boundary at which a
prescaler-reset commit issued after the adopted bunch-counter reset has applied, and a core reset
or clock stop stops the comparison until that whole bring-up has been repeated.
"""

import json
import os
import random
import sys
import time

from .link import ORBIT_LENGTH, SOURCE_LANES, LOCK_LOSS_FRAMES, VERIFY_FRAMES, make_frame, corrupt_crc
from .settings import (Settings, SOURCES, CONTROL, COMMIT, STATUS, BCR_ERRORS, COMMIT_ORBIT,
                       FRAMES_EMPTY, SRC_BASE, SRC_CRC_ERRORS, SRC_BCID_ERRORS, SRC_LOCK_LOSSES,
                       SRC_CLOCK_LOSSES, SRC_MISSING, CONTROL_CORE_RESET, CONTROL_CLEAR_COUNTERS,
                       CONTROL_CLEAR_STATUS, COMMIT_REQUEST, COMMIT_PRESCALER_RESET, ETH_BASE,
                       DERANDOMIZER_LEVEL,
                       RATE_BASE, RATE_COUNTERS, RATE_WINDOW_NUMBER, MEM_CONTROL, MEM_SELECT,
                       MEM_ADDRESS, MEM_DATA, shadow_addresses, is_high_half, is_low_half, pairs)
from .l0du import (DecisionUnit, base_fields, compound_fields, MEMORY_DEPTH, MEMORY_WORDS, MEMORY_SPY,
                   RELOAD_CROSSING, SERVED_TICKS)

COMMIT_SEEN = 40                     # crossings from the end of the bus write to the core
LOAD_EITHER = 180                    # an orbit start this many crossings after bus_rdy may be taken
LOAD_CERTAIN = 182                   # and one this many crossings after it is taken
RELOAD_SEEN = 192                    # crossings from a CONTROL core reset until its reload has applied
COMMIT_QUIET = 12                    # crossings after an apply before the next bus operation
LOCK_BUDGET = 200                    # full hunt, verify and polling after the first commit
RELOCK_CERTAIN = 30                  # verify frames that keep a lost source out of lock
RELOCK_BOUND = 100                   # hunt over every slip, verify and margin
SOURCE_CHANGE_GUARD = 300
READ_GUARD = 200
READ_SLOT = 24                       # also the slot of every core register access
EVENT_SEEN = 12                      # crossings until the bus can see a core event
RATE_PUBLISH = 40                    # crossings after a window closes until reads return it
RECORD_RING = 256
CANCEL_GUARD = 16                    # last spy crossings of a cancelled capture left unread
OUTPUT_CROSSINGS = 7
FULL_MASK = 0xFFFFFFFF
SEQUENCE_MASK = 0x000000C0           # frame words 6 and 7
HEX_DIGITS = [3 * lanes for lanes in SOURCE_LANES]
CROSSING_PS = 25000
ALL_SOURCES = (1 << SOURCES) - 1
LOST_BEFORE = 400                    # crossings of accepts that a memory reset may take with it
DERANDOMIZER_FRAMES = 128
SDRAM_INIT_CROSSINGS = 800           # SDRAM power-up wait of the testbench build, 2,400 cycles
FRAME_DRAIN_CROSSINGS = 8            # one 23-cycle SDRAM write per frame, rounded up
HELD_OPERATIONS = ("MEMORY_RESET", "TRANSMIT_RESET", "BUS_RESET")
# A lock drop waits up to 200 crossings for the pointer steps it is aligned to
DROP_SEARCH = 200
DROP_OFFSETS = range(-3, 4)
# The PLL model drops LOCK 2.5 reference periods after the last crossing-clock edge, and the
# monitor holds the PLL in reset until 256 good periods have passed since the clock returned.
# The lock then follows 64 periods later and the core leaves reset within 1 us.
UNLOCKED_FROM = 8
UNLOCKED_UNTIL = 240
RELOCKED_AFTER = 480
# A runt in steady running puts a flip on tick 1 on grade 7 and the crossing marker off
# phase 0 on both grades. The core is back out of reset within 14 crossings.
RUNT_RESET = 16
# A pin stop holds the crossing-clock pin low for whole crossings while the crossing PLL keeps its
# reference and LOCK. The marker gap resets the core at the start of crossing k + 3 on both grades,
# which cuts the word of k - 5 on the lanes. On grade 7 the core leaves reset 12 crossings after
# the pin runs again (7 on grade 8). Eight crossings leave room for a STATUS read inside the
# outage on both grades, and twelve keep the monitor from declaring the clock lost.
PIN_STOP_MIN = 8
PIN_STOP_MAX = 12
PIN_RESET_AT = 3
PIN_RELEASE = 12
PIN_STATUS_AT = 8

# Readout commands and the domain whose release an access may follow
READOUT_EVENTS = {"pause": "PAUSE", "rx_frame": "RX_FRAME", "memory_reset": "MEMORY_RESET",
                  "transmit_reset": "TRANSMIT_RESET", "receive_stop": "RECEIVE_CLOCK_STOP",
                  "bus_reset": "BUS_RESET", "source_stop": "SOURCE_CLOCK_STOP", "resume": "RESUME_WITHIN"}
AFTER_RESET_DOMAIN = {"memory_reset": "memory", "transmit_reset": "transmit", "receive_stop": "receive",
                      "bus_reset": "bus", "source_stop": "source"}
FULL_RATIO = 0xFFFFFFFF

# COMMIT REFUSALS AND CUT WRITES
# The bus side decides a write a few bus cycles after its address cycle, so a write started up
# to one crossing after an apply is decided long before COMMIT.pending can fall, 9.5 crossings
# after it, and is certain to be refused.
REFUSED_AFTER_APPLY = 1
# A CONTROL core reset is released about 14 crossings after its write, and certainly by 24
RELEASE_BOUND = 24
# Frames whose bunch count is not known, because the release of the reset is not: every word but
# the labelled bunch ID and the fields, and the flags of the decision word
UNLABELLED_MASK = FULL_MASK & ~(1 << 1) & ~(0x3FF << 22)
DECISION_FLAGS = 0x000F
# A bus reset launched at edge N of a transfer (its address cycle is cycle 0) reaches the bus
# side at edge N + 2, so edge N + 1 still decides and answers as usual. Every transfer is decided
# at edge 4, where a bus register such as COMMIT also answers, and the low half of a 32-bit
# setting answers ten cycles later, once both of its words are in the staging image.
CUT_REACH = 2
CUT_DECISION = 4
CUT_RATIO_ANSWER = 14
WRITTEN = "written"                  # decided, so it takes effect, but not answered
CUT_RATIO_SLOT = 160                 # four writes, the cut and two reads
CUT_COMMIT_SLOT = 48                 # two reads around the cut write
# A lock drop at a tick of an apply. COMMIT.pending falls within these nanoseconds of STATUS
# first showing the core out of reset, after a plain reload and after one that completes an
# owed commit, and the core leaves reset within 1 us of the return of LOCK.
DROP_TICKS = range(-1, 26)
PENDING_FALL_RELOAD = (4590, 4730)
PENDING_FALL_OWED = (8990, 9130)
DROP_RELEASE = 40

# ARRIVAL
# Arrivals are counted in thirds of a picosecond so that a tick is whole. The testbench leads
# each frame by 58,333 ps, which is a third of a picosecond short of 7 ticks.
TICK = 25000
CROSSING = 3 * TICK
TESTBENCH_LEAD = 3 * 58333
# A frame is certain to land in its own crossing within one tick of the window centre, and
# in the neighbouring crossing within one tick of that window's centre, three ticks away.
# The event latency holds only to within a fraction of a tick, so the edge between them may
# lie anywhere from 1 to 2 ticks out, and the model takes the middle.
EDGE_FIRST, EDGE_MIDDLE, EDGE_LAST = TICK, 3 * TICK // 2, 2 * TICK


class CaseError(ValueError):
    pass


def _number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def _whole(value):
    if isinstance(value, float) and not value.is_integer():
        raise CaseError("%r is not a whole number" % value)
    return _number(value)


def cut_outcome(cycle, answer):
    """Cycle of the answer to a transfer whose bus reset falls after edge `cycle` and which would
    be answered in cycle `answer`, WRITTEN where it is decided without an answer, or None."""
    last = cycle + CUT_REACH - 1
    if answer <= last:
        return answer
    if CUT_DECISION <= last:
        return WRITTEN
    return None


# SOURCE ARRIVAL

def drift_ps(ppm, k):
    """Drift of frame k as the testbench source adds it, truncated towards zero."""
    if k <= 0:
        return 0
    product = k * CROSSING_PS * ppm
    return product // 1000000 if product >= 0 else -(-product // 1000000)


def arrival(phase, ppm, k):
    """Arrival of frame k after its nominal time, in thirds of a picosecond."""
    return 3 * (phase + drift_ps(ppm, k)) + 7 * TICK - TESTBENCH_LEAD


def landing(phase, ppm, k, edge):
    """Crossings after its own in which frame k is captured, with the late window edge at edge."""
    return (arrival(phase, ppm, k) - edge) // CROSSING + 1


def captures(phase, ppm, length, edge):
    """Frame captured in each crossing, None where the window holds no frame event."""
    captured = [None] * length
    for j in range(length):
        n = j + landing(phase, ppm, j, edge)
        if 0 <= n < length:
            captured[n] = j
    return captured


def open_crossings(phase, ppm, length):
    """Crossings whose captured frame depends on where the window edge lies."""
    first, middle, last = (captures(phase, ppm, length, edge)
                           for edge in (EDGE_FIRST, EDGE_MIDDLE, EDGE_LAST))
    return [n for n in range(length) if not first[n] == middle[n] == last[n]]


def ranges(crossings):
    """Runs of consecutive crossings as [first, last] pairs."""
    runs = []
    for n in crossings:
        if runs and n == runs[-1][1] + 1:
            runs[-1][1] = n
        else:
            runs.append([n, n])
    return runs


def prescaled_sources(settings):
    """Sources whose validity decides whether a channel with a prescaler fires."""
    def field_valid(mask):
        values, valid = base_fields(0, [0] * 4, 0, mask)
        return compound_fields(settings.compounds, values, valid)[1]

    full = field_valid(ALL_SOURCES)
    found = {}
    for s in range(SOURCES):
        without = field_valid(ALL_SOURCES & ~(1 << s))
        needed = {f for f in range(len(full)) if full[f] and not without[f]}
        for k, channel in enumerate(settings.channels):
            if not channel.enable or channel.ratio == FULL_RATIO:
                continue
            fields = {settings.conditions[c].field
                      for c in range(channel.conditions.bit_length()) if channel.conditions >> c & 1}
            if fields & needed:
                found.setdefault(s, k)
    return found


# PAYLOADS

class PayloadSource:
    def __init__(self, rng, options):
        self.rng = rng
        self.et_max = options.get("et_max", 255)
        self.sum_et_max = options.get("sum_et_max", 0x3FFF)
        self.spd_max = options.get("spd_max", 0x3FF)
        self.muon_pt_max = options.get("muon_pt_max", 255)
        self.muon_zero = options.get("muon_zero", 0.3)
        self.pileup_max = options.get("pileup_max", 255)

    def calo(self):
        rng = self.rng
        payload = 0
        for k in range(5):
            payload |= (rng.getrandbits(4) << 8 | rng.randint(0, self.et_max)) << 12 * k
        sum_et = rng.randint(0, self.sum_et_max)
        spd = rng.randint(0, self.spd_max)
        payload |= (sum_et & 0xFFF) << 60
        payload |= ((sum_et >> 12) << 10 | spd) << 72
        return payload

    def muon(self):
        payload = 0
        for c in range(2):
            pt = 0 if self.rng.random() < self.muon_zero else self.rng.randint(1, self.muon_pt_max)
            payload |= (self.rng.getrandbits(4) << 8 | pt) << 12 * c
        return payload

    def pileup(self):
        return self.rng.getrandbits(4) << 8 | self.rng.randint(0, self.pileup_max)

    def crossing(self):
        return [self.calo(), self.muon(), self.muon(), self.muon(), self.muon(), self.pileup()]


# CASE SCHEDULE

class Case:
    def __init__(self, case):
        self.case = case
        self.length = _number(case["crossings"])
        self.slot = _number(case.get("bus_slot", 12))
        self.core_slot = _number(case.get("core_slot", READ_SLOT))
        self.reset_wait = _number(case.get("reset_wait", 400))
        self.relock_wait = _number(case.get("relock_wait", 2000))
        self.rng = random.Random(_number(case.get("seed", 1)))
        self.settings = Settings(case.get("settings", {}))
        self.shift = [0] * SOURCES
        for s, value in case.get("capture_shift", {}).items():
            self.shift[int(s)] = _number(value)
        self.phase = [0.0] * SOURCES
        for s, value in case.get("phases", {}).items():
            self.phase[int(s)] = float(value)
        self.drift = [0] * SOURCES
        for s, value in case.get("drift", {}).items():
            self.drift[int(s)] = _whole(value)
        self.phase_ps = [phase_ps(self.phase[s], self.shift[s]) for s in range(SOURCES)]
        self.captured = [captures(self.phase_ps[s], self.drift[s], self.length, EDGE_MIDDLE)
                         for s in range(SOURCES)]
        self.edges = [ranges(open_crossings(self.phase_ps[s], self.drift[s], self.length))
                      for s in range(SOURCES)]
        for s in range(SOURCES):
            if self.edges[s] and not self.drift[s]:
                raise CaseError("source %d arrives %d ps off its nominal phase, where the window "
                                "edge may lie" % (s, self.phase_ps[s]))

        self.ops = []                              # (crossing, operation fields)
        self.bcr = bytearray(self.length)
        self.accept = bytearray(self.length)
        self.known = bytearray(b"\x01") * self.length
        self.core_known = bytearray(b"\x01") * self.length
        self.stop = bytearray(self.length)
        self.corrupt = [set() for _ in range(SOURCES)]
        self.exact_relock = [set() for _ in range(SOURCES)]  # first frames of runs compared whole
        self.slipped = [set() for _ in range(SOURCES)]
        self.compare_regions = []
        self.bcr_reference = None
        self.preset = self.settings.bcr_preset
        self.shadow = Settings()
        self.committed = self.settings.copy()
        self.last_commit_write = 0
        self.accept_forbidden = []
        self.last_source_error = [-1] * SOURCES
        self.last_event = 0
        self.lost_accepts = []
        self.cut_packets = 0
        self.loaded = [set() for _ in range(SOURCES)]
        self.resets = []                           # (crossing, ready, certain stretch)
        self.chained = set()                       # crossings of ops that follow the previous one at once
        self.spy_end = None
        self.shadow_set = shadow_addresses()
        self.accept_empty = bytearray(self.length)  # accepts whose frame is certain to be empty
        self.accept_allowed = set()
        self.level = {}                            # crossing -> derandomizer level while it is held
        self.throttle = {}                         # crossings where throttle_out is certainly high
        self.level_unsettled = []                  # (first, last) where the level is not known
        self.empty_unsettled = []                  # (first, last) where FRAMES_EMPTY may lag the model
        self.wire_applies = set()
        self.start_applies = set()
        self.accept_unseen = bytearray(self.length)  # accepts sent while the crossing PLL is unlocked
        self.quiet_before = []                     # (first, last) without accepts before a hold
        self.first_adoptions = set()               # adopting crossings after a core reset
        self.last_apply = None
        self.reset_phase = {}                      # crossing -> tick in which a reset begins
        self.accept_unlabelled = bytearray(self.length)  # accepts whose bunch count is open

    # scheduling

    def unknown(self, start, end, core=False):
        start, end = max(start, 0), min(end, self.length)
        if start < end:
            self.known[start:end] = bytes(end - start)
            if core:
                self.core_known[start:end] = bytes(end - start)

    def op(self, k, *fields):
        if k >= self.length:
            raise CaseError("bus operation at %d beyond the case length" % k)
        self.ops.append((k, fields))
        return len(self.ops) - 1

    def capture_crossing(self, s, j):
        return j + landing(self.phase_ps[s], self.drift[s], j, EDGE_MIDDLE)

    def bunch_count(self, k):
        return (self.preset + k - self.bcr_reference) % ORBIT_LENGTH

    def next_boundary(self, k):
        return k + (ORBIT_LENGTH - self.bunch_count(k)) % ORBIT_LENGTH

    def next_bunch(self, k, bunch):
        """First crossing from k on whose bunch count is bunch."""
        if not self.core_known[min(k, self.length - 1)]:
            raise CaseError("bunch %d asked for at %d, before the bunch count is known" % (bunch, k))
        return k + (bunch - self.bunch_count(k)) % ORBIT_LENGTH

    def commit_event(self, k, settings, prescaler_reset, compare_enable=False):
        """Write the changed settings and a commit from k; returns when the bus is free again."""
        if not self.core_known[k]:
            raise CaseError("commit at %d before the bunch count is known" % k)
        target = self.shadow.copy().update(settings)
        self._check_prescalers(target)
        writes = target.register_writes(base=self.shadow)
        commit = self.write_burst(k, writes)
        applied = self.commit_at(commit, bool(prescaler_reset))
        if compare_enable:
            self._check_enable_only(k, self.shadow, target)
            # A newly enabled source is in Hunt at capture crossing n_a and needs 32 good
            # frames, so the valid bit is certain up to the 32nd decision from the apply.
            self.unknown(applied + VERIFY_FRAMES, applied + SOURCE_CHANGE_GUARD + 256)
        elif self._source_settings_changed(self.shadow, target):
            self.unknown(applied - 2, applied + SOURCE_CHANGE_GUARD + 256)
        self.shadow = target
        self.settings = target.copy()
        self.committed = target.copy()
        self.last_event = max(self.last_event, applied)
        self.last_apply = applied
        return applied + COMMIT_QUIET

    def access(self, k, kind, address, value=None, expect=None):
        """One bus access from k; returns the crossing of the next one."""
        address = _number(address)
        if kind == "WRITE":
            self.op(k, "WRITE", address, _number(value) & 0xFFFF, expect)
            if expect is not False and address in self.shadow_set:
                if is_high_half(address) or is_low_half(address):
                    raise CaseError("write %04x at %d: a 32-bit half in a sequence" % (address, k))
                registers = self.shadow.registers()
                registers[address] = _number(value) & 0xFFFF
                self.shadow = Settings.from_registers(registers)
                self.settings = self.shadow.copy()
        else:
            mask = 0xFFFF if value is None else _number(value)
            self.op(k, "READ", address, mask, expect)
        return k + (self.core_slot if address >= RATE_BASE or kind == "READ" else self.slot)

    def sequence(self, k, steps):
        """Bus steps from k in order; returns the crossing after the last one."""
        for step in steps:
            expect = {"ok": True, "error": False, None: None}[step.get("expect")]
            if "write" in step:
                k = self.access(k, "WRITE", step["write"], step.get("data", 0), expect)
            elif "read" in step:
                addresses = step["read"] if isinstance(step["read"], list) else [step["read"]]
                for address in addresses:
                    k = self.access(k, "READ", address, step.get("mask"), expect)
            elif "load" in step or "dump" in step:
                k = self._memory_steps(k, step, expect)
            elif "spy_arm" in step:
                if expect is not False:
                    start = self.next_boundary(k)
                    if start <= k + READ_SLOT + COMMIT_SEEN:
                        raise CaseError("spy arm at %d is within %d crossings of the orbit start "
                                        "at %d" % (k, READ_SLOT + COMMIT_SEEN, start))
                    self.spy_end = start + MEMORY_DEPTH
                k = self.access(k, "WRITE", MEM_CONTROL, 1, expect)
            elif "wait" in step:
                k += _number(step["wait"])
            elif "after_apply" in step:
                if self.last_apply is None:
                    raise CaseError("step at %d counts from an apply, but no commit came before it" % k)
                k = self.last_apply + _number(step["after_apply"])
            elif "cut_ratio" in step:
                k = self._cut_ratio(k, step)
            elif "cut_commit" in step:
                k = self._cut_commit(k, step)
            elif "bunch" in step:
                k = self.next_bunch(k, _number(step["bunch"]))
            elif "spy_done" in step:
                if self.spy_end is None:
                    raise CaseError("wait for spy_done at %d without an arm" % k)
                k = max(k, self.spy_end + EVENT_SEEN)
            elif "commit" in step:
                k = self.commit_event(k, step["commit"], step.get("prescaler_reset", False))
            elif "crc_error" in step:
                source = _number(step["crc_error"])
                for j in range(k, k + _number(step.get("count", 1))):
                    self.corrupt[source].add(j)
                    self.last_source_error[source] = max(self.last_source_error[source], j)
            elif "bcid_slip" in step:
                source = _number(step["bcid_slip"])
                end = min(k + _number(step.get("crossings", 1)), self.length)
                self.slipped[source].update(range(k, end))
                self.last_source_error[source] = max(self.last_source_error[source], end - 1)
            else:
                raise CaseError("unknown sequence step %r" % step)
        return k

    def _memory_steps(self, k, step, expect):
        spy = (step.get("load") or step.get("dump")) == "spy"
        source = _number(step["source"])
        crossing = _number(step.get("crossing", 0))
        word = _number(step.get("word", 0))
        count = _number(step.get("words", MEMORY_WORDS))
        k = self.access(k, "WRITE", MEM_SELECT, source | (MEMORY_SPY if spy else 0))
        k = self.access(k, "WRITE", MEM_ADDRESS, word << 12 | crossing)
        row = crossing
        for _ in range(count):
            if "load" in step:
                k = self.access(k, "WRITE", MEM_DATA, self.rng.getrandbits(16), expect)
                if expect is not False and not spy and source < SOURCES:
                    self.loaded[source].add(row)
            else:
                k = self.access(k, "READ", MEM_DATA, None, expect)
            if expect is not False:
                word += 1
                if word == MEMORY_WORDS:
                    word, row = 0, (row + 1) % MEMORY_DEPTH
        if step.get("check_address", True):
            k = self.access(k, "READ", MEM_ADDRESS)
        return k

    @staticmethod
    def _cycles(value):
        cycles = value if isinstance(value, list) else [value]
        return [_number(c) for c in cycles]

    def _cut_ratio(self, k, step):
        """Writes of a 32-bit low half cut by a bus reset, each followed by its readback."""
        low = _number(step["cut_ratio"])
        if dict(pairs()).get(low) != low + 1:
            raise CaseError("cut ratio write at %d: %04x is not a low half with its high half above it"
                            % (k, low))
        old, new = _number(step["old"]) & 0xFFFFFFFF, _number(step["new"]) & 0xFFFFFFFF
        for cycle in self._cycles(step["cycle"]):
            self.op(k, "CUT_RATIO", cycle, low, old, new, cut_outcome(cycle, CUT_RATIO_ANSWER))
            k += CUT_RATIO_SLOT
        # The staging image is left with one of the two values, so the shadow's is written again
        registers = self.shadow.registers()
        self.op(k, "WRITE", low + 1, registers[low + 1])
        self.op(k + self.slot, "WRITE", low, registers[low])
        return k + 2 * self.slot

    def _cut_commit(self, k, step):
        """COMMIT writes cut by a bus reset, each between two reads of COMMIT.

        A write answered before the reset reaches the bus side is a commit request, which
        applies the staged settings at the orbit start it waits for, and the next access waits
        for that apply.
        """
        for cycle in self._cycles(step["cut_commit"]):
            outcome = cut_outcome(cycle, CUT_DECISION)
            self.op(k, "CUT_COMMIT", cycle, outcome)
            if outcome is None:
                k += CUT_COMMIT_SLOT
                continue
            boundary = self.next_boundary(k + LOAD_EITHER)
            if boundary < k + CUT_COMMIT_SLOT + LOAD_CERTAIN:
                raise CaseError("cut COMMIT write at %d: the orbit start at %d may be taken or missed"
                                % (k, boundary))
            self._check_prescalers(self.shadow)
            if self._source_settings_changed(self.committed, self.shadow):
                self.unknown(boundary - 2, boundary + SOURCE_CHANGE_GUARD + 256)
            self.settings = self.shadow.copy()
            self.committed = self.shadow.copy()
            self.last_commit_write = k
            self.last_event = max(self.last_event, boundary)
            self.last_apply = boundary
            k = boundary + COMMIT_QUIET
        return k

    def write_burst(self, k, writes):
        for address, data in writes:
            self.op(k, "WRITE", address, data)
            k += self.slot
        return k

    def commit_boundary(self, k):
        """Orbit start at which a COMMIT write started at k applies, or None where it may go either way.

        The write ends with bus_rdy within one bus slot of k.
        """
        boundary = self.next_boundary(k + LOAD_EITHER)
        if boundary < k + self.slot + LOAD_CERTAIN:
            return None
        return boundary

    def commit_at(self, k, prescaler_reset):
        """Schedule a commit write at k and return the crossing it applies at."""
        boundary = self.commit_boundary(k)
        if boundary is None:
            raise CaseError("commit at %d: the orbit start at %d may be taken or missed, because it "
                            "lies %d to %d crossings after the request"
                            % (k, self.next_boundary(k + LOAD_EITHER), LOAD_EITHER,
                               self.slot + LOAD_CERTAIN))
        value = COMMIT_REQUEST | (COMMIT_PRESCALER_RESET if prescaler_reset else 0)
        self.op(k, "WRITE", COMMIT, value)
        self.last_commit_write = k
        return boundary

    # bring-up

    def bring_up(self, start, bcr_at, after_reset, clear_counters=True, reload_only=False):
        if reload_only:
            # The reload has applied the committed settings, and the staged writes wait for a
            # later commit, so nothing is written and the comparison starts at the adoption.
            self.settings = self.committed.copy()
            if prescaled_sources(self.settings) or any(
                    c.enable and c.ratio != FULL_RATIO for c in self.settings.channels):
                raise CaseError("bring-up at %d on the reloaded settings: a prescaler would carry "
                                "the firings before the adoption" % start)
            self.op(start, "WAITLOCK", self.settings.source_enable)
            earliest = start + self.slot + LOCK_BUDGET
        else:
            base = Settings()
            writes = self.settings.register_writes(base=base, also=self.shadow if after_reset else None)
            k = self.write_burst(start, writes)
            self.shadow = self.settings.copy()
            self.committed = self.settings.copy()
            first_commit = k
            self.op(k, "WRITE", COMMIT, COMMIT_REQUEST)
            self.op(k + self.slot, "WAITLOCK", self.settings.source_enable)
            earliest = first_commit + self.slot + LOAD_CERTAIN + ORBIT_LENGTH + LOCK_BUDGET

        if self.bcr_reference is None:
            bcr_at = earliest if bcr_at is None else _number(bcr_at)
            self.bcr_reference = bcr_at
        else:
            # The sources keep counting through a core reset, so a later adoption must land
            # where their count equals the preset then in force.
            preset = self.settings.bcr_preset
            if bcr_at is None:
                bcr_at = earliest + (preset - self.bunch_count(earliest)) % ORBIT_LENGTH
            bcr_at = _number(bcr_at)
            if self.bunch_count(bcr_at) != preset:
                raise CaseError("bunch-counter reset at %d is not where the sources count %d"
                                % (bcr_at, preset))
        if bcr_at < earliest:
            raise CaseError("bunch-counter reset at %d comes before lock is certain (%d)"
                            % (bcr_at, earliest))
        if bcr_at >= self.length:
            raise CaseError("bunch-counter reset at %d beyond the case length" % bcr_at)
        self.bcr[bcr_at] = 1

        clear = bcr_at + self.slot
        if clear_counters:
            self.op(clear, "WRITE", CONTROL, CONTROL_CLEAR_COUNTERS | CONTROL_CLEAR_STATUS)
            self.last_clear = clear
        if reload_only:
            compare_from = bcr_at + 1
            self.unknown(start, compare_from, core=True)
            self.compare_regions.append([compare_from, self.length])
            return clear
        # Channels can fire before adoption whenever the free-running count happens to pass
        # the bunch-ID check, so a second commit resets the prescalers at a known boundary.
        k = clear + self.slot
        if self.commit_boundary(k) is None:
            k = self.next_boundary(k + LOAD_EITHER) + 1
        applied = self.commit_at(k, True)
        self.first_adoptions.add(bcr_at)
        # With every enabled channel passing all its firings, the firings before the adoption
        # leave no trace, so the comparison starts at the adopting crossing itself.
        compare_from = bcr_at if self._prescalers_transparent() else applied
        self.unknown(start, compare_from, core=True)
        self.compare_regions.append([compare_from, self.length])
        return applied

    # events

    def build(self):
        case = self.case
        self._check_prescalers(self.settings)
        self.compare_from = self.bring_up(0, case.get("bcr_at"), False)
        busy_until = self.compare_from + COMMIT_QUIET
        events = []
        for event in case.get("events", []):
            if "after" in event:
                event = dict(event, at=self.compare_from + _number(event["after"]))
            if "bunch" in event:
                event = dict(event, at=self.next_bunch(_number(event["at"]), _number(event["bunch"])))
            events.append(event)
        events.sort(key=lambda e: _number(e["at"]))

        for event in events:
            kind = event["type"]
            k = _number(event["at"])
            if k >= self.length:
                raise CaseError("event at %d beyond the case length" % k)
            self.last_event = max(self.last_event, k)
            # A reset may cut a commit's load or its wait for the orbit start, well clear of
            # the apply, and the reload then completes the commit.
            during_load = (kind in ("core_reset", "clock_stop") and event.get("during_load")
                           and self.last_commit_write + self.slot <= k
                           and k + COMMIT_SEEN < busy_until - COMMIT_QUIET)
            if kind in ("commit", "core_reset", "clock_stop", "runt", "pin_stop") and k < busy_until \
                    and not during_load:
                raise CaseError("%s at %d overlaps the bus sequence running until %d"
                                % (kind, k, busy_until))

            if kind == "commit":
                busy_until = self.commit_event(k, event.get("settings", {}),
                                               event.get("prescaler_reset", False),
                                               event.get("compare_enable", False))
                if "drop" in event:
                    busy_until = self._apply_drop(busy_until - COMMIT_QUIET, event["drop"])
                if event.get("on_wire") == "start":
                    self.start_applies.add(busy_until - COMMIT_QUIET)
                elif event.get("on_wire"):
                    self.wire_applies.add(busy_until - COMMIT_QUIET)

            elif kind == "sequence":
                if k < busy_until:
                    raise CaseError("sequence at %d overlaps the bus sequence running until %d"
                                    % (k, busy_until))
                busy_until = self.sequence(k, event.get("steps", []))
                self.last_event = max(self.last_event, busy_until)

            elif kind == "crc_error":
                s = _number(event["source"])
                count = _number(event.get("count", 1))
                if event.get("exact_relock"):
                    self._check_exact_relock(s, k, count)
                for j in range(k, k + count):
                    self.corrupt[s].add(j)
                    self.last_source_error[s] = max(self.last_source_error[s], j)

            elif kind == "bcid_slip":
                s = _number(event["source"])
                end = min(k + _number(event.get("crossings", self.length)), self.length)
                self.slipped[s].update(range(k, end))
                self.last_source_error[s] = max(self.last_source_error[s], end - 1)
                self.last_event = max(self.last_event, end - 1)

            elif kind == "bcr":
                if not self.core_known[k]:
                    raise CaseError("extra bunch-counter reset at %d before adoption is certain" % k)
                self.bcr[k] = 1

            elif kind == "lock_drop" and event.get("domain") == "memory":
                self._memory_drop(k, event)

            elif kind in ("core_reset", "clock_stop", "lock_drop", "runt", "pin_stop"):
                if kind == "lock_drop" and event.get("domain") != "core":
                    raise CaseError("lock drop at %d of domain %r, not memory or core" % (k, event.get("domain")))
                # A decision leaves 7 crossings after its own, so the last ones before the
                # event are cut off on the output lanes.
                if kind == "pin_stop":
                    cut = k + PIN_RESET_AT - OUTPUT_CROSSINGS - 1
                else:
                    cut = k - OUTPUT_CROSSINGS - 2
                self._end_compare(cut)
                if kind == "pin_stop":
                    stopped = self._pin_stop(k, event)
                    ready = k + stopped + self.reset_wait
                elif kind == "core_reset":
                    self.op(k, "WRITE", CONTROL, CONTROL_CORE_RESET)
                    if "access" in event:
                        self._check_after_reset(k, event["access"])
                        self.op(k, "AFTER_RESET", "core", *event["access"])
                    ready = k + self.slot + self.reset_wait
                elif kind == "runt":
                    self.op(k, "RUNT", "now")
                    self.stop[k:k + RUNT_RESET] = b"\x01" * len(self.stop[k:k + RUNT_RESET])
                    ready = k + self.slot + self.reset_wait
                else:
                    if kind == "clock_stop":
                        stopped = _number(event["crossings"])
                        self.op(k, "CLOCK_STOP", stopped)
                        if event.get("runt_at_lock"):
                            if stopped <= self.slot:
                                raise CaseError("clock stop at %d: too short for a runt at the relock" % k)
                            self.op(k + 1, "RUNT", "lock")
                            self.chained.add(k + 1)
                    else:
                        stopped = _number(event["ns"]) * 1000 // CROSSING_PS + DROP_SEARCH + self.slot
                        self.op(k, "LOCK_DROP", "core", self._drop_offset(k, event), _number(event["ns"]))
                    # The core reset comes with the loss of lock, in the crossing after k at the
                    # earliest, so the frame builder still takes an accept of crossing k - 1.
                    self.stop[k + 1:k + stopped] = b"\x01" * len(self.stop[k + 1:k + stopped])
                    ready = k + stopped + self.relock_wait
                during = event.get("during", [])
                if kind == "core_reset":
                    # Only the access that follows the CONTROL write at once is certain to
                    # meet the freeze, because the reload may settle 9.5 crossings after it.
                    if len(during) > 1:
                        raise CaseError("core reset at %d: one access at most during the reset" % k)
                    certain = (k + 1, k + 2)
                    wait_at = k + self.slot
                    if during:
                        self.chained.add(k + 1)
                        wait_at = self.sequence(k + 1, during)
                    if "empty_accepts" in event:
                        self._reset_accepts(k, event["empty_accepts"])
                    if "ignored_bcr" in event:
                        self._ignored_bcr(k, _number(event["ignored_bcr"]))
                    if "reload_accepts" in event:
                        self._reload_accepts(k, event["reload_accepts"])
                elif kind in ("runt", "pin_stop"):
                    if during:
                        raise CaseError("%s at %d: no accesses during the reset it causes"
                                        % (kind.replace("_", " "), k))
                    certain = (k, k)
                    wait_at = k + self.slot if kind == "runt" else k + PIN_STATUS_AT + READ_SLOT
                else:
                    # The unit takes up to 0.5 us to see the clock gone before it resets the core
                    certain = (k + COMMIT_SEEN, k + stopped)
                    wait_at = k + stopped
                    if during and self.sequence(k + COMMIT_SEEN, during) > k + stopped:
                        raise CaseError("clock stop at %d: the accesses during it run past its end" % k)
                self.resets.append((k, ready, certain))
                self.op(wait_at, "WAITCORE")
                if kind == "core_reset" and "then" in event:
                    end = self.sequence(wait_at + self.slot, event["then"])
                    if end > ready:
                        raise CaseError("core reset at %d: the accesses after it run past %d" % (k, ready))
                # A pin stop resets the core at a known crossing, and the model takes the accept
                # of the crossing before as cut off by it. The moment at which a bus command or a
                # runt resets the core is not known, so the crossing before is kept free.
                if kind == "pin_stop":
                    reset_at = k + PIN_RESET_AT
                    self.accept_forbidden.append((reset_at, ready))
                else:
                    reset_at = k
                    self.accept_forbidden.append((k - 1 if kind in ("core_reset", "runt") else k, ready))
                if kind == "clock_stop":
                    self._unlocked_accepts(k, stopped, ready, event)
                self.unknown(cut, reset_at)
                self.unknown(reset_at, ready, core=True)
                busy_until = self.bring_up(ready, event.get("bcr_at"), True,
                                           event.get("clear_counters", True),
                                           event.get("rewrite", True) is False) + COMMIT_QUIET
                self.last_event = max(self.last_event, busy_until)

            elif kind in READOUT_EVENTS:
                self._readout_event(kind, k, event)

            else:
                raise CaseError("unknown event type %r" % kind)

        for s in range(SOURCES):
            self._lock_losses(s)
            self._window_edges(s)
        self._accepts()

    # readout events

    def _readout_event(self, kind, k, event):
        """Ethernet and domain-reset commands, each with an optional access after its reset."""
        name = READOUT_EVENTS[kind]
        if kind == "pause":
            if event.get("unicast") and event.get("receive_error"):
                raise CaseError("a PAUSE frame is either unicast or carries a receive error")
            if event.get("receive_error"):
                name = "PAUSE_RECEIVE_ERROR"
            elif event.get("unicast"):
                name = "PAUSE_UNICAST"
            self.op(k, name, _number(event["quanta"]))
        elif kind == "rx_frame":
            self.op(k, name, _number(event.get("ether_type", 0x0800)))
        elif kind == "source_stop":
            source = _number(event["source"])
            stopped = _number(event["ns"]) * 1000 // CROSSING_PS + 1
            # The model does not follow the source through its outage and relock, so the
            # firings there are open, and a prescaler would carry them on.
            channel = prescaled_sources(self.settings).get(source)
            if channel is not None:
                raise CaseError("source %d stops at %d and feeds channel %d, whose prescaler would "
                                "carry the open firings of the outage" % (source, k, channel))
            self.op(k, name, source, _number(event["ns"]))
            # The source is invalid until it has locked again
            self.unknown(k - OUTPUT_CROSSINGS - 2, k + stopped + RELOCK_BOUND + 100)
            self.last_source_error[source] = max(self.last_source_error[source], k + stopped + RELOCK_BOUND)
        else:
            self.op(k, name, _number(event["ns"]))
        if kind == "memory_reset":
            # Frames in the SDRAM buffer when it is emptied are lost
            self.lost_accepts.append((k - _number(event.get("lost_before", LOST_BEFORE)), k + 1))
            if "accepts" in event:
                self._held_accepts(k, _number(event["ns"]) * 1000 // CROSSING_PS, event["accepts"])
        if kind == "transmit_reset":
            self.cut_packets += 1
        if "access" in event:
            domain = AFTER_RESET_DOMAIN.get(kind)
            if domain is None:
                raise CaseError("%s at %d has no reset to follow with an access" % (kind, k))
            self._check_after_reset(k, event["access"])
            self.op(k, "AFTER_RESET", domain, *event["access"])
        self.last_event = max(self.last_event, k + _number(event.get("ns", 0)) * 1000 // CROSSING_PS + 1)

    def _check_after_reset(self, k, access):
        # The model does not see these accesses, so a write must be one that is refused
        if access[0] not in ("R", "RE", "RX", "WE"):
            raise CaseError("access %r at %d after a reset: only R, RE, RX and WE are allowed"
                            % (access[0], k))

    def _pin_stop(self, k, event):
        """Hold the pin low and read STATUS inside the outage: PLL locked, core in reset."""
        stopped = _number(event["crossings"])
        if not PIN_STOP_MIN <= stopped <= PIN_STOP_MAX:
            raise CaseError("pin stop at %d: %d crossings, outside %d to %d"
                            % (k, stopped, PIN_STOP_MIN, PIN_STOP_MAX))
        self.op(k, "PIN_STOP", stopped)
        self.op(k + PIN_STATUS_AT, "READ", STATUS, 0x0003, True)
        self.chained.add(k + PIN_STATUS_AT)
        first, end = k + PIN_RESET_AT, min(k + stopped + PIN_RELEASE, self.length)
        self.stop[first:end] = b"\x01" * (end - first)
        return stopped

    @staticmethod
    def _drop_offset(k, event):
        offset = int(event.get("offset", 0))
        if offset not in DROP_OFFSETS:
            raise CaseError("lock drop at %d: offset %d outside %d to %d"
                            % (k, offset, DROP_OFFSETS[0], DROP_OFFSETS[-1]))
        return offset

    def _memory_drop(self, k, event):
        """A memory PLL lock drop aligned to a derandomizer release.

        The testbench takes the frames that the SDRAM model held at the fall of sdram_cke as
        the ones that may be lost, so the case declares none of its own.
        """
        self.op(k, "LOCK_DROP", "memory", self._drop_offset(k, event), _number(event["ns"]))
        self.last_event = max(self.last_event, k + _number(event["ns"]) * 1000 // CROSSING_PS + DROP_SEARCH)

    def _unlocked_accepts(self, k, stopped, ready, event):
        """Accepts while the crossing PLL is unlocked, which the unit never sees, and accepts
        once it has locked again, whose frames are compared by their sequence words."""
        spec = event.get("unlocked_accepts")
        if spec:
            first = k + _number(spec["from"])
            last = first + _number(spec["count"]) - 1
            if first < k + UNLOCKED_FROM or last >= k + stopped + UNLOCKED_UNTIL:
                raise CaseError("clock stop at %d: accepts %d to %d not where the PLL is certainly unlocked"
                                % (k, first, last))
            for a in range(first, last + 1):
                self.accept[a] = self.accept_unseen[a] = 1
                self.accept_allowed.add(a)
        spec = event.get("relock_accepts")
        if spec:
            first = k + _number(spec["from"])
            last = first + _number(spec["count"]) - 1
            if first < k + stopped + RELOCKED_AFTER or last >= ready:
                raise CaseError("clock stop at %d: accepts %d to %d not between the relock and %d"
                                % (k, first, last, ready))
            for a in range(first, last + 1):
                self.accept[a] = 1
                self.accept_allowed.add(a)
            self.empty_unsettled.append((first, ready))

    def _apply_drop(self, applied, spec):
        """Crossing PLL lock dropped at a tick of an apply, then the reload compared.

        A reset before edge A + 20 leaves the commit owed, so the reload copies it first, and
        COMMIT.pending falls about 4.4 us later than after a plain reload.
        """
        tick, ns = _number(spec["tick"]), _number(spec["ns"])
        if tick not in DROP_TICKS:
            raise CaseError("lock drop at tick %d of the apply at %d, outside %d to %d"
                            % (tick, applied, DROP_TICKS[0], DROP_TICKS[-1]))
        start = applied - 2
        self.op(start, "APPLY_DROP", applied, tick, ns)
        low, high = PENDING_FALL_OWED if tick < SERVED_TICKS else PENDING_FALL_RELOAD
        self.op(start, "PENDING_FALL", low, high)
        self.chained.add(start)
        reset_at = applied + tick // 3
        self.reset_phase[reset_at] = tick % 3
        stopped = ns * 1000 // CROSSING_PS + DROP_RELEASE
        self.stop[reset_at:reset_at + stopped] = b"\x01" * len(self.stop[reset_at:reset_at + stopped])
        ready = reset_at + stopped + self.relock_wait
        if ready < reset_at + stopped + (PENDING_FALL_OWED[1] + 1000) * 1000 // CROSSING_PS:
            raise CaseError("lock drop at %d: the bring-up at %d comes before COMMIT.pending has "
                            "certainly fallen" % (applied, ready))
        cut = reset_at - OUTPUT_CROSSINGS - 2
        self._end_compare(cut)
        self.resets.append((reset_at, ready, (reset_at, reset_at)))
        # The frame builder takes an accept in the crossing after it, and the reset begins in
        # the middle of a crossing
        self.accept_forbidden.append((reset_at - 2, ready))
        self.unknown(cut, reset_at)
        self.unknown(reset_at, ready, core=True)
        self.last_event = max(self.last_event, ready)
        return self.bring_up(ready, spec.get("bcr_at"), True, True, True) + COMMIT_QUIET

    def _ignored_bcr(self, k, after):
        """A bunch-counter reset between the release of a core reset and its reload.

        It must be ignored. Placed where the sources' count differs in its low four bits from
        either preset, a wrong adoption leaves every later bunch ID failing its check.
        """
        if not RELEASE_BOUND <= after < RELOAD_CROSSING:
            raise CaseError("bunch-counter reset %d crossings after the core reset at %d is not "
                            "between its release and its reload" % (after, k))
        bcr_at = k + after
        count = self.bunch_count(bcr_at)
        for preset in (Settings().bcr_preset, self.committed.bcr_preset):
            if (count - preset) % 16 == 0:
                raise CaseError("bunch-counter reset at %d: the sources count %d there, so a wrong "
                                "adoption with preset %d would pass unnoticed" % (bcr_at, count, preset))
        self.bcr[bcr_at] = 1

    def _reload_accepts(self, k, spec):
        """Accepts that name crossings between the release of a core reset and its reload.

        Their frames carry valid 0. The crossing of the release is not known, so the labelled
        bunch ID is not compared, and neither are the fields, which a source that has not locked
        does not fix.
        """
        first = k + _number(spec["from"])
        last = first + _number(spec["count"]) - 1
        latency = Settings().accept_latency
        if first - latency < k + RELEASE_BOUND or last > k + RELOAD_CROSSING:
            raise CaseError("core reset at %d: accepts %d to %d are not all sampled before the reload "
                            "for crossings after the release" % (k, first, last))
        for a in range(first, last + 1):
            self.accept[a] = self.accept_unlabelled[a] = 1
            self.accept_allowed.add(a)

    def _reset_accepts(self, k, spec):
        """Accepts after a core reset that name crossings before it, so every frame is empty."""
        first = k + _number(spec["from"])
        last = first + _number(spec["count"]) - 1
        # The reset has begun once the core has seen the write, and every named record is older.
        # Until the reload applies, the frame builder takes ACCEPT_LATENCY at its reset value.
        if first < k + RELOAD_SEEN or last - self.settings.accept_latency > k - COMMIT_SEEN:
            raise CaseError("core reset at %d: accepts %d to %d may name a crossing after the reset"
                            % (k, first, last))
        for a in range(first, last + 1):
            self.accept[a] = self.accept_empty[a] = 1
            self.accept_allowed.add(a)
        self.empty_unsettled.append((first, last + 2 * EVENT_SEEN))

    def _held_accepts(self, k, held, spec):
        """Accepts while the memory domain holds the derandomizer, one per crossing.

        The derandomizer takes the first 128 frames whole. Later accepts wait in the accept
        queue or beyond it until the SDRAM is initialized again, far longer than a record stays
        in the crossing ring, so each of them gets an empty frame.
        """
        first = k + _number(spec["from"])
        count = _number(spec["count"])
        last = first + count - 1
        if first <= k or last >= k + held:
            raise CaseError("memory reset at %d: accepts %d to %d not inside the %d crossings held"
                            % (k, first, last, held))
        self.quiet_before.append((max(k - LOST_BEFORE, 0), first))
        for n, a in enumerate(range(first, last + 1)):
            self.accept[a] = 1
            self.accept_allowed.add(a)
            if n >= DERANDOMIZER_FRAMES:
                self.accept_empty[a] = 1
        recovered = k + held + SDRAM_INIT_CROSSINGS + FRAME_DRAIN_CROSSINGS * count + 400
        self.accept_forbidden.append((k + held, recovered))
        self.empty_unsettled.append((first, recovered))
        if count >= DERANDOMIZER_FRAMES:
            full = first + DERANDOMIZER_FRAMES + 2
            drained = k + held + SDRAM_INIT_CROSSINGS - 100
            for n in range(full, drained):
                self.level[n] = DERANDOMIZER_FRAMES
            self.level_unsettled += [(first, full), (drained, recovered)]
        else:
            self.level_unsettled.append((first, recovered))
        # The memory reset and then the SDRAM initialization hold the throttle high
        for n in range(k + 2, k + held + SDRAM_INIT_CROSSINGS - 100):
            self.throttle[n] = True

    def _end_compare(self, k):
        if self.compare_regions:
            self.compare_regions[-1][1] = min(self.compare_regions[-1][1], k)

    def _check_exact_relock(self, s, k, count):
        """A run whose lock loss and relock are compared must start on a source long locked."""
        if count != LOCK_LOSS_FRAMES:
            raise CaseError("exact relock at %d: %d bad frames, not %d" % (k, count, LOCK_LOSS_FRAMES))
        if not self.core_known[k] or self.last_source_error[s] >= k - RELOCK_BOUND - 50:
            raise CaseError("exact relock at %d: source %d may not be locked before the run" % (k, s))
        self.exact_relock[s].add(k)

    def _check_enable_only(self, k, old, new):
        """A commit compared through its apply may only enable more sources."""
        configs = [(c.boundary, c.arrival_offset, c.delay, c.inject) for c in old.sources]
        if configs != [(c.boundary, c.arrival_offset, c.delay, c.inject) for c in new.sources]:
            raise CaseError("commit at %d compared through its apply changes SRC_CONFIG or SRC_DELAY" % k)
        if old.source_enable & ~new.source_enable or old.source_enable == new.source_enable:
            raise CaseError("commit at %d compared through its apply does not only enable sources" % k)
        # A source counted dead at the apply boundary itself would hold nothing invalid
        if new.dead_timeout < 2:
            raise CaseError("commit at %d compared through its apply with DEAD_TIMEOUT %d"
                            % (k, new.dead_timeout))

    @staticmethod
    def _source_settings_changed(old, new):
        if old.source_enable != new.source_enable:
            return True
        # Injection switches exactly at capture crossing BC = 0, so it remaps nothing
        return any((a.boundary, a.arrival_offset, a.delay)
                   != (b.boundary, b.arrival_offset, b.delay)
                   for a, b in zip(old.sources, new.sources))

    def _prescalers_transparent(self):
        return all(not channel.enable or channel.ratio == FULL_RATIO
                   for channel in self.settings.channels)

    def _check_prescalers(self, settings):
        # Firings inside an edge band are open, and a prescaler would carry them on.
        for s, k in prescaled_sources(settings).items():
            if self.drift[s]:
                raise CaseError("source %d drifts and feeds channel %d, whose prescaler would "
                                "carry the open firings at a window edge" % (s, k))

    def _window_edges(self, s):
        """Leave out the decisions whose frame depends on where the window edge lies."""
        delay = self.settings.sources[s].delay
        for first, last in self.edges[s]:
            self.unknown(first + delay, last + delay + 1)
            self.last_source_error[s] = max(self.last_source_error[s], last)
            if first < self.last_clear + 2 * self.slot and last >= self.last_clear - self.slot:
                raise CaseError("source %d crosses a window edge between %d and %d, while the "
                                "counters are cleared at %d" % (s, first, last, self.last_clear))

    def _lock_losses(self, s):
        """Flag the uncertain edges of every lock loss that a run of bad frames causes."""
        bad = sorted(self.corrupt[s])
        delay = self.settings.sources[s].delay
        i = 0
        while i < len(bad):
            j = i
            while j + 1 < len(bad) and bad[j + 1] - bad[j] < RELOCK_BOUND + 50:
                j += 1
            cluster = bad[i:j + 1]
            # A lone run of exactly four bad frames leaves the slip alone. The next good frame
            # starts Verify and the 32nd good frame locks again, as the model has it.
            if self.exact_relock[s] & set(cluster):
                if cluster != list(range(cluster[0], cluster[0] + LOCK_LOSS_FRAMES)):
                    raise CaseError("exact relock at %d: source %d has other bad frames within %d "
                                    "crossings" % (cluster[0], s, RELOCK_BOUND + 50))
                i = j + 1
                continue
            run = 1
            for a, b in zip(cluster, cluster[1:]):
                run = run + 1 if b == a + 1 else 1
                if run == 4:
                    loss = self.capture_crossing(s, b) + delay
                    end = self.capture_crossing(s, cluster[-1]) + delay
                    self.unknown(loss - 1, loss + 3)
                    self.unknown(loss + RELOCK_CERTAIN, end + RELOCK_BOUND + 1)
                    break
            i = j + 1

    def _accepts(self):
        spec = self.case.get("accepts", {})
        latency_margin = 256
        for k in spec.get("list", []):
            self.accept[_number(k)] = 1
        for k in spec.get("after", []):
            self.accept[self.compare_from + _number(k)] = 1
        rate = float(spec.get("rate", 0.0))
        bursts = _number(spec.get("bursts", 0))
        for start, end in self.compare_regions:
            lo, hi = start + latency_margin, end - 64
            if hi <= lo:
                continue
            for k in range(lo, hi):
                if self.rng.random() < rate:
                    self.accept[k] = 1
            for _ in range(bursts):
                first = self.rng.randrange(lo, max(lo + 1, hi - 16))
                self.accept[first:first + 16] = b"\x01" * 16
            # Bursts of 16 in consecutive crossings, one burst every burst_every crossings on
            # average (640 gives 1 MHz), each start drawn within a quarter period of its slot
            period = _number(spec.get("burst_every", 0))
            first = max(lo, _number(spec.get("burst_from", lo)))
            last = min(hi, _number(spec.get("burst_until", hi)))
            while period and first + period <= last:
                start = first + self.rng.randrange(0, period // 4)
                self.accept[start:start + 16] = b"\x01" * 16
                first += period
        for start, end in self.quiet_before:
            if any(self.accept[start:end]):
                raise CaseError("accepts between %d and %d, before the derandomizer is held"
                                % (start, end))
        for start, end in self.accept_forbidden:
            if any(self.accept[n] and n not in self.accept_allowed for n in range(start, min(end, self.length))):
                raise CaseError("accept between %d and %d, while the core may be in reset"
                                % (start, end))


# STIMULUS

def pin_payloads(case, payloads, pins):
    """Give a source a fixed payload in every crossing whose bunch count is listed.

    The random payloads are drawn first, so a pin changes no other crossing of the case.
    """
    for pin in pins:
        source = _number(pin["source"])
        if not 0 <= source < SOURCES:
            raise CaseError("pinned payload of source %d, which does not exist" % source)
        payload = _number(pin["payload"])
        if not 0 <= payload < 1 << 12 * (SOURCE_LANES[source] - 1):
            raise CaseError("pinned payload %x is wider than the payload of source %d" % (payload, source))
        bunches = {_number(b) for b in pin["bunches"]}
        if any(not 0 <= b < ORBIT_LENGTH for b in bunches):
            raise CaseError("pinned payload of source %d on a bunch outside the orbit" % source)
        for k in range(case.length):
            if case.bunch_count(k) in bunches:
                payloads[k][source] = payload


def source_frames(case, payloads):
    """Frames each source sends for its own crossings, with the case's errors applied."""
    frames = []
    for k in range(case.length):
        count = case.bunch_count(k)
        row = []
        for s in range(SOURCES):
            bunch_id = count + (1 if k in case.slipped[s] else 0)
            frame = make_frame(s, payloads[k][s], bunch_id)
            if k in case.corrupt[s]:
                frame = corrupt_crc(frame)
            row.append(frame)
        frames.append(row)
    return frames


def follow_cut(unit, fields):
    """Give the model what a cut write leaves behind; returns False where it refuses a write."""
    if fields[0] == "CUT_COMMIT":
        return fields[2] is None or unit.write(COMMIT, COMMIT_REQUEST)
    _, _, low, old, new, outcome = fields
    writes = [(low + 1, old >> 16), (low, old & 0xFFFF), (low + 1, new >> 16)]
    if outcome is not None:
        writes.append((low, new & 0xFFFF))
    return all([unit.write(address, data) for address, data in writes])


def run_model(case, frames):
    unit = DecisionUnit()
    ops = {}
    for index, (k, fields) in enumerate(case.ops):
        ops.setdefault(k, []).append(index)
    reads = {}
    decisions = [None] * case.length
    injected = bytearray(case.length)

    for k in range(case.length):
        unit.derandomizer_level = case.level.get(k, 0)
        unit.throttle = case.throttle.get(k, False)
        for index in ops.get(k, ()):
            fields = case.ops[index][1]
            expect = fields[3] if len(fields) > 3 else None
            if fields[0] == "WRITE":
                accepted = unit.write(fields[1], fields[2])
                if accepted != (expect is not False):
                    raise CaseError("write %04x at %d %s by the model" % (
                        fields[1], k, "refused" if expect is not False else "accepted"))
                reads[index] = (None, accepted)
            elif fields[0] == "READ":
                reads[index] = unit.read(fields[1])
                if expect is not None and reads[index][1] != expect:
                    raise CaseError("read %04x at %d %s by the model" % (
                        fields[1], k, "refused" if expect else "accepted"))
            elif fields[0] in ("CUT_RATIO", "CUT_COMMIT"):
                if unit.commit_pending:
                    raise CaseError("%s at %d while a commit is pending" % (fields[0], k))
                if not follow_cut(unit, fields):
                    raise CaseError("%s at %d refused by the model" % (fields[0], k))
        captured = []
        for s in range(SOURCES):
            j = case.captured[s][k]
            captured.append(frames[j][s] if j is not None else None)
        accept = bool(case.accept[k]) and not case.accept_unseen[k]
        result = unit.evaluate(captured, bcr=bool(case.bcr[k]), accept=accept,
                               reset=bool(case.stop[k]), accept_empty=bool(case.accept_empty[k]),
                               reset_phase=case.reset_phase.get(k, 0))
        decisions[k] = result.decision
        if result.decision is not None:
            injected[k] = result.decision.injected
        # Only the accept window still needs the fields of a decision, so long runs drop them
        old = k - 2 * RECORD_RING
        if old >= 0 and decisions[old] is not None:
            decisions[old].values = decisions[old].field_valid = None
    return unit, decisions, reads, injected


def unloaded_injection(case, unit, decisions, injected):
    """Leave out decisions that read an injection memory row the case never loaded.

    An adopting crossing reads the row of the count before the reset, which after a core
    reset is the free-running count, so the specification leaves that payload open.
    """
    rows = {}
    for k in range(case.length):
        mask = injected[k]
        if not mask:
            continue
        for s in range(SOURCES):
            if mask >> s & 1:
                delay = case.settings.sources[s].delay
                capture = k - delay
                row = (decisions[k].bunch_count - delay) % ORBIT_LENGTH % MEMORY_DEPTH
                row = unit.adopting_rows.get(capture, row)
                if row not in case.loaded[s] or capture in case.first_adoptions:
                    rows.setdefault(k, set()).add(s)
                    case.unknown(k, k + 1)
    return rows


def check_timing(case, unit, reads, open_rows):
    """Refuse accesses whose outcome depends on where a core event falls in the bus transfer."""
    applies = [crossing for crossing, _, _ in unit.applies]
    inject_changes = [(crossing, {s for s in range(SOURCES)
                                  if old.sources[s].inject != new.sources[s].inject})
                      for crossing, old, new in unit.applies]
    closes = unit.rate_windows
    spy_ends = [capture["end"] for capture in unit.spy_captures if capture["done"]]
    written = [set() for _ in range(SOURCES)]
    for capture in unit.spy_captures:
        end = capture["end"] if capture["end"] is not None else case.length
        if not capture["done"]:
            # The unit writes a crossing only once the decision path has passed it
            end -= CANCEL_GUARD
        for k in range(capture["start"], end):
            for s in range(SOURCES):
                if s not in open_rows.get(k, ()):
                    written[s].add(k - capture["start"])

    def near(events, k):
        return any(e - READ_SLOT - 2 < k < e + EVENT_SEEN for e in events)

    select = address = 0
    order = sorted(range(len(case.ops)), key=lambda i: case.ops[i][0])
    for index in order:
        k, fields = case.ops[index]
        if fields[0] in ("CUT_RATIO", "CUT_COMMIT"):
            if near(applies, k):
                raise CaseError("%s at %d within %d crossings of a commit or reload"
                                % (fields[0], k, EVENT_SEEN))
            continue
        if fields[0] not in ("WRITE", "READ"):
            continue
        target = fields[1]
        if any(reset < k <= ready for reset, ready, _ in case.resets) and target not in (CONTROL,):
            select = address = 0
        sensitive = ((fields[0] == "WRITE" and (target in case.shadow_set or target == COMMIT))
                     or (fields[0] == "READ" and (target == COMMIT
                                                  or (target == STATUS and fields[2] & 0x40))))
        core = target >= RATE_BASE or target == RATE_WINDOW_NUMBER
        # STATUS.throttle follows the core reset, whose edges the model does not time
        throttle = fields[0] == "READ" and target == STATUS and fields[2] & 0x20
        certain = False
        for reset, ready, (first, last) in case.resets:
            if reset < k < ready and (sensitive or core or throttle):
                if not first <= k < last:
                    raise CaseError("access %04x at %d while the core may be leaving reset" % (target, k))
                certain = True
        # A write started right after an apply is decided while pending still reads 1
        refused_at_once = (fields[0] == "WRITE" and not reads[index][1]
                           and any(0 <= k - e <= REFUSED_AFTER_APPLY for e in applies))
        if sensitive and not certain and near(applies, k) and not refused_at_once:
            raise CaseError("access %04x at %d within %d crossings of a commit or reload"
                            % (target, k, EVENT_SEEN))
        if fields[0] == "READ" and (RATE_BASE <= target < RATE_BASE + 2 * RATE_COUNTERS
                                    or target == RATE_WINDOW_NUMBER):
            if any(w["closed"] - READ_SLOT - 2 < k < w["closed"] + RATE_PUBLISH for w in closes):
                raise CaseError("read %04x at %d next to a rate window boundary" % (target, k))
            if target != RATE_WINDOW_NUMBER and reads[index][1]:
                last_window = [w for w in closes if w["closed"] < k]
                if not last_window or not all(case.known[last_window[-1]["opened"]:
                                                          last_window[-1]["closed"]]):
                    raise CaseError("read %04x at %d of a rate window that is not compared"
                                    % (target, k))
        if fields[0] == "READ" and target == DERANDOMIZER_LEVEL and any(
                first - READ_SLOT <= k <= last for first, last in case.level_unsettled):
            raise CaseError("read of DERANDOMIZER_LEVEL at %d while the level is moving" % k)
        if fields[0] == "READ" and target == FRAMES_EMPTY and any(
                first - READ_SLOT <= k <= last for first, last in case.empty_unsettled):
            raise CaseError("read of FRAMES_EMPTY at %d while empty frames may still be built" % k)
        if target == MEM_CONTROL and near(spy_ends, k):
            raise CaseError("access to MEM_CONTROL at %d next to the end of a spy capture" % k)
        if fields[0] == "WRITE" and reads[index][1]:
            if target == MEM_SELECT:
                select = fields[2] & 0x17
            elif target == MEM_ADDRESS:
                address = fields[2] & 0x77FF
        if target == MEM_DATA:
            source, spy = select & 7, bool(select & MEMORY_SPY)
            row = address & 0x7FF
            if spy and near(spy_ends, k):
                raise CaseError("spy memory read at %d next to the end of a capture" % k)
            if source < SOURCES and not spy:
                if any(source in changed and e - READ_SLOT - 2 < k < e + EVENT_SEEN
                       for e, changed in inject_changes):
                    raise CaseError("injection memory %d accessed at %d next to a commit that "
                                    "changes its inject bit" % (source, k))
                if fields[0] == "READ" and reads[index][1] and row not in case.loaded[source]:
                    raise CaseError("injection memory %d read at %d from crossing %d, which the "
                                    "case never loaded" % (source, k, row))
            if spy and source < SOURCES and reads[index][1] and row not in written[source]:
                raise CaseError("spy memory %d read at %d from crossing %d, which no capture "
                                "wrote with known contents" % (source, k, row))
            if reads[index][1]:
                word = (address >> 12) + 1
                if word == MEMORY_WORDS:
                    word, row = 0, (row + 1) % MEMORY_DEPTH
                address = word << 12 | row


def schedule_reads(case):
    """Counter reads at the end of the run, when every event has long settled."""
    if not case.case.get("reads", True) or not case.compare_regions:
        return
    if case.compare_regions[-1][1] < case.length:
        return
    enabled = case.settings.source_enable
    checks = [(BCR_ERRORS, 0xFFFF), (STATUS, 0x0010)]
    for s in range(SOURCES):
        if not enabled >> s & 1:
            continue
        base = SRC_BASE + 16 * s
        checks += [(base + SRC_CRC_ERRORS, 0xFFFF), (base + SRC_LOCK_LOSSES, 0xFFFF),
                   (base + SRC_CLOCK_LOSSES, 0xFFFF), (base + SRC_MISSING, 0xFFFF)]
        checks.append((base + SRC_BCID_ERRORS, 0xFFFF))
    checks += [(COMMIT_ORBIT, 0xFFFF), (COMMIT_ORBIT + 1, 0xFFFF)]
    checks.append((FRAMES_EMPTY, 0xFFFF))
    # A core read takes up to 20 crossings, so the reads get a slot of their own.
    read_slot = max(case.slot, READ_SLOT)
    start = case.length - (len(checks) + 2) * read_slot
    settle = start - READ_GUARD
    if settle < case.compare_regions[-1][0] or case.last_event >= settle:
        raise CaseError("no quiet stretch of %d crossings before the counter reads at %d"
                        % (READ_GUARD, start))
    for s in range(SOURCES):
        if case.last_source_error[s] >= settle:
            raise CaseError("source %d still has errors when the counters are read" % s)
    if any(case.shift[s] and enabled >> s & 1
           and case.shift[s] % 16 != case.settings.sources[s].arrival_offset for s in range(SOURCES)):
        checks = [c for c in checks if (c[0] - SRC_BASE) % 16 != SRC_BCID_ERRORS]
    for s in range(SOURCES):
        if any(last >= case.last_clear - case.slot for _, last in case.edges[s]):
            # Bunch-ID errors of a drifting source count from an edge crossing that is open.
            checks = [c for c in checks if c[0] != SRC_BASE + 16 * s + SRC_BCID_ERRORS]
    if any(case.accept[i] and not case.core_known[i] for i in range(case.last_clear, case.length)):
        checks = [c for c in checks if c[0] != FRAMES_EMPTY]
    k = start
    for address, mask in checks:
        case.op(k, "READ", address, mask)
        k += read_slot


# OUTPUT

def phase_ps(ticks, shift):
    return round(shift * CROSSING_PS + ticks * CROSSING_PS / 3)


def bus_line(fields, read):
    name = fields[0]
    if name == "WRITE" and fields[1] == CONTROL and fields[2] == CONTROL_CORE_RESET:
        return "CORE_RESET"
    if name == "WRITE" and not read[1]:
        return "WE %04x %04x" % (fields[1], fields[2])
    if name == "WRITE":
        return "W %04x %04x" % (fields[1], fields[2])
    if name == "READ" and not read[1]:
        return "RE %04x" % fields[1]
    if name == "READ":
        return "R %04x %04x %04x" % (fields[1], read[0], fields[2])
    if name == "WAITLOCK":
        return "WAITLOCK %04x" % fields[1]
    if name in ("CLOCK_STOP", "PIN_STOP"):
        return "%s %d" % (name, fields[1] * CROSSING_PS // 1000)
    if name == "RX_FRAME":
        return "RX_FRAME %04x" % fields[1]
    if name == "CUT_RATIO":
        return "CUT_RATIO %d %04x %08x %08x %s" % (fields[1:5] + (cut_text(fields[5]),))
    if name == "CUT_COMMIT":
        return "CUT_COMMIT %d %s" % (fields[1], cut_text(fields[2]))
    if name == "AFTER_RESET":
        kind = fields[2]
        return " ".join([name, fields[1], kind] + ["%04x" % _number(f) for f in fields[3:]])
    return " ".join([name] + [str(f) for f in fields[1:]])


def cut_text(outcome):
    return "none" if outcome is None else str(outcome)


def lost_sequences(case, frames):
    """Event sequence ranges of the frames whose accept lies where a memory reset may lose it."""
    runs = []
    for start, end in case.lost_accepts:
        numbers = [f.sequence for f in frames if start <= f.accept_crossing < end]
        if numbers:
            runs.append((min(numbers), max(numbers)))
    return runs


def ethernet_markers(case, unit):
    """Every apply that changes the active ETH_* settings, keyed by the index of its COMMIT write.

    The marker follows the write in bus.txt, so the testbench PHY learns the apply crossing
    before it comes. A reload after a core reset brings back the same values and needs none.
    """
    addresses = range(ETH_BASE, ETH_BASE + 14)
    active = [Settings().registers()[a] for a in addresses]
    markers = {}
    for crossing, _, new in unit.applies:
        registers = new.registers()
        values = [registers[a] for a in addresses]
        if values == active:
            continue
        active = values
        commits = [i for i, (k, f) in enumerate(case.ops)
                   if k < crossing and f[0] == "WRITE" and f[1] == COMMIT]
        if not commits:
            raise CaseError("ETH_* settings change at %d without a COMMIT write before it" % crossing)
        markers[commits[-1]] = (crossing, new.ethernet)
    return markers


def ethernet_line(crossing, eth, wire_applies, start_applies):
    control = int(eth.enable) | eth.phy_address << 8
    wire = 2 if crossing in start_applies else int(crossing in wire_applies)
    return "ETHERNET %d %012x %012x %08x %08x %04x %04x %04x %d" % (
        crossing, eth.dest_mac, eth.source_mac, eth.dest_ip, eth.source_ip, eth.dest_port,
        eth.source_port, control, wire)


def write_outputs(case, outdir, frames, unit, decisions, reads):
    os.makedirs(outdir, exist_ok=True)

    with open(os.path.join(outdir, "setup.txt"), "w") as out:
        out.write("crossings %d\n" % case.length)
        out.write("seed %d\n" % _number(case.case.get("seed", 1)))
        out.write("bcr_preset %d\n" % case.preset)
        out.write("compare_from %d\n" % case.compare_from)
        for s in range(SOURCES):
            out.write("phase %d %d\n" % (s, case.phase_ps[s]))
        for s in range(SOURCES):
            if case.drift[s]:
                out.write("drift %d %d\n" % (s, case.drift[s]))
        readout = case.case.get("readout")
        markers = ethernet_markers(case, unit) if readout else {}
        if readout:
            eth = case.settings.ethernet
            if markers:
                eth = min(markers.values(), key=lambda m: m[0])[1]
            out.write("readout 1\n")
            out.write("ethernet %012x %012x %08x %08x %04x %04x\n" % (
                eth.dest_mac, eth.source_mac, eth.dest_ip, eth.source_ip, eth.dest_port, eth.source_port))
            out.write("cut_packets %d\n" % (case.cut_packets + _number(readout.get("cut_packets", 0))))
            out.write("drain_us %d\n" % _number(readout.get("drain_us", 200)))
            for first, last in lost_sequences(case, unit.frames):
                out.write("lost %d %d\n" % (first, last))

    with open(os.path.join(outdir, "stimulus.txt"), "w") as out:
        lines = []
        for k in range(case.length):
            fields = ["%0*x" % (HEX_DIGITS[s], frames[k][s]) for s in range(SOURCES)]
            lines.append("%d %d %d %s\n" % (k, case.bcr[k], case.accept[k], " ".join(fields)))
        out.writelines(lines)

    with open(os.path.join(outdir, "bus.txt"), "w") as out:
        if readout and "phy_address" in readout:
            out.write("0 PHY_ADDRESS %d\n" % _number(readout["phy_address"]))
        for index, (k, fields) in enumerate(case.ops):
            out.write("%d %s\n" % (k, bus_line(fields, reads.get(index))))
            if index in markers:
                out.write("%d %s\n" % (k, ethernet_line(*markers[index], case.wire_applies, case.start_applies)))

    compared = 0
    with open(os.path.join(outdir, "expected.txt"), "w") as out:
        lines = []
        for d in range(case.length):
            decision = decisions[d]
            flag = case.known[d] if decision is not None else 0
            compared += flag
            if decision is None:
                lines.append("%d 0 0000 00000000 00000000\n" % d)
            else:
                lines.append("%d %d %04x %08x %08x\n" % (d, flag, decision.word,
                                                         decision.fired, decision.passed))
        out.writelines(lines)

    full_frames = unlabelled_frames = 0
    with open(os.path.join(outdir, "frames.txt"), "w") as out:
        for frame in unit.frames:
            a = frame.accept_crossing
            d = frame.decision.crossing if frame.decision is not None else None
            # An accept that the model leaves without its record, taken after a reset that
            # began right after it, gives an empty frame that is compared whole.
            known = case.core_known[a] and (d is None or case.known[d] and case.core_known[d])
            known = known or bool(case.accept_empty[a])
            mask = FULL_MASK if known else SEQUENCE_MASK
            full_frames += known
            words = " ".join("%04x" % w for w in frame.words)
            if case.accept_unlabelled[a]:
                unlabelled_frames += 1
                out.write("%d %d %08x %s %04x\n" % (frame.sequence, a, UNLABELLED_MASK, words,
                                                    DECISION_FLAGS))
            else:
                out.write("%d %d %08x %s\n" % (frame.sequence, a, mask, words))

    full_windows = 0
    with open(os.path.join(outdir, "rates.txt"), "w") as out:
        for window in unit.rate_windows:
            if not all(case.known[window["opened"]:window["closed"]]):
                continue
            full_windows += 1
            out.write("%d %d %s\n" % (window["number"], window["closed"],
                                      " ".join(str(c) for c in window["counts"])))

    return {"crossings": case.length, "compared": compared, "frames": len(unit.frames),
            "frames_compared": full_frames, "frames_unlabelled": unlabelled_frames, "windows": full_windows,
            "reads": sum(1 for _, f in case.ops if f[0] == "READ")}


def generate(case_path, outdir):
    with open(case_path) as handle:
        data = json.load(handle)
    case = Case(data)
    case.build()
    schedule_reads(case)
    case.ops.sort(key=lambda item: item[0])
    _check_bus(case)

    payloads = PayloadSource(case.rng, data.get("payload", {}))
    drawn = [payloads.crossing() for _ in range(case.length)]
    pin_payloads(case, drawn, data.get("pinned", []))
    frames = source_frames(case, drawn)
    unit, decisions, reads, injected = run_model(case, frames)
    open_rows = unloaded_injection(case, unit, decisions, injected)
    check_timing(case, unit, reads, open_rows)
    return write_outputs(case, outdir, frames, unit, decisions, reads)


def _check_bus(case):
    previous = None
    held_until = 0
    drop_ns = 0
    for k, fields in case.ops:
        # An access after a reset belongs to the reset operation before it
        if fields[0] == "AFTER_RESET":
            continue
        if previous is not None and k < previous + case.slot and k not in case.chained:
            raise CaseError("bus operations at %d and %d are closer than one slot" % (previous, k))
        # The testbench holds a domain reset before it takes the next operation
        if k < held_until:
            raise CaseError("bus operation at %d starts inside the reset held until %d" % (k, held_until))
        previous = k
        if fields[0] in HELD_OPERATIONS:
            held_until = k + _number(fields[1]) * 1000 // CROSSING_PS + case.slot
        if fields[0] == "LOCK_DROP":
            held_until = k + _number(fields[3]) * 1000 // CROSSING_PS + DROP_SEARCH + case.slot
        # The drop holds LOCK in the background, and the pending check after it waits for the fall
        if fields[0] == "APPLY_DROP":
            drop_ns = fields[3]
        if fields[0] == "PENDING_FALL":
            held_until = k + (drop_ns + fields[2]) * 1000 // CROSSING_PS + DROP_RELEASE + case.slot


def main(argv):
    if len(argv) != 3:
        print("usage: python3 -m model.generate CASE.json OUTDIR", file=sys.stderr)
        return 2
    started = time.perf_counter()
    try:
        summary = generate(argv[1], argv[2])
    except CaseError as error:
        print("%s: %s" % (argv[1], error), file=sys.stderr)
        return 1
    summary["seconds"] = round(time.perf_counter() - started, 2)
    print(" ".join("%s=%s" % item for item in summary.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
