import json

import model
import oracle
from model import generate


FULL_RATIO = 0xFFFFFFFF
ALL_VALID = (True,) * 6


def settings(conditions=None, compounds=None, channels=None, sources=None, **registers):
    data = model.Settings().to_dict()
    for c, (field, comparison, threshold) in (conditions or {}).items():
        data["conditions"][c] = {"field": field, "comparison": comparison, "threshold": threshold}
    for g, (a, b, op) in (compounds or {}).items():
        data["compounds"][g] = {"a": a, "b": b, "op": op}
    for k, channel in (channels or {}).items():
        entry = {"enable": True, "forced": False, "timing": False,
                 "conditions": [], "invert": [], "ratio": FULL_RATIO}
        entry.update(channel)
        entry["conditions"] = sorted(entry["conditions"])
        entry["invert"] = sorted(entry["invert"])
        data["channels"][k] = entry
    for s, source in (sources or {}).items():
        data["sources"][s].update(source)
    data.update(registers)
    return model.Settings(data)


def unit(active=None, **kwargs):
    if active is None:
        active = settings(**kwargs)
    return model.DecisionUnit(active, ready=True)


def decide(dut, calo=0, muons=(0, 0, 0, 0), pileup=0, source_valid=ALL_VALID, bunch_count=0, valid=True):
    payloads = [calo, *muons, pileup]
    return dut.decide(payloads, list(source_valid), bunch_count=bunch_count, valid=valid)


class Stream:
    def __init__(self, dut):
        self.dut = dut
        self.crossing = 0
        self.results = []

    @property
    def bunch_count(self):
        return self.crossing % oracle.ORBIT

    def step(self, calo=0, muons=(0, 0, 0, 0), pileup=0, accept=False, missing=()):
        bunch_id = self.bunch_count & 0xF
        payloads = [calo, *muons, pileup]
        frames = [None if s in missing else oracle.make_frame(s, payloads[s], bunch_id) for s in range(6)]
        result = self.dut.evaluate(frames=frames, accept=accept)
        # The checks below assume the ready unit counts from BC 0 and decides each crossing in the same call
        assert result.bunch_count == self.bunch_count, "stream out of step with the unit's bunch count"
        assert result.decision is not None and result.decision.bunch_count == self.bunch_count
        self.crossing += 1
        self.results.append(result)
        return result

    def run_to(self, crossing, **inputs):
        while self.crossing < crossing:
            self.step(**inputs)


def write_ok(dut, address, data):
    assert dut.write(address, data) is True, hex(address)


def read_ok(dut, address):
    data, ok = dut.read(address)
    assert ok, hex(address)
    return data


def read32(dut, low_address, high_address=None):
    low = read_ok(dut, low_address)
    high = read_ok(dut, low_address + 1 if high_address is None else high_address)
    return (high << 16) | low


def generate_case(tmp_path, case):
    """Write a case file, run the generator on it and return compare_from, the bus lines and
    the expected decision lines."""
    tmp_path.mkdir(exist_ok=True)
    path = tmp_path / "case.json"
    path.write_text(json.dumps(case))
    generate.generate(str(path), str(tmp_path / "out"))
    read = lambda name: (tmp_path / "out" / name).read_text().splitlines()
    compare_from = int(next(line for line in read("setup.txt") if line.startswith("compare_from")).split()[1])
    return compare_from, read("bus.txt"), [line.split() for line in read("expected.txt")]
