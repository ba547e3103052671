import oracle
import rig


ORBIT = oracle.ORBIT
COMMIT, SRC_CONFIG = 0x0004, 0x0100
MEM_CONTROL, MEM_SELECT, MEM_ADDRESS, MEM_DATA = 0x3000, 0x3001, 0x3002, 0x3003
SPY = 0x10
CALO_INJECTED = oracle.calo_payload(electron=(3, 77), sum_et=1234)
CALO_SENT = oracle.calo_payload(electron=(1, 9))


def select(dut, source, crossing, word=0, spy=False):
    rig.write_ok(dut, MEM_SELECT, source | (SPY if spy else 0))
    rig.write_ok(dut, MEM_ADDRESS, word << 12 | crossing)


def load(dut, source, crossing, frame):
    select(dut, source, crossing)
    for word in range(8):
        rig.write_ok(dut, MEM_DATA, frame >> 16 * word & 0xFFFF)


def read_crossing(dut, source, crossing, spy=False):
    select(dut, source, crossing, spy=spy)
    return [rig.read_ok(dut, MEM_DATA) for _ in range(8)]


def injecting_unit(source=0, frames=None):
    dut = rig.unit(source_enable=0x3F, conditions={0: (0, 0, 50)}, channels={0: {"conditions": [0]}})
    stream = rig.Stream(dut)
    stream.run_to(1000, calo=CALO_SENT)
    for crossing, frame in (frames or {}).items():
        load(dut, source, crossing, frame)
    rig.write_ok(dut, SRC_CONFIG + 16 * source, 0x0102)
    rig.write_ok(dut, COMMIT, 1)
    return stream


# WINDOW

def test_words_above_the_frame_read_zero():
    dut = rig.unit()
    load(dut, 1, 5, (1 << 128) - 1)
    assert read_crossing(dut, 1, 5) == [0xFFFF, 0xFFFF, 0x000F, 0, 0, 0, 0, 0]
    load(dut, 0, 6, (1 << 128) - 1)
    assert read_crossing(dut, 0, 6) == [0xFFFF] * 6 + [0, 0]
    load(dut, 5, 7, (1 << 128) - 1)
    assert read_crossing(dut, 5, 7) == [0xFFFF, 0x00FF] + [0] * 6


def test_address_steps_through_all_eight_words():
    dut = rig.unit()
    select(dut, 2, 9, word=5)
    for expected in (0x6009, 0x7009, 0x000A, 0x100A):
        rig.write_ok(dut, MEM_DATA, 0x1234)
        assert rig.read_ok(dut, MEM_ADDRESS) == expected
    select(dut, 3, 2047, word=6)
    rig.read_ok(dut, MEM_DATA)
    rig.read_ok(dut, MEM_DATA)
    assert rig.read_ok(dut, MEM_ADDRESS) == 0x0000


def test_memories_are_separate():
    dut = rig.unit()
    for source in range(6):
        load(dut, source, 100, 0x111 * (source + 1))
    for source in range(6):
        assert read_crossing(dut, source, 100)[0] == 0x111 * (source + 1)
        assert read_crossing(dut, source, 100, spy=True) == [0] * 8


# REFUSALS

def refused_write(dut, address, data):
    assert dut.write(address, data) is False


def refused_read(dut, address):
    assert dut.read(address) == (0xDEAD, False)


def test_spy_memory_is_read_only():
    dut = rig.unit()
    select(dut, 4, 12, word=2, spy=True)
    refused_write(dut, MEM_DATA, 0x5555)
    assert rig.read_ok(dut, MEM_ADDRESS) == 0x200C
    assert rig.read_ok(dut, MEM_DATA) == 0
    assert rig.read_ok(dut, MEM_ADDRESS) == 0x300C


def test_sources_six_and_seven_are_refused():
    dut = rig.unit()
    for value in (6, 7, 6 | SPY, 7 | SPY):
        select(dut, value & 7, 3, spy=bool(value & SPY))
        refused_write(dut, MEM_DATA, 1)
        refused_read(dut, MEM_DATA)
        assert rig.read_ok(dut, MEM_ADDRESS) == 3
        assert rig.read_ok(dut, MEM_SELECT) == value


def test_injection_memory_refused_while_its_source_injects():
    stream = injecting_unit(source=5)
    dut = stream.dut
    select(dut, 5, 40)
    # Pending commit: the memory is still free
    rig.write_ok(dut, MEM_DATA, 0x00AB)
    stream.run_to(ORBIT + 1, calo=CALO_SENT)
    select(dut, 5, 40)
    refused_read(dut, MEM_DATA)
    refused_write(dut, MEM_DATA, 0x00CD)
    assert rig.read_ok(dut, MEM_ADDRESS) == 40
    assert read_crossing(dut, 4, 40) == [0] * 8


def test_spy_read_and_arm_refused_while_armed_or_running():
    dut = rig.unit(source_enable=0x3F)
    stream = rig.Stream(dut)
    stream.run_to(100)
    assert rig.read_ok(dut, MEM_CONTROL) == 0
    rig.write_ok(dut, MEM_CONTROL, 1)
    select(dut, 0, 0, spy=True)
    for end in (ORBIT - 1, ORBIT + 1, ORBIT + 2047):
        stream.run_to(end)
        assert rig.read_ok(dut, MEM_CONTROL) == 1
        refused_read(dut, MEM_DATA)
        refused_write(dut, MEM_CONTROL, 1)
        assert rig.read_ok(dut, MEM_ADDRESS) == 0
    stream.run_to(ORBIT + 2048)
    assert rig.read_ok(dut, MEM_CONTROL) == 2
    rig.read_ok(dut, MEM_DATA)


# INJECTION

def test_injected_frames_replace_the_source():
    frames = {bc: oracle.make_frame(0, CALO_INJECTED, 0) ^ 0xFFF for bc in range(4)}
    stream = injecting_unit(frames=frames)
    stream.run_to(ORBIT + 4, calo=CALO_SENT)
    before = stream.results[ORBIT - 1].decision
    assert before.values[0] == 9 and before.injected == 0
    for bc in range(4):
        decision = stream.results[ORBIT + bc].decision
        assert decision.values[0] == 77 and decision.values[5] == 1234
        assert decision.injected == 1 and decision.source_valid == 0x3F
        assert decision.fired & 1 and decision.word & 0x9 == 0x9


def test_injected_frames_bypass_crc_and_bunch_id():
    frames = {bc: oracle.make_frame(0, CALO_INJECTED, bc) for bc in range(2048)}
    stream = injecting_unit(frames={0: frames[0], 1: frames[1]})
    stream.run_to(ORBIT, calo=CALO_SENT)
    dut = stream.dut
    # A frame from a different bunch and a missing frame are both replaced
    wrong = oracle.make_frame(0, CALO_SENT, 5)
    result = dut.evaluate(frames=[wrong] + [oracle.make_frame(s, 0, 0) for s in range(1, 6)])
    assert result.capture_valid & 1 and result.decision.values[0] == 77
    result = dut.evaluate(frames=[None] + [oracle.make_frame(s, 0, 1) for s in range(1, 6)])
    assert result.capture_valid & 1 and result.decision.injected & 1


def test_injection_address_wraps_at_2048():
    frames = {bc: oracle.make_frame(0, oracle.calo_payload(electron=(0, bc + 1)), 0) for bc in (0, 1)}
    stream = injecting_unit(frames=frames)
    stream.run_to(2 * ORBIT, calo=CALO_SENT)
    assert stream.results[ORBIT + 2048].decision.values[0] == 1
    assert stream.results[ORBIT + 2049].decision.values[0] == 2
    assert stream.results[ORBIT + 2050].decision.values[0] == 0


def test_adopting_crossing_reads_the_row_of_the_count_before():
    dut = rig.unit(source_enable=0x3F, bcr_preset=100)
    stream = rig.Stream(dut)
    stream.run_to(1000, calo=CALO_SENT)
    for bc in (20, 100, 101):
        load(dut, 0, bc, oracle.make_frame(0, oracle.calo_payload(electron=(0, bc + 1)), 0))
    rig.write_ok(dut, SRC_CONFIG, 0x0102)
    rig.write_ok(dut, COMMIT, 1)
    stream.run_to(ORBIT + 20, calo=CALO_SENT)
    rig.write_ok(dut, 0x0002, 0x0002)
    live = [oracle.make_frame(s, 0, 20) for s in range(6)]
    adopting = dut.evaluate(frames=live, bcr=True)
    after = dut.evaluate(frames=live)
    assert adopting.bunch_count == 100 and adopting.decision.bunch_count == 100
    assert adopting.decision.values[0] == 21
    assert after.bunch_count == 101 and after.decision.values[0] == 102


# SPY

def spy_run(arm_at, end, inject=None, missing_at=()):
    dut = rig.unit(source_enable=0x3F)
    stream = rig.Stream(dut)
    while stream.crossing < end:
        if stream.crossing == arm_at:
            rig.write_ok(dut, MEM_CONTROL, 1)
        bc = stream.bunch_count
        calo = oracle.calo_payload(electron=(bc >> 8 & 0xF, bc & 0xFF), sum_et=stream.crossing & 0x3FFF)
        muons = [oracle.muon_payload((bc & 0xFF, q)) for q in range(4)]
        stream.step(calo=calo, muons=muons, pileup=bc & 0xFF,
                    missing=(2,) if stream.crossing in missing_at else ())
    return stream


def test_spy_captures_2048_crossings_from_the_next_orbit_start():
    stream = spy_run(arm_at=200, end=ORBIT + 2100, missing_at=(ORBIT + 3,))
    dut = stream.dut
    assert rig.read_ok(dut, MEM_CONTROL) == 2
    for row in (0, 3, 1000, 2047):
        crossing = ORBIT + row
        bc = crossing % ORBIT
        calo = oracle.calo_payload(electron=(bc >> 8 & 0xF, bc & 0xFF), sum_et=crossing & 0x3FFF)
        words = read_crossing(dut, 0, row, spy=True)
        frame = calo << 12
        assert words[:6] == [frame >> 16 * w & 0xFFFF for w in range(6)]
        assert words[6:] == [0, 1]
        muon = read_crossing(dut, 2, row, spy=True)
        if row == 3:
            assert muon == [0] * 8
        else:
            assert muon[:3] == [(oracle.muon_payload((bc & 0xFF, 1)) << 12) >> 16 * w & 0xFFFF
                                for w in range(3)]
            assert muon[7] == 1
    # Crossings after the capture are not written
    assert stream.results[ORBIT + 2048].decision is not None
    assert read_crossing(dut, 5, 0, spy=True)[0] == 0


def test_spy_flags_injected_sources():
    stream = injecting_unit(source=5, frames={0: 0xFFFFFF, 1: oracle.make_frame(5, 0x0AB, 0)})
    dut = stream.dut
    stream.run_to(ORBIT + 20, calo=CALO_SENT)
    rig.write_ok(dut, MEM_CONTROL, 1)
    stream.run_to(2 * ORBIT + 2048, calo=CALO_SENT)
    assert read_crossing(dut, 5, 0, spy=True) == [0xF000, 0x00FF, 0, 0, 0, 0, 0, 3]
    assert read_crossing(dut, 5, 1, spy=True)[:2] == [0xB000, 0x000A]
    assert read_crossing(dut, 0, 1, spy=True)[7] == 1


# CORE RESET

def test_core_reset_clears_window_keeps_contents_and_cancels_capture():
    stream = spy_run(arm_at=100, end=ORBIT + 10)
    dut = stream.dut
    rig.write_ok(dut, 0x0002, 0x0001)
    refused_read(dut, MEM_SELECT)
    refused_write(dut, MEM_SELECT, 1)
    dut.evaluate(frames=None)
    dut.evaluate(frames=None)
    assert rig.read_ok(dut, MEM_SELECT) == 0
    assert rig.read_ok(dut, MEM_ADDRESS) == 0
    assert rig.read_ok(dut, MEM_CONTROL) == 0
    spy = read_crossing(dut, 0, 5, spy=True)
    assert spy[7] == 1 and spy[0] == (oracle.calo_payload(electron=(0, 5)) << 12) & 0xFFFF
    assert read_crossing(dut, 0, 10, spy=True) == [0] * 8
    for _ in range(3000):
        dut.evaluate(frames=None)
    assert rig.read_ok(dut, MEM_CONTROL) == 0


def test_injection_contents_survive_a_core_reset():
    dut = rig.unit()
    load(dut, 3, 77, 0x123456789)
    rig.write_ok(dut, MEM_ADDRESS, 0x2001)
    rig.write_ok(dut, 0x0002, 0x0001)
    dut.evaluate(frames=None)
    dut.evaluate(frames=None)
    assert rig.read_ok(dut, MEM_ADDRESS) == 0
    assert read_crossing(dut, 3, 77)[:3] == [0x6789, 0x2345, 0x0001]
