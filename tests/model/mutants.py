import copy
import sys

import model
import oracle
from model import generate


MUTANTS = {}


def mutant(*targets):
    def register(function):
        MUTANTS[function.__name__] = (function, targets)
        return function
    return register


def replace_everywhere(original, replacement):
    # The model may bind a helper under several module names, so swap every binding
    count = 0
    for name, module in list(sys.modules.items()):
        if module is None or not (name == "model" or name.startswith("model.")):
            continue
        for attribute, value in list(vars(module).items()):
            if value is original:
                setattr(module, attribute, replacement)
                count += 1
    assert count, f"no binding of {original!r} found"


def apply(name):
    function, _ = MUTANTS[name]
    function()


# link CRC

@mutant("test_crc.py")
def crc_zero_init():
    replace_everywhere(model.crc8, lambda value, nbits: oracle.crc8_serial(value, nbits, init=0x00))


@mutant("test_frames.py")
def frame_check_zero_init():
    def check_frame(source, frame):
        nbits = oracle.frame_bits(source)
        return oracle.crc8_serial(frame >> 8, nbits - 8, init=0x00) == frame & 0xFF
    replace_everywhere(model.check_frame, check_frame)


@mutant("test_frames.py")
def frame_crc_skips_bunch_id():
    def make_frame(source, payload, bunch_id):
        nbits = oracle.frame_bits(source)
        return (payload << 12) | ((bunch_id & 0xF) << 8) | oracle.crc8_serial(payload, nbits - 12)
    replace_everywhere(model.make_frame, make_frame)


# output lanes

@mutant("test_output_lanes.py", "test_decision_word.py")
def lane_nibble_swapped():
    def output_lanes(word):
        return word & 0xFFF, ((word >> 12) << 8) | oracle.crc8_serial(word, 16)
    replace_everywhere(model.output_lanes, output_lanes)


# preparation

@mutant("test_muon_sort.py")
def unstable_sort():
    def muon_sort(candidates):
        return sorted(range(len(candidates)), key=lambda i: (-candidates[i][0], -i))
    replace_everywhere(model.muon_sort, muon_sort)


@mutant("test_base_fields.py")
def sorted_fields_need_one_quadrant():
    original = model.base_fields

    def base_fields(calo_payload, muon_payloads, pileup_payload, source_valid):
        values, valid = original(calo_payload, muon_payloads, pileup_payload, source_valid)
        valid = list(valid)
        any_quadrant = any(source_valid[1:5])
        for field in list(range(7, 16)) + [20, 21]:
            valid[field] = any_quadrant
        return values, valid
    replace_everywhere(original, base_fields)


@mutant("test_compound.py")
def sum_without_saturation():
    original = model.compound
    replace_everywhere(original, lambda op, a, b: a + b if op == 1 else original(op, a, b))


@mutant("test_compound.py")
def difference_wraps():
    original = model.compound
    replace_everywhere(original, lambda op, a, b: (a - b) & 0xFFFF if op == 2 else original(op, a, b))


@mutant("test_compound_fields.py")
def pass_through_needs_b():
    original = model.compound_fields

    def compound_fields(compounds, values, valid):
        out_values, out_valid = original(compounds, values, valid)
        out_valid = list(out_valid)
        for g, setting in enumerate(compounds):
            if setting.op == 0 and not (setting.b < 24 and valid[setting.b]):
                out_valid[24 + g] = False
        return out_values, out_valid
    replace_everywhere(original, compound_fields)


# conditions and channels

def conditions_with(compare, select):
    def evaluate_conditions(conditions, values, valid):
        bits = valid_bits = 0
        for c, setting in enumerate(conditions):
            field = select(setting.field)
            if field is None or not valid[field]:
                continue
            valid_bits |= 1 << c
            if compare(setting.comparison, values[field], setting.threshold):
                bits |= 1 << c
        return bits, valid_bits
    return evaluate_conditions


def plain_select(field):
    return field if field < 40 else None


@mutant("test_conditions.py")
def less_or_equal():
    def compare(comparison, value, threshold):
        return value <= threshold if comparison == 1 else oracle.compare(comparison, value, threshold)
    replace_everywhere(model.evaluate_conditions, conditions_with(compare, plain_select))


@mutant("test_conditions.py")
def select_wraps_past_forty():
    replace_everywhere(model.evaluate_conditions, conditions_with(oracle.compare, lambda field: field % 40))


@mutant("test_channels.py")
def validity_before_inversion():
    # An invalid condition turns into a valid false one, which an inverted enable then accepts
    original = model.evaluate_conditions

    def evaluate_conditions(conditions, values, valid):
        bits, _ = original(conditions, values, valid)
        return bits, (1 << len(conditions)) - 1
    replace_everywhere(original, evaluate_conditions)


# decision word

@mutant("test_decision_word.py")
def forced_by_any_channel():
    original = model.decision_word

    def decision_word(passed, forced_mask, timing_mask, valid, bunch_id):
        word = original(passed, forced_mask, timing_mask, valid, bunch_id)
        if valid and passed & forced_mask:
            word |= 0x2
        return word
    replace_everywhere(original, decision_word)


@mutant("test_decision_word.py")
def label_offset_added():
    original = model.DecisionUnit.decide

    def decide(self, payloads, source_valid, bunch_count=0, **kwargs):
        shifted = (bunch_count + 2 * self.active.label_offset) % oracle.ORBIT
        return original(self, payloads, source_valid, bunch_count=shifted, **kwargs)
    model.DecisionUnit.decide = decide


@mutant("test_prescaler.py")
def prescaler_off_by_one():
    class Prescaler:
        def __init__(self, ratio=0xFFFFFFFF):
            self.ratio = ratio
            self.accumulator = 0

        def fire(self):
            total = self.accumulator + self.ratio
            self.accumulator = total & 0xFFFFFFFF
            return total >= 1 << 32

        def reset(self):
            self.accumulator = 0
    replace_everywhere(model.Prescaler, Prescaler)


# registers and commit

@mutant("test_settings.py")
def ratio_low_half_first():
    original = model.Settings.register_writes

    def register_writes(self, *args, **kwargs):
        writes = list(original(self, *args, **kwargs))
        for n in range(len(writes) - 1):
            (first, _), (second, _) = writes[n], writes[n + 1]
            if 0x1200 <= first < 0x1400 and first & 0xF == 0xD and second == first - 1:
                writes[n], writes[n + 1] = writes[n + 1], writes[n]
        return writes
    model.Settings.register_writes = register_writes


@mutant("test_commit.py")
def commit_one_crossing_early():
    # Look one crossing ahead on a copy and make the new settings active a crossing before the unit would
    original = model.DecisionUnit.evaluate

    def evaluate(self, *args, **kwargs):
        last = self.__dict__.get("mutant_bunch_count")
        if last == oracle.ORBIT - 2:
            ahead = copy.deepcopy(self)
            ahead.__dict__["mutant_bunch_count"] = None
            original(ahead)
            if original(ahead).commit_applied:
                self.active = self.shadow.copy()
        result = original(self, *args, **kwargs)
        self.__dict__["mutant_bunch_count"] = result.bunch_count
        return result
    model.DecisionUnit.evaluate = evaluate


@mutant("test_commit.py")
def commit_lead_one_short():
    original_write, original_evaluate = model.DecisionUnit.write, model.DecisionUnit.evaluate

    def write(self, address, data):
        accepted = original_write(self, address, data)
        if accepted and address == 0x0004 and data & 1:
            self.__dict__["mutant_request"] = self.crossing
        return accepted

    def evaluate(self, *args, **kwargs):
        request = self.__dict__.get("mutant_request")
        last = self.__dict__.get("mutant_bunch_count")
        if request is not None and last == oracle.ORBIT - 1 and self.crossing - request >= oracle.COMMIT_LEAD - 1:
            self.active = self.shadow.copy()
            self.__dict__["mutant_request"] = None
        result = original_evaluate(self, *args, **kwargs)
        if result.commit_applied:
            self.__dict__["mutant_request"] = None
        self.__dict__["mutant_bunch_count"] = result.bunch_count
        return result
    model.DecisionUnit.write = write
    model.DecisionUnit.evaluate = evaluate


# rate counters

@mutant("test_rates.py")
def rate_window_one_crossing_early():
    # Move the last crossing of each closed window into the next one
    original = model.DecisionUnit.evaluate

    def evaluate(self, *args, **kwargs):
        result = original(self, *args, **kwargs)
        previous = self.__dict__.get("mutant_increments")
        if result.window is not None and previous is not None:
            for i, step in enumerate(previous):
                self.rate_snapshot[i] -= step
                self.rate_counts[i] += step
        decision = result.decision
        if decision is None:
            self.__dict__["mutant_increments"] = None
        else:
            counted = decision.conditions & decision.condition_valid
            self.__dict__["mutant_increments"] = [(counted >> i) & 1 for i in range(80)] + \
                [(decision.passed >> k) & 1 for k in range(32)]
        return result
    model.DecisionUnit.evaluate = evaluate


# source drift

@mutant("test_drift.py")
def drift_sign_flipped():
    original = generate.drift_ps
    replace_everywhere(original, lambda ppm, k: original(-ppm, k))


@mutant("test_drift.py")
def edge_band_halved():
    generate.EDGE_FIRST = 5 * generate.TICK // 4
    generate.EDGE_LAST = 7 * generate.TICK // 4


# readout

@mutant("test_generate_readout.py")
def derandomizer_takes_one_frame_less():
    generate.DERANDOMIZER_FRAMES = 127


@mutant("test_generate_readout.py")
def ethernet_marker_one_crossing_late():
    original = generate.ethernet_line
    replace_everywhere(original, lambda crossing, *args: original(crossing + 1, *args))


# runts

@mutant("test_generate_runt.py")
def runt_operations_dropped():
    original = generate.Case.op

    def op(self, k, *fields):
        if fields[0] == "RUNT":
            return len(self.ops) - 1
        return original(self, k, *fields)
    generate.Case.op = op


# pinned payloads

@mutant("test_generate_pinned.py")
def pinned_payloads_ignored():
    original = generate.pin_payloads
    replace_everywhere(original, lambda case, payloads, pins: None)


# pin stops

@mutant("test_generate_pin_stop.py")
def pin_stop_reset_one_crossing_late():
    generate.PIN_RESET_AT = 4


@mutant("test_readout.py")
def frame_halves_swapped():
    original = model.frame_words

    def frame_words(sequence, decision):
        words = list(original(sequence, decision))
        words[2], words[3] = words[3], words[2]
        words[6], words[7] = words[7], words[6]
        return words
    replace_everywhere(original, frame_words)


@mutant("test_packets.py")
def packet_without_fcs():
    original = model.build_packet
    replace_everywhere(original, lambda *args, **kwargs: original(*args, **kwargs)[:-4])


@mutant("test_rates.py")
def window_opens_at_adoption():
    original = model.DecisionUnit.evaluate

    def evaluate(self, *args, **kwargs):
        adopting = kwargs.get("bcr") and (self.rearm or not self.adopted)
        result = original(self, *args, **kwargs)
        if adopting:
            self.window_open = True
            self.window_orbits = 0
        return result
    model.DecisionUnit.evaluate = evaluate


@mutant("test_rates.py")
def window_length_taken_after_the_apply():
    # The boundary of the apply still counts with the old length
    original_apply, original_evaluate = model.DecisionUnit._apply_commit, model.DecisionUnit.evaluate

    def apply_commit(self):
        old = self.active.rate_window
        original_apply(self)
        self.__dict__["mutant_window"] = self.active.rate_window
        self.active.rate_window = old

    def evaluate(self, *args, **kwargs):
        result = original_evaluate(self, *args, **kwargs)
        if "mutant_window" in self.__dict__:
            self.active.rate_window = self.__dict__.pop("mutant_window")
        return result
    model.DecisionUnit._apply_commit = apply_commit
    model.DecisionUnit.evaluate = evaluate


# injection and spy memories

@mutant("test_memories.py")
def memory_steps_at_frame_end():
    original = model.DecisionUnit._memory_access

    def memory_access(self, write_data=None):
        source = self.memory_select & 0x7
        row, word = self.memory_address & 0x7FF, self.memory_address >> 12 & 0x7
        value = original(self, write_data)
        if value is not None and source < 6 and word + 1 >= (oracle.frame_bits(source) + 15) // 16:
            self.memory_address = (row + 1) % 2048
        return value
    model.DecisionUnit._memory_access = memory_access


@mutant("test_memories.py")
def spy_starts_at_arm():
    original = model.DecisionUnit._spy_capture

    def spy_capture(self, crossing, boundary, *args):
        return original(self, crossing, True, *args)
    model.DecisionUnit._spy_capture = spy_capture


@mutant("test_memories.py")
def injection_memory_open_while_injecting():
    original = model.DecisionUnit._memory_access

    def memory_access(self, write_data=None):
        saved = [source.inject for source in self.active.sources]
        for source in self.active.sources:
            source.inject = False
        try:
            return original(self, write_data)
        finally:
            for source, inject in zip(self.active.sources, saved):
                source.inject = inject
    model.DecisionUnit._memory_access = memory_access


# reload after a core reset

@mutant("test_reload.py")
def reload_without_freeze():
    model.DecisionUnit.commit_pending = property(
        lambda self: (self.pending is not None or self.settle > 0)
        and not (self.in_reset or self.reset_request))


@mutant("test_reload.py")
def reload_a_crossing_late():
    model.l0du.RELOAD_CROSSING += 1


@mutant("test_reload.py")
def reload_takes_the_staging_image():
    original = model.DecisionUnit._apply_reload

    def apply_reload(self):
        self.reload_owed = True
        original(self)
    model.DecisionUnit._apply_reload = apply_reload


@mutant("test_reload.py")
def served_at_the_apply():
    model.l0du.SERVED_TICKS = 0


@mutant("test_reload.py")
def reset_phase_ignored():
    original = model.DecisionUnit._reset_core
    model.DecisionUnit._reset_core = lambda self, phase=0: original(self)


# cases around an apply

@mutant("test_generate_commit_edges.py")
def drop_served_a_tick_late():
    generate.SERVED_TICKS = 21


@mutant("test_generate_commit_edges.py")
def refused_request_may_meet_the_fall():
    generate.REFUSED_AFTER_APPLY = 0


@mutant("test_generate_commit_edges.py")
def reload_accepts_compared_whole():
    generate.UNLABELLED_MASK = generate.FULL_MASK


# adoption and resets at the crossing edges

@mutant("test_readout.py", "test_generate_pin_stop.py")
def accept_before_reset_keeps_record():
    model.DecisionUnit._empty_frame = lambda self, frame: None


@mutant("test_memories.py")
def injection_row_after_adoption():
    original = model.DecisionUnit.evaluate

    def evaluate(self, *args, **kwargs):
        if kwargs.get("bcr") and (self.rearm or not self.adopted) and not kwargs.get("reset"):
            self.bunch_count = (self.active.bcr_preset - 1) % oracle.ORBIT
        return original(self, *args, **kwargs)
    model.DecisionUnit.evaluate = evaluate


@mutant("test_generate_pin_stop.py")
def comparison_waits_for_prescaler_reset():
    generate.Case._prescalers_transparent = lambda self: False


# lock edges compared through a relock and an enable

@mutant("test_generate_lock_edges.py")
def valid_bit_takes_the_lock_state_a_frame_late():
    original = model.SourceLink.receive

    def receive(self, *args):
        before = original(self, *args)
        late, self.mutant_before = getattr(self, "mutant_before", before), before
        return late
    model.SourceLink.receive = receive


@mutant("test_generate_lock_edges.py")
def enabled_source_compared_past_its_earliest_lock():
    generate.VERIFY_FRAMES = 33


# throttle in STATUS

@mutant("test_status_throttle.py")
def throttle_masked_in_reset():
    original = model.DecisionUnit._read

    def read(self, address):
        value = original(self, address)
        if address == generate.STATUS and self.in_reset and not self.throttle:
            value &= ~0x0020
        return value
    model.DecisionUnit._read = read
