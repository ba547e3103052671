import pytest

import model
import oracle
import rig


ORBIT = oracle.ORBIT
LATENCY = 33
LABEL_OFFSET = 7
GREATER, LESS, EQUAL, NOT_EQUAL = range(4)

CONDITIONS = {0: (0, GREATER, 100), 1: (1, EQUAL, 7), 2: (50, EQUAL, 0), 40: (15, GREATER, 300), 79: (22, NOT_EQUAL, 0)}
CHANNELS = {
    0: {"conditions": [0], "forced": True},
    3: {"conditions": [79], "ratio": 0x7FFFFFFF},
    17: {"conditions": [40, 0], "invert": [0]},
    31: {"conditions": [1], "timing": True},
}
ACCEPTS = [40, 41, 42, 43, 77, 150, 151, 600, 2000, ORBIT - 1, ORBIT, ORBIT + 30, ORBIT + 31, ORBIT + 400]


def payloads(crossing):
    calo = oracle.calo_payload(electron=(crossing % 16, crossing % 256), photon=(1, crossing % 11),
                               hadron=(2, (crossing * 7) % 256), pi0_local=(3, (crossing * 3) % 256),
                               pi0_global=(4, 255 - crossing % 256), sum_et=(crossing * 37) % 16384,
                               spd_mult=(crossing * 5) % 1024)
    muons = [oracle.muon_payload(((crossing * (q + 3)) % 256, q), ((crossing * (q + 5)) % 199, 15 - q))
             for q in range(4)]
    pileup = oracle.pileup_payload(mult=crossing % 3, peak2=crossing % 16)
    return calo, muons, pileup


class Expected:
    def __init__(self):
        self.prescalers = {k: oracle.AccumulatorPrescaler(channel.get("ratio", rig.FULL_RATIO))
                           for k, channel in CHANNELS.items()}
        self.records = []

    def add(self, crossing):
        calo, muons, pileup = payloads(crossing)
        values, valid = oracle.base_fields(calo, muons, pileup, [True] * 6)
        extra_values, extra_valid = oracle.compound_outputs([(0, 0, 0)] * 16, values, valid)
        values, valid = values + extra_values, valid + extra_valid
        table = [CONDITIONS.get(c, (0, GREATER, 0)) for c in range(80)]
        bits, valid_bits = oracle.condition_outputs(table, values, valid)
        fired = passed = 0
        for k, channel in CHANNELS.items():
            if oracle.channel_fires(True, channel["conditions"], set(channel.get("invert", [])), bits, valid_bits):
                fired |= 1 << k
                if self.prescalers[k].fire():
                    passed |= 1 << k
        forced = [CHANNELS.get(k, {}).get("forced", False) for k in range(32)]
        timing = [CHANNELS.get(k, {}).get("timing", False) for k in range(32)]
        label = oracle.bunch_label(crossing % ORBIT, LABEL_OFFSET)
        word = oracle.decision_word([k for k in range(32) if (passed >> k) & 1], forced, timing, True, label)
        self.records.append(dict(values=values, bits=bits, valid_bits=valid_bits, fired=fired, passed=passed,
                                 word=word, label=label))


def split(value, count):
    return [(value >> (16 * (count - 1 - j))) & 0xFFFF for j in range(count)]


def expected_words(record, sequence, orbit):
    values = record["values"]
    # word 1 is read as the labelled bunch ID, the same as in the decision word
    words = [0xA000, record["label"]]
    words += split(orbit, 2)
    words += [record["word"], 0x003F]
    words += split(sequence, 2)
    words += split(record["bits"], 5)
    words += split(record["valid_bits"], 5)
    words += split(record["fired"], 2)
    words += split(record["passed"], 2)
    words += values[0:7]
    words += [values[21], (values[7] << 8) | values[8], (values[22] << 8) | values[23]]
    return words


@pytest.fixture(scope="module")
def run():
    dut = rig.unit(source_enable=0x3F, accept_latency=LATENCY, label_offset=LABEL_OFFSET,
                   conditions=CONDITIONS, channels=CHANNELS)
    stream = rig.Stream(dut)
    expected = Expected()
    frames = []
    while stream.crossing < ACCEPTS[-1] + 300:
        calo, muons, pileup = payloads(stream.crossing)
        expected.add(stream.crossing)
        result = stream.step(calo=calo, muons=muons, pileup=pileup, accept=stream.crossing in ACCEPTS)
        frames.extend(result.frames)
    return stream, expected, frames


def test_one_frame_per_accept_in_order(run):
    _, _, frames = run
    assert len(frames) == len(ACCEPTS)
    assert [frame.sequence for frame in frames] == list(range(len(ACCEPTS)))
    assert all(len(frame.words) == 32 for frame in frames)


def test_decisions_match_hand_model(run):
    stream, expected, _ = run
    for crossing in range(ACCEPTS[-1]):
        decision = stream.results[crossing].decision
        record = expected.records[crossing]
        assert (decision.conditions, decision.condition_valid) == (record["bits"], record["valid_bits"]), crossing
        assert (decision.fired, decision.passed, decision.word) == (record["fired"], record["passed"], record["word"]), crossing


def test_frame_words(run):
    stream, expected, frames = run
    for sequence, (accept, frame) in enumerate(zip(ACCEPTS, frames)):
        crossing = accept - LATENCY
        orbit = stream.results[crossing].decision.orbit
        assert orbit == crossing // ORBIT
        assert list(frame.words) == expected_words(expected.records[crossing], sequence, orbit), accept


def test_frame_marker_and_orbit_words(run):
    _, _, frames = run
    for frame in frames:
        assert frame.words[0] >> 12 == 0xA
        assert frame.words[0] & 0x0FFF == 0
    assert (frames[-1].words[2], frames[-1].words[3]) == (0, 1)


def test_frame_bytes_most_significant_first(run):
    _, _, frames = run
    for frame in frames:
        data = frame.to_bytes()
        assert len(data) == 64
        assert data == b"".join(word.to_bytes(2, "big") for word in frame.words)
        assert data[0] == 0xA0


def test_frame_words_function(run):
    stream, _, frames = run
    for frame in frames:
        assert list(model.frame_words(frame.sequence, frame.decision)) == list(frame.words)


def test_empty_frame_after_core_reset():
    dut = rig.unit(source_enable=0x3F)
    stream = rig.Stream(dut)
    frames = []
    for crossing in range(60):
        frames.extend(stream.step(calo=oracle.calo_payload(electron=(0, 9)), accept=crossing == 50).frames)
    rig.write_ok(dut, 0x0002, 0x0001)
    crossing = 60
    while len(frames) < 2 and crossing < 400:
        result = dut.evaluate(frames=None, accept=crossing == 70)
        frames.extend(result.frames)
        crossing += 1
    assert len(frames) == 2
    normal, empty = frames
    assert normal.words[0] == 0xA000 and normal.sequence == 0
    assert empty.words[0] == 0xA800
    assert empty.words[6:8] == [0, 1]
    assert empty.words[1:6] == [0] * 5
    assert empty.words[8:] == [0] * 24
    assert empty.empty
    assert rig.read_ok(dut, 0x0011) == 1


def test_sequence_survives_core_reset():
    dut = rig.unit(source_enable=0x3F)
    sequences = []
    for crossing in range(1500):
        if crossing == 700:
            rig.write_ok(dut, 0x0002, 0x0001)
        accept = crossing % 97 == 0 and crossing > 0
        sequences.extend(frame.sequence for frame in dut.evaluate(frames=None, accept=accept).frames)
    assert sequences == list(range(len(sequences)))
    assert len(sequences) == 15


def test_accept_before_a_reset_loses_its_record():
    dut = rig.unit(source_enable=0x3F)
    stream = rig.Stream(dut)
    frames = []
    for crossing in range(60):
        frames.extend(stream.step(calo=oracle.calo_payload(electron=(0, 9)), accept=crossing in (57, 59)).frames)
    frames.extend(dut.evaluate(frames=None, reset=True).frames)
    assert [frame.sequence for frame in frames] == [0, 1]
    kept, cut = frames
    assert kept.words[0] == 0xA000 and kept.decision is not None
    assert cut.words == model.frame_words(1, None) and cut.empty
    assert dut.frames_empty == 1
