import oracle
import rig


ORBIT = oracle.ORBIT
RATE_WINDOW_NUMBER = 0x0010
GREATER, LESS, EQUAL = 0, 1, 2

CONDITIONS = {
    0: (2, GREATER, 0),
    1: (0, GREATER, 128),
    2: (1, GREATER, 128),
    3: (22, EQUAL, 5),
    4: (50, EQUAL, 0),
    5: (22, LESS, 200),
    79: (2, GREATER, 0),
}
CHANNELS = {
    0: {"conditions": [0]},
    1: {"conditions": [0], "ratio": 0x7FFFFFFF},
    31: {"conditions": [1]},
}


def rate(dut, counter):
    return rig.read32(dut, 0x2000 + 2 * counter)


def inputs(crossing):
    bunch_count = crossing % ORBIT
    orbit = crossing // ORBIT
    # electron only at the last crossing of odd orbits, photon only at the first of even ones
    electron = 200 if bunch_count == ORBIT - 1 and orbit % 2 else 0
    photon = 200 if bunch_count == 0 and orbit % 2 == 0 else 0
    calo = oracle.calo_payload(electron=(0, electron), photon=(0, photon), hadron=(0, 1))
    missing = (5,) if bunch_count == 100 else ()
    return {"calo": calo, "pileup": oracle.pileup_payload(mult=9), "missing": missing}


def run_windows(window, orbits, counters):
    dut = rig.unit(source_enable=0x3F, rate_window=window, conditions=CONDITIONS, channels=CHANNELS)
    stream = rig.Stream(dut)
    snapshots = []
    number = rig.read_ok(dut, RATE_WINDOW_NUMBER)
    while stream.crossing < orbits * ORBIT:
        stream.step(**inputs(stream.crossing))
        latest = rig.read_ok(dut, RATE_WINDOW_NUMBER)
        if latest != number:
            assert latest == (number + 1) & 0xFFFF
            number = latest
            snapshots.append((stream.crossing, [rate(dut, i) for i in counters]))
    return snapshots


def test_single_orbit_windows():
    counters = [0, 1, 2, 3, 4, 5, 79, 80, 81, 111, 90]
    snapshots = run_windows(1, 5, counters)
    assert len(snapshots) >= 3
    for crossing, counts in snapshots[1:]:
        closed = crossing // ORBIT - 1
        expected = [ORBIT, closed % 2, 1 - closed % 2, 0, 0, ORBIT - 1, ORBIT, ORBIT, ORBIT // 2, closed % 2, 0]
        assert counts == expected, closed


def test_snapshot_taken_at_orbit_boundary():
    snapshots = run_windows(1, 4, [0])
    for crossing, _ in snapshots:
        assert crossing % ORBIT in range(0, 40), crossing


def test_multi_orbit_window_counts_every_crossing():
    counters = [0, 80, 81, 5]
    snapshots = run_windows(3, 10, counters)
    assert len(snapshots) >= 2
    for _, counts in snapshots[1:]:
        assert counts == [3 * ORBIT, 3 * ORBIT, 3 * ORBIT // 2, 3 * (ORBIT - 1)]


def test_counts_hold_between_boundaries():
    dut = rig.unit(source_enable=0x3F, rate_window=1, conditions=CONDITIONS, channels=CHANNELS)
    stream = rig.Stream(dut)
    stream.run_to(ORBIT + 500, calo=oracle.calo_payload(hadron=(0, 1)))
    first = rate(dut, 0)
    stream.run_to(2 * ORBIT - 1, calo=oracle.calo_payload(hadron=(0, 1)))
    assert rate(dut, 0) == first == ORBIT
