"""Decision path and crossing-level model of the level-0 decision unit."""

from .link import (ORBIT_LENGTH, SOURCE_LANES, LOCKED, COUNTER_MAX, SourceLink,
                   check_frame, crc8, frame_bits, frame_bunch_id, frame_payload)
from . import settings as reg
from .settings import Settings, CONDITIONS, CHANNELS, COMPOUNDS, SOURCES, RATE_COUNTERS
from .readout import Frame, frame_words

BASE_FIELDS = 24
FIELDS = 40
MEMORY_DEPTH = 2048
MEMORY_WORDS = 8
SPY_FLAG_WORD = 7
SPY_FRAME_LOW = 0x000                # frame bits 11:0 of a spy crossing, where bunch ID and CRC were
MEMORY_SELECT_MASK = 0x0017
MEMORY_ADDRESS_MASK = 0x77FF
MEMORY_SPY = 0x0010
MEM_CONTROL_ARM = 0x0001
COMMIT_LEAD = 182                    # crossings from the request to the first orbit start it can take
COMMIT_SETTLE = 11                   # crossings after an apply until pending has fallen on the bus
SERVED_TICKS = 20                    # ticks from the apply to the edge at which served toggles
RELOAD_CROSSING = 178                # reload apply after a core reset, counted from the release
OWED_RELOAD_CROSSING = 354           # the same when an owed commit is copied first

SPY_IDLE, SPY_ARMED, SPY_RUNNING = "idle", "armed", "running"


# PREPARATION

def muon_sort(candidates):
    """Candidate indices 2q + c by pT, highest first, lower index first on ties."""
    return sorted(range(8), key=lambda i: (-candidates[i][0], i))


def _valid_list(source_valid):
    if isinstance(source_valid, int):
        return [bool(source_valid >> s & 1) for s in range(SOURCES)]
    return [bool(v) for v in source_valid]


def base_fields(calo_payload, muon_payloads, pileup_payload, source_valid):
    calo_valid, *muon_valid, pileup_valid = _valid_list(source_valid)
    lane = [0] + [(calo_payload >> 12 * (k - 1)) & 0xFFF for k in range(1, 8)]
    values = [lane[1] & 0xFF, lane[2] & 0xFF, lane[3] & 0xFF, lane[4] & 0xFF, lane[5] & 0xFF,
              (lane[7] >> 10) << 12 | lane[6], lane[7] & 0x3FF]

    candidates = []
    for payload in muon_payloads:
        for c in range(2):
            word = (payload >> 12 * c) & 0xFFF
            candidates.append((word & 0xFF, word >> 8))
    order = muon_sort(candidates)
    sorted_pt = [candidates[i][0] for i in order]
    values += sorted_pt
    values.append(sorted_pt[0] + sorted_pt[1])
    values += [max(candidates[2 * q][0], candidates[2 * q + 1][0]) for q in range(4)]
    values.append(sum(1 for pt, _ in candidates if pt > 0))
    values.append((order[0] >> 1) << 4 | candidates[order[0]][1])
    values += [pileup_payload & 0xFF, (pileup_payload >> 8) & 0xF]

    all_muons = all(muon_valid)
    valid = ([calo_valid] * 7 + [all_muons] * 9 + list(muon_valid)
             + [all_muons, all_muons, pileup_valid, pileup_valid])
    return values, valid


# COMPOUND FIELDS

def compound(op, a, b):
    if op == 0:
        return a
    if op == 1:
        return min(a + b, 0xFFFF)
    if op == 2:
        return max(a - b, 0)
    if op == 3:
        return abs(a - b)
    if op == 4:
        return min(a, b)
    if op == 5:
        return max(a, b)
    return 0


def compound_fields(compounds, values, valid):
    """Append the 16 compound fields to base values and validity."""
    values = list(values)
    valid = list(valid)
    def select(field):
        return (values[field], valid[field]) if field < BASE_FIELDS else (0, False)

    for g in range(COMPOUNDS):
        setting = compounds[g]
        a_value, a_valid = select(setting.a)
        b_value, b_valid = select(setting.b)
        values.append(compound(setting.op, a_value, b_value))
        valid.append(a_valid if setting.op == 0 else a_valid and b_valid)
    return values, valid


# CONDITIONS

def compare(comparison, value, threshold):
    if comparison == 0:
        return value > threshold
    if comparison == 1:
        return value < threshold
    if comparison == 2:
        return value == threshold
    return value != threshold


def evaluate_conditions(conditions, values, valid):
    """Condition and condition-valid masks, condition i in bit i."""
    true_mask = valid_mask = 0
    for c in range(CONDITIONS):
        setting = conditions[c]
        field = setting.field
        if field < FIELDS and valid[field]:
            valid_mask |= 1 << c
            if compare(setting.comparison, values[field], setting.threshold):
                true_mask |= 1 << c
    return true_mask, valid_mask


def channel_fires(channel, true_mask, valid_mask):
    used = channel.conditions
    if not channel.enable or not used:
        return False
    if used & ~valid_mask:
        return False
    return ((true_mask ^ channel.invert) & used) == used


# PRESCALER

class Prescaler:
    """Fractional prescaler passing (ratio + 1) / 2**32 of the firings."""

    def __init__(self, ratio=0xFFFFFFFF):
        self.ratio = ratio
        self.accumulator = 0

    def fire(self):
        total = self.accumulator + self.ratio + 1
        self.accumulator = total & 0xFFFFFFFF
        return total >= 1 << 32

    def reset(self):
        self.accumulator = 0


# DECISION WORD

def decision_word(passed, forced_mask, timing_mask, valid, bunch_id):
    word = (bunch_id & 0xFFF) << 4 | int(bool(valid)) << 3
    if valid and passed:
        word |= 1
        if passed & ~forced_mask == 0:
            word |= 2
        if passed & timing_mask:
            word |= 4
    return word


def decision_word_crc(word):
    return crc8(word & 0xFFFF, 16)


def output_lanes(word):
    """Lane 0 carries word[11:0]; lane 1 carries CRC[7:0] then word[15:12]."""
    return word & 0xFFF, decision_word_crc(word) << 4 | (word >> 12) & 0xF


class Decision:
    """Everything the decision path produced for one decision crossing."""

    __slots__ = ("crossing", "bunch_count", "orbit", "bunch_id", "values", "field_valid",
                 "conditions", "condition_valid", "fired", "passed", "word", "valid",
                 "source_valid", "injected")

    def condition(self, c):
        return bool(self.conditions >> c & 1)

    def lanes(self):
        return output_lanes(self.word)


# CROSSING-LEVEL UNIT

class CrossingResult:
    __slots__ = ("crossing", "in_reset", "bunch_count", "orbit", "adopted", "boundary",
                 "commit_applied", "capture_valid", "decision", "frames", "window")

    def __init__(self, crossing):
        self.crossing = crossing
        self.in_reset = False
        self.bunch_count = None
        self.orbit = None
        self.adopted = False
        self.boundary = False
        self.commit_applied = False
        self.capture_valid = 0
        self.decision = None
        self.frames = []
        self.window = None

    def _decision(self, name):
        return getattr(self.decision, name) if self.decision is not None else None

    word = property(lambda self: self._decision("word"))
    valid = property(lambda self: self._decision("valid"))
    conditions = property(lambda self: self._decision("conditions"))
    condition_valid = property(lambda self: self._decision("condition_valid"))
    fired = property(lambda self: self._decision("fired"))
    passed = property(lambda self: self._decision("passed"))


class _Capture:
    __slots__ = ("crossing", "payloads", "valid", "injected", "lock_ok")


class DecisionUnit:
    """Model of the unit, one evaluate() call per local crossing."""

    def __init__(self, settings=None, ready=False):
        """settings are loaded as shadow and active; ready starts adopted with BC 0 and enabled sources locked."""
        self.shadow_registers = Settings().registers()
        self.holding = 0
        self.links = [SourceLink() for _ in range(SOURCES)]
        self.crossing = 0
        self.event_sequence = 0
        self.frames = []
        self.frames_empty = 0
        self.derandomizer_level = 0
        self.throttle = False
        self.rate_windows = []
        self.injection = [[0] * MEMORY_DEPTH for _ in range(SOURCES)]
        self.spy = [[0] * MEMORY_DEPTH for _ in range(SOURCES)]
        self.spy_done = False
        self.spy_captures = []
        self.applies = []
        self.adopting_rows = {}      # crossing of an adopting reset -> injection row it read
        self.untaken = None          # frame of an accept that the frame builder has not taken yet
        self.latched_high = 0
        self.reset_request = False
        self.in_reset = False
        self.last_valid = False
        self.pending = None
        self.served_tick = 0
        self.request_toggle = 0
        self.committed = Settings()
        self._reset_core()
        # The model starts after the reload that ends the configuration reset
        self.pending = None
        self.reload_at = None
        self.reload_owed = False
        self.reloaded = True
        if settings is not None:
            self.shadow_registers = settings.registers()
            self.active = settings.copy()
            self.committed = settings.copy()
            self._load_prescaler_ratios()
        if ready:
            self.adopted = True
            for s in range(SOURCES):
                if self.active.source_enable >> s & 1:
                    self.links[s].force_locked()

    @property
    def shadow(self):
        return Settings.from_registers(self.shadow_registers)

    # RESET

    def _reset_core(self, phase=0):
        # A core reset returns every active setting to its reset value until the reload, which
        # applies the committed image with a prescaler reset. A commit that the core had not
        # served before the reset is owed and completed by the reload.
        self.reload_owed = (self.pending is not None or 3 * self.crossing + phase < self.served_tick
                            or (getattr(self, "reload_owed", False) and not self.reloaded))
        self.active = Settings()
        self.pending = None
        self.reload_at = None
        self.reloaded = False
        self.commit_orbit = 0
        self.commit_wait = 0
        self.settle = 0
        self.bunch_count = None
        self.orbit = 0
        self.adopted = False
        self.rearm = False
        self.bcr_errors = 0
        self.bcr_error = False
        for link in self.links:
            link.reset()
        self.prescalers = [Prescaler(0) for _ in range(CHANNELS)]
        self.memory = [None] * 512
        self.records = [None] * 256
        self.epoch = self.crossing
        self.rate_counts = [0] * RATE_COUNTERS
        self.rate_snapshot = [0] * RATE_COUNTERS
        self.window_open = False
        self.window_orbits = 0
        self.window_opened = 0
        self.window_number = 0
        self.last_valid = False
        self.memory_select = 0
        self.memory_address = 0
        self.spy_state = SPY_IDLE
        self.spy_row = 0
        self.spy_done = False

    def _load_prescaler_ratios(self):
        for k in range(CHANNELS):
            self.prescalers[k].ratio = self.active.channels[k].ratio

    # COMMIT

    def commit(self, prescaler_reset=False):
        """Commit request written now; applies at the first BC 0 at least COMMIT_LEAD crossings later."""
        self.commit_wait = COMMIT_LEAD
        self.request_toggle ^= 1
        if self.pending is None:
            self.pending = bool(prescaler_reset)
        else:
            self.pending = self.pending or bool(prescaler_reset)

    @property
    def commit_pending(self):
        """Pending as the bus sees it; a core reset freezes the shadow until its reload has settled."""
        return (self.pending is not None or self.settle > 0 or self.in_reset
                or self.reset_request or not self.reloaded)

    @property
    def core_in_reset(self):
        """The bus side takes the core as in reset from the CONTROL write that requests it."""
        return self.in_reset or self.reset_request

    def _apply_commit(self):
        self.applies.append((self.crossing, self.active.copy(), self.shadow))
        self.active = self.shadow
        self.committed = self.active.copy()
        self._load_prescaler_ratios()
        if self.pending:
            for prescaler in self.prescalers:
                prescaler.reset()
        self.pending = None
        self.settle = COMMIT_SETTLE
        self.served_tick = 3 * self.crossing + SERVED_TICKS
        self.commit_orbit = self.orbit

    def _apply_reload(self):
        """Reload after a core reset: the committed image, or the staging image of an owed commit."""
        settings = self.shadow if self.reload_owed else self.committed.copy()
        self.applies.append((self.crossing, self.active.copy(), settings))
        self.active = settings
        self.committed = settings.copy()
        self._load_prescaler_ratios()
        for prescaler in self.prescalers:
            prescaler.reset()
        self.reload_at = None
        self.reloaded = True
        self.settle = COMMIT_SETTLE
        if self.reload_owed:
            self.served_tick = 3 * self.crossing + SERVED_TICKS
        self.reload_owed = False
        self.commit_orbit = self.orbit

    # DECISION PATH

    def decide(self, payloads, source_valid, bunch_count=0, injected=0, valid=True, orbit=0):
        """Decide one crossing from six payloads with the active settings; advances the prescalers."""
        active = self.active
        valid_mask = source_valid if isinstance(source_valid, int) else sum(
            1 << s for s, v in enumerate(source_valid) if v)
        values, field_valid = base_fields(payloads[0], payloads[1:5], payloads[5], valid_mask)
        values, field_valid = compound_fields(active.compounds, values, field_valid)
        true_mask, condition_valid = evaluate_conditions(active.conditions, values, field_valid)

        fired = passed = forced_mask = timing_mask = 0
        for k in range(CHANNELS):
            channel = active.channels[k]
            if channel.forced:
                forced_mask |= 1 << k
            if channel.timing:
                timing_mask |= 1 << k
            if channel_fires(channel, true_mask, condition_valid):
                fired |= 1 << k
                if self.prescalers[k].fire():
                    passed |= 1 << k

        decision = Decision()
        decision.crossing = self.crossing
        decision.bunch_count = bunch_count
        decision.orbit = orbit
        decision.bunch_id = (bunch_count - active.label_offset) % ORBIT_LENGTH
        decision.values = values
        decision.field_valid = field_valid
        decision.conditions = true_mask
        decision.condition_valid = condition_valid
        decision.fired = fired
        decision.passed = passed
        decision.valid = bool(valid)
        decision.word = decision_word(passed, forced_mask, timing_mask, valid, decision.bunch_id)
        decision.source_valid = valid_mask
        decision.injected = injected
        return decision

    # CROSSING

    def evaluate(self, frames=None, bcr=False, accept=False, clock_present=None, reset=False,
                 accept_empty=False, reset_phase=0):
        """One local crossing: frames captured (None = missing), bcr and accept sampled, reset held.

        accept_empty marks an accept that waits in the accept queue until its record has left
        the crossing ring, which only the case knows, so its frame is empty. reset_phase is the
        tick of the crossing in which a reset begins, which decides whether a commit applied
        just before it was served.
        """
        n = self.crossing
        result = CrossingResult(n)
        untaken, self.untaken = self.untaken, None

        if reset or self.reset_request:
            self.reset_request = False
            if not self.in_reset:
                # The frame builder takes an accept in the crossing after the one that sampled
                # it, so a reset that begins in between leaves that accept without its record.
                if untaken is not None and untaken.decision is not None:
                    self._empty_frame(untaken)
                if self.spy_state == SPY_RUNNING:
                    self.spy_captures[-1]["end"] = n
                self._reset_core(reset_phase)
                self.in_reset = True
            result.in_reset = True
            if accept:
                result.frames.append(self._emit_frame(n, None))
            self.crossing += 1
            return result
        if self.in_reset:
            self.in_reset = False
            self.epoch = n
            self.reload_at = n + (OWED_RELOAD_CROSSING if self.reload_owed else RELOAD_CROSSING)
        reload_now = self.reload_at == n
        if reload_now:
            self.reloaded = True

        # bunch counter
        if self.bunch_count is None:
            self.bunch_count = 0
        else:
            self.bunch_count = (self.bunch_count + 1) % ORBIT_LENGTH
            if self.bunch_count == 0:
                self.orbit = (self.orbit + 1) & 0xFFFFFFFF
        # The injection memory is read before the line is sampled, so an adopting crossing
        # takes its injection row from the count it had before the reset.
        injection_row = self.bunch_count % MEMORY_DEPTH

        # The apply is decided from the count before this crossing's own bunch-counter reset
        # and lands at phase 0, ahead of the sample at phase 1, so an adoption here takes the
        # new BCR_PRESET and COMMIT_ORBIT the orbit count before it.
        if reload_now:
            self._apply_reload()
            result.commit_applied = True
        elif self.bunch_count == 0 and self.pending is not None and self.commit_wait <= 0 and self.reloaded:
            self._apply_commit()
            result.commit_applied = True

        if bcr and self.reloaded:
            if not self.adopted or self.rearm:
                self.adopting_rows[n] = injection_row
                self.bunch_count = self.active.bcr_preset
                self.orbit = 0
                self.adopted = True
                self.rearm = False
                self.window_open = False
                self.window_number = 0
                self.rate_counts = [0] * RATE_COUNTERS
            elif self.bunch_count != self.active.bcr_preset:
                self.bcr_errors = min(self.bcr_errors + 1, COUNTER_MAX)
                self.bcr_error = True
        bc = self.bunch_count
        boundary = bc == 0
        result.boundary = boundary
        if self.commit_wait > 0:
            self.commit_wait -= 1
        if self.settle > 0 and not result.commit_applied:
            self.settle -= 1
        for s in range(SOURCES):
            link = self.links[s]
            if not self.active.source_enable >> s & 1:
                link.unlocked_orbits = 0
            elif boundary and self.adopted and not link.locked:
                link.unlocked_orbits += 1
                if link.unlocked_orbits >= self.active.dead_timeout:
                    link.dead = True

        # capture
        capture = _Capture()
        capture.crossing = n
        capture.payloads = [0] * SOURCES
        capture.valid = capture.injected = capture.lock_ok = 0
        active = self.active
        for s in range(SOURCES):
            config = active.sources[s]
            enabled = bool(active.source_enable >> s & 1)
            clock = clock_present[s] if clock_present is not None else True
            frame = frames[s] if frames is not None and clock else None
            present = frame is not None
            crc_good = present and check_frame(s, frame)
            link = self.links[s]
            before = link.receive(enabled, clock, present, crc_good)
            if config.inject:
                capture.payloads[s] = frame_payload(s, self.injection[s][injection_row])
                capture.injected |= 1 << s
                valid = enabled
            else:
                bcid_good = False
                if present:
                    link.last_bcid = frame_bunch_id(frame)
                    expected = ((bc - config.arrival_offset) % ORBIT_LENGTH) & 0xF
                    bcid_good = link.last_bcid == expected
                    capture.payloads[s] = frame_payload(s, frame)
                    if enabled and before == LOCKED and crc_good and not bcid_good:
                        link.count("bcid_errors")
                valid = enabled and before == LOCKED and crc_good and bcid_good
            if valid:
                capture.valid |= 1 << s
            if not enabled or before == LOCKED or link.dead:
                capture.lock_ok |= 1 << s
        self.memory[n & 511] = capture
        result.capture_valid = capture.valid

        # alignment memory read
        payloads = [0] * SOURCES
        source_valid = injected = 0
        real = lock_ok = True
        for s in range(SOURCES):
            read = n - active.sources[s].delay
            entry = self.memory[read & 511]
            if read < self.epoch or entry is None or entry.crossing != read:
                real = False
                continue
            payloads[s] = entry.payloads[s]
            source_valid |= entry.valid & (1 << s)
            injected |= entry.injected & (1 << s)
            lock_ok = lock_ok and bool(entry.lock_ok >> s & 1)
        decision_valid = self.adopted and real and lock_ok
        decision = self.decide(payloads, source_valid, bc, injected, decision_valid, self.orbit)
        self.last_valid = decision_valid
        self.records[n & 255] = decision
        self._spy_capture(n, boundary, payloads, source_valid, injected)

        # rate counters
        if self.adopted:
            if boundary:
                if self.window_open:
                    self.window_orbits += 1
                    if self.window_orbits >= active.rate_window:
                        result.window = self._close_window(n)
                else:
                    self.window_open = True
                    self.window_orbits = 0
                    self.window_opened = n
                    self.rate_counts = [0] * RATE_COUNTERS
            if self.window_open:
                counts = self.rate_counts
                bits = decision.conditions
                while bits:
                    low = bits & -bits
                    counts[low.bit_length() - 1] += 1
                    bits ^= low
                bits = decision.passed
                while bits:
                    low = bits & -bits
                    counts[CONDITIONS + low.bit_length() - 1] += 1
                    bits ^= low

        # accept
        if accept:
            target = n - active.accept_latency
            record = self.records[target & 255] if target >= self.epoch else None
            if record is not None and record.crossing != target:
                record = None
            if accept_empty:
                record = None
            frame = self._emit_frame(n, record)
            result.frames.append(frame)
            self.untaken = frame

        result.bunch_count = bc
        result.orbit = self.orbit
        result.adopted = self.adopted
        result.decision = decision
        self.crossing += 1
        return result

    def _spy_capture(self, crossing, boundary, payloads, source_valid, injected):
        if self.spy_state == SPY_ARMED and boundary:
            self.spy_state = SPY_RUNNING
            self.spy_row = 0
            self.spy_captures.append({"start": crossing, "end": None, "done": False})
        if self.spy_state != SPY_RUNNING:
            return
        for s in range(SOURCES):
            flags = (source_valid >> s & 1) | (injected >> s & 1) << 1
            self.spy[s][self.spy_row] = (payloads[s] << 12 | SPY_FRAME_LOW
                                         | flags << 16 * SPY_FLAG_WORD)
        self.spy_row += 1
        if self.spy_row == MEMORY_DEPTH:
            self.spy_state = SPY_IDLE
            self.spy_done = True
            self.spy_captures[-1].update(end=crossing + 1, done=True)

    def _close_window(self, crossing):
        self.window_number = (self.window_number + 1) & 0xFFFF
        self.rate_snapshot = self.rate_counts
        self.rate_counts = [0] * RATE_COUNTERS
        self.window_orbits = 0
        window = {"number": self.window_number, "opened": self.window_opened,
                  "closed": crossing, "counts": list(self.rate_snapshot)}
        self.window_opened = crossing
        self.rate_windows.append(window)
        return window

    def _empty_frame(self, frame):
        frame.decision = None
        frame.words = frame_words(frame.sequence, None)
        self.frames_empty = min(self.frames_empty + 1, COUNTER_MAX)

    def _emit_frame(self, crossing, record):
        sequence = self.event_sequence
        self.event_sequence = (self.event_sequence + 1) & 0xFFFFFFFF
        if record is None:
            self.frames_empty = min(self.frames_empty + 1, COUNTER_MAX)
        frame = Frame(sequence, crossing, record, frame_words(sequence, record))
        self.frames.append(frame)
        return frame

    # REGISTER BUS

    def _clear_counters(self):
        for link in self.links:
            link.clear_counters()
        self.bcr_errors = 0
        self.frames_empty = 0

    def write(self, address, data):
        """Register write; returns False where the unit answers with an error."""
        data &= 0xFFFF
        if address == reg.CONTROL:
            if data & reg.CONTROL_CORE_RESET:
                self.reset_request = True
            if data & reg.CONTROL_BCR_REARM:
                self.rearm = True
            if data & reg.CONTROL_CLEAR_COUNTERS:
                self._clear_counters()
            if data & reg.CONTROL_CLEAR_STATUS:
                self.bcr_error = False
            return True
        if address == reg.COMMIT:
            if self.in_reset:
                return False
            if data & reg.COMMIT_REQUEST:
                if self.commit_pending:
                    return False
                self.commit(bool(data & reg.COMMIT_PRESCALER_RESET))
            return True
        if address in self.shadow_registers:
            if self.commit_pending:
                return False
            if reg.is_high_half(address):
                self.holding = data
                return True
            if reg.is_low_half(address):
                high = [h for l, h in reg.pairs() if l == address][0]
                self.shadow_registers[high] = self.holding
            self.shadow_registers[address] = data
            return True
        if address in (reg.MEM_CONTROL, reg.MEM_SELECT, reg.MEM_ADDRESS, reg.MEM_DATA):
            if self.core_in_reset:
                return False
            if address == reg.MEM_CONTROL:
                if data & MEM_CONTROL_ARM:
                    if self.spy_state != SPY_IDLE:
                        return False
                    self.spy_state = SPY_ARMED
                    self.spy_done = False
                return True
            if address == reg.MEM_SELECT:
                self.memory_select = data & MEMORY_SELECT_MASK
                return True
            if address == reg.MEM_ADDRESS:
                self.memory_address = data & MEMORY_ADDRESS_MASK
                return True
            return self._memory_access(data) is not None
        return False

    def _memory_access(self, write_data=None):
        """One MEM_DATA access, a read when write_data is None; None where the window refuses it."""
        source = self.memory_select & 0x7
        spy = bool(self.memory_select & MEMORY_SPY)
        if source >= SOURCES:
            return None
        if spy and (write_data is not None or self.spy_state != SPY_IDLE):
            return None
        if not spy and self.active.sources[source].inject:
            return None
        memory = self.spy[source] if spy else self.injection[source]
        row, word = self.memory_address & 0x7FF, self.memory_address >> 12 & 0x7
        value = (memory[row] >> 16 * word) & 0xFFFF
        if write_data is not None:
            # Only frame bits are stored, so words above the frame and the flag word read 0
            kept = ((1 << frame_bits(source)) - 1) & (0xFFFF << 16 * word)
            memory[row] = memory[row] & ~kept | (write_data << 16 * word) & kept
        word += 1
        if word == MEMORY_WORDS:
            word, row = 0, (row + 1) % MEMORY_DEPTH
        self.memory_address = word << 12 | row
        return value

    def read(self, address):
        """Register read as (data, ok); a refused read returns 0xDEAD."""
        value = self._read(address)
        if value is None:
            return 0xDEAD, False
        return value & 0xFFFF, True

    def _read(self, address):
        if address == reg.ID:
            return reg.ID_VALUE
        if address == reg.VERSION:
            return reg.VERSION_VALUE
        if address == reg.STATUS:
            locked = sum(1 << s for s in range(SOURCES) if self.links[s].locked)
            # A core reset raises throttle_out, and bit 5 shows it unmasked
            throttle = self.throttle or self.in_reset
            return (1 | int(not self.in_reset) << 1 | int(self.adopted) << 2
                    | int(self.last_valid) << 3 | int(self.bcr_error) << 4 | int(throttle) << 5
                    | int(self.commit_pending) << 6 | locked << 8)
        if address == reg.COMMIT:
            return int(self.commit_pending) | self.request_toggle << 1
        if address in self.shadow_registers:
            return self.shadow_registers[address]
        if self.core_in_reset:
            return None
        if address == reg.COMMIT_ORBIT:
            self.latched_high = self.commit_orbit >> 16
            return self.commit_orbit & 0xFFFF
        if address == reg.ORBIT:
            self.latched_high = self.orbit >> 16
            return self.orbit & 0xFFFF
        if address in (reg.COMMIT_ORBIT + 1, reg.ORBIT + 1):
            return self.latched_high
        if address == reg.BCR_ERRORS:
            return self.bcr_errors
        if address == reg.RATE_WINDOW_NUMBER:
            return self.window_number
        if address == reg.FRAMES_EMPTY:
            return self.frames_empty
        if address == reg.DERANDOMIZER_LEVEL:
            return self.derandomizer_level
        if reg.SRC_BASE <= address < reg.SRC_BASE + 16 * SOURCES:
            s, offset = divmod(address - reg.SRC_BASE, 16)
            link = self.links[s]
            names = {reg.SRC_CRC_ERRORS: "crc_errors", reg.SRC_BCID_ERRORS: "bcid_errors",
                     reg.SRC_LOCK_LOSSES: "lock_losses", reg.SRC_CLOCK_LOSSES: "clock_losses",
                     reg.SRC_MISSING: "missing"}
            if offset in names:
                return link.counters[names[offset]]
            if offset == reg.SRC_STATUS:
                return (int(link.locked) | int(link.clock_present) << 1 | int(link.dead) << 2
                        | 1 << 8 | link.slip << 12)
            if offset == reg.SRC_LAST_BCID:
                return link.last_bcid
            return None
        if reg.RATE_BASE <= address < reg.RATE_BASE + 2 * RATE_COUNTERS:
            index, high = divmod(address - reg.RATE_BASE, 2)
            if high:
                return self.latched_high
            self.latched_high = self.rate_snapshot[index] >> 16
            return self.rate_snapshot[index] & 0xFFFF
        if address == reg.MEM_CONTROL:
            return int(self.spy_state != SPY_IDLE) | int(self.spy_done) << 1
        if address == reg.MEM_SELECT:
            return self.memory_select
        if address == reg.MEM_ADDRESS:
            return self.memory_address
        if address == reg.MEM_DATA:
            return self._memory_access()
        return None
