import pytest

import oracle
import rig
from model import generate
from test_generate_runt import run


STATUS, CONTROL = 0x0003, 0x0002
THROTTLE, CORE_OUT_OF_RESET = 0x0020, 0x0002


def running_unit():
    stream = rig.Stream(rig.unit(source_enable=0x3F))
    stream.run_to(500)
    return stream.dut


def status_reads(bus):
    return [line.split() for line in bus if line.split()[1:3] == ["R", "0003"]]


def test_status_shows_the_throttle_through_a_core_reset():
    dut = running_unit()
    assert rig.read_ok(dut, STATUS) & (THROTTLE | CORE_OUT_OF_RESET) == CORE_OUT_OF_RESET
    for _ in range(300):
        dut.evaluate(frames=None, reset=True)
        assert rig.read_ok(dut, STATUS) & (THROTTLE | CORE_OUT_OF_RESET) == THROTTLE
    dut.evaluate(frames=None)
    assert rig.read_ok(dut, STATUS) & (THROTTLE | CORE_OUT_OF_RESET) == CORE_OUT_OF_RESET


def test_status_shows_the_throttle_after_a_control_core_reset():
    dut = running_unit()
    rig.write_ok(dut, CONTROL, 0x0001)
    dut.evaluate(frames=[oracle.make_frame(s, 0, 0) for s in range(6)])
    assert rig.read_ok(dut, STATUS) & (THROTTLE | CORE_OUT_OF_RESET) == THROTTLE


def test_status_reads_inside_a_core_reset_and_a_clock_stop_expect_the_throttle(tmp_path):
    read = {"read": "0x0003", "mask": "0x0022"}
    events = [{"type": "core_reset", "after": 1500, "during": [read]},
              {"type": "clock_stop", "after": 11000, "crossings": 400, "during": [read]}]
    _, bus, _ = run(tmp_path, events, crossings=32000)
    inside = [fields for fields in status_reads(bus) if fields[4] == "0022"]
    assert len(inside) == 2
    assert all(int(fields[3], 16) & 0x22 == 0x20 for fields in inside)


def test_throttle_read_where_the_core_may_be_leaving_reset_is_refused(tmp_path):
    reset = {"type": "core_reset", "after": 1500, "then": [{"read": "0x0003", "mask": "0x0020"}]}
    with pytest.raises(generate.CaseError, match="may be leaving reset"):
        run(tmp_path, [reset])
