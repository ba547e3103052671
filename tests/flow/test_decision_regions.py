import os
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
SCRIPT = REPO / "flow" / "decision_regions.py"


class Net:
    def __init__(self, users):
        self.users = users


class Port:
    def __init__(self, net):
        self.net = net


class User:
    def __init__(self, cell):
        self.cell = cell


class Cell:
    def __init__(self, name, kind, loads=()):
        self.name = name
        self.type = kind
        self.ports = {"Q": Port(Net([User(cell) for cell in loads]))}


class Context:
    """The part of nextpnr's Python context that the script uses."""

    def __init__(self, cells):
        self.cells = [(cell.name, cell) for cell in cells]
        self.regions = {}
        self.members = {}

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        assert region in self.regions
        self.members[cell] = region


def run(cells, band="1"):
    context = Context(cells)
    os.environ["DECISION_BAND"] = band
    try:
        exec(compile(SCRIPT.read_text(), str(SCRIPT), "exec"), {"ctx": context})
    finally:
        del os.environ["DECISION_BAND"]
    return context


def design():
    active = Cell("core.decision.matrix.channel_settings[0].enable_bits_TRELLIS_FF_Q", "TRELLIS_FF")
    ratio = Cell("core.decision.prescalers.channel[3].ratio_TRELLIS_FF_Q", "TRELLIS_FF")
    threshold = Cell("core.decision.conditions.condition[2].threshold_TRELLIS_FF_Q", "TRELLIS_FF")
    return [
        active, ratio, threshold,
        Cell("core.decision.matrix.partial_next_LUT4_Z", "TRELLIS_COMB"),
        Cell("core.control.chains.link[200].bits_TRELLIS_FF_Q", "TRELLIS_FF", [active]),
        Cell("core.control.chains.link[470].bits_TRELLIS_FF_Q", "TRELLIS_FF", [ratio]),
        Cell("core.control.chains.link[20].bits_TRELLIS_FF_Q", "TRELLIS_FF", [threshold]),
        Cell("core.decision.matrix.ram", "DP16KD"),
    ]


def test_band_holds_matrix_prescalers_and_their_chain_positions():
    context = run(design())
    assert sorted(context.members) == sorted([
        "core.decision.matrix.channel_settings[0].enable_bits_TRELLIS_FF_Q",
        "core.decision.prescalers.channel[3].ratio_TRELLIS_FF_Q",
        "core.decision.matrix.partial_next_LUT4_Z",
        "core.control.chains.link[200].bits_TRELLIS_FF_Q",
        "core.control.chains.link[470].bits_TRELLIS_FF_Q",
    ])
    assert context.regions["decision_band"] == (1, 1, 98, 33)


def test_band_can_be_left_out():
    assert run(design(), band="0").members == {}


def test_no_chain_position_fails():
    cells = [cell for cell in design() if "chains" not in cell.name]
    with pytest.raises(SystemExit, match="0 chain positions"):
        run(cells)


def test_no_matrix_fails():
    with pytest.raises(SystemExit, match="0 matrix and prescaler cells"):
        run([Cell("core.control.chains.link[1].bits_TRELLIS_FF_Q", "TRELLIS_FF")])


def test_unconnected_chain_position_fails():
    cells = design()
    cells[4].ports["Q"].net = None
    with pytest.raises(SystemExit, match="has no output net"):
        run(cells)
