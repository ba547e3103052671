POLY = 0x07
CRC_INIT = 0xFF

SOURCE_LANES = (8, 3, 3, 3, 3, 2)
CALO, PILEUP = 0, 5
MUON_SOURCES = (1, 2, 3, 4)

ORBIT = 3564
FIELD_COUNT = 40
BASE_FIELD_COUNT = 24
COMMIT_LEAD = 182


def frame_bits(source):
    return 12 * SOURCE_LANES[source]


def crc8_serial(value, nbits, init=CRC_INIT):
    crc = init
    for position in range(nbits - 1, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((value >> position) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= POLY
    return crc


def crc8_division(value, nbits, init=CRC_INIT):
    # Remainder of (M(x) x^8 + I(x) x^n) mod G(x): the same CRC by long division
    dividend = (value << 8) ^ (init << nbits)
    generator = 0x100 | POLY
    for position in range(dividend.bit_length() - 1, 7, -1):
        if (dividend >> position) & 1:
            dividend ^= generator << (position - 8)
    return dividend & 0xFF


def make_frame(source, payload, bunch_id):
    nbits = frame_bits(source)
    covered = (payload << 4) | (bunch_id & 0xF)
    crc = crc8_serial(covered, nbits - 8)
    frame = (covered << 8) | crc
    assert frame < (1 << nbits)
    return frame


def frame_crc_ok(source, frame):
    nbits = frame_bits(source)
    return crc8_serial(frame >> 8, nbits - 8) == frame & 0xFF


def lane(frame, k):
    return (frame >> (12 * k)) & 0xFFF


# Payload packing, written from the lane tables

def calo_payload(electron=(0, 0), photon=(0, 0), hadron=(0, 0), pi0_local=(0, 0),
                 pi0_global=(0, 0), sum_et=0, spd_mult=0):
    lanes = []
    for region, et in (electron, photon, hadron, pi0_local, pi0_global):
        lanes.append(((region & 0xF) << 8) | (et & 0xFF))
    lanes.append(sum_et & 0xFFF)
    lanes.append((((sum_et >> 12) & 0x3) << 10) | (spd_mult & 0x3FF))
    return sum(word << (12 * k) for k, word in enumerate(lanes))


def muon_payload(candidate0=(0, 0), candidate1=(0, 0)):
    words = [((position & 0xF) << 8) | (pt & 0xFF) for pt, position in (candidate0, candidate1)]
    return words[0] | (words[1] << 12)


def pileup_payload(mult=0, peak2=0):
    return ((peak2 & 0xF) << 8) | (mult & 0xFF)


def muon_candidates(muon_payloads):
    candidates = []
    for payload in muon_payloads:
        for c in range(2):
            word = (payload >> (12 * c)) & 0xFFF
            candidates.append((word & 0xFF, word >> 8))
    return candidates


def sort_order(candidates):
    return sorted(range(len(candidates)), key=lambda i: -candidates[i][0])


def base_fields(calo, muon_payloads, pileup, source_valid):
    values = [0] * BASE_FIELD_COUNT
    valid = [False] * BASE_FIELD_COUNT

    # calorimeter
    for field in range(5):
        values[field] = (calo >> (12 * field)) & 0xFF
    values[5] = ((calo >> 60) & 0xFFF) | (((calo >> 82) & 0x3) << 12)
    values[6] = (calo >> 72) & 0x3FF
    for field in range(7):
        valid[field] = bool(source_valid[CALO])

    # muons
    candidates = muon_candidates(muon_payloads)
    order = sort_order(candidates)
    all_quadrants = all(source_valid[s] for s in MUON_SOURCES)
    for rank, i in enumerate(order):
        values[7 + rank] = candidates[i][0]
    values[15] = values[7] + values[8]
    for q in range(4):
        values[16 + q] = max(candidates[2 * q][0], candidates[2 * q + 1][0])
        valid[16 + q] = bool(source_valid[MUON_SOURCES[q]])
    values[20] = sum(1 for pt, _ in candidates if pt > 0)
    first = order[0]
    values[21] = ((first // 2) << 4) | candidates[first][1]
    for field in list(range(7, 16)) + [20, 21]:
        valid[field] = all_quadrants

    # pile-up
    values[22] = pileup & 0xFF
    values[23] = (pileup >> 8) & 0xF
    valid[22] = valid[23] = bool(source_valid[PILEUP])
    return values, valid


def compound_value(op, a, b):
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


def compare(comparison, value, threshold):
    return (value > threshold, value < threshold, value == threshold, value != threshold)[comparison]


class AccumulatorPrescaler:
    def __init__(self, ratio):
        self.ratio = ratio
        self.accumulator = 0

    def fire(self):
        total = self.accumulator + self.ratio + 1
        self.accumulator = total & 0xFFFFFFFF
        return total >= 1 << 32


def decision_word(passed, forced_flags, timing_flags, valid, bunch_id):
    if not valid:
        return bunch_id << 4
    word = bunch_id << 4 | 0x8
    if passed:
        word |= 0x1
        if all(forced_flags[k] for k in passed):
            word |= 0x2
        if any(timing_flags[k] for k in passed):
            word |= 0x4
    return word


def bunch_label(bc, label_offset):
    return (bc - label_offset) % ORBIT


def compound_outputs(compounds, values, valid):
    out_values, out_valid = [], []
    for a, b, op in compounds:
        a_ok = a < BASE_FIELD_COUNT and valid[a]
        b_ok = b < BASE_FIELD_COUNT and valid[b]
        a_value = values[a] if a < BASE_FIELD_COUNT else 0
        b_value = values[b] if b < BASE_FIELD_COUNT else 0
        out_values.append(compound_value(op, a_value, b_value))
        out_valid.append(a_ok and (op == 0 or b_ok))
    return out_values, out_valid


def condition_outputs(conditions, values, valid):
    bits, valid_bits = 0, 0
    for c, (field, comparison, threshold) in enumerate(conditions):
        if field < FIELD_COUNT and valid[field]:
            valid_bits |= 1 << c
            if compare(comparison, values[field], threshold):
                bits |= 1 << c
    return bits, valid_bits


def channel_fires(enable, enabled_conditions, inverted_conditions, bits, valid_bits):
    if not enable or not enabled_conditions:
        return False
    for i in enabled_conditions:
        if not (valid_bits >> i) & 1:
            return False
        if ((bits >> i) & 1) == (i in inverted_conditions):
            return False
    return True
