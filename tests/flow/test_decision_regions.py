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
        self.params = []
        self.ports = {"Q": Port(Net([User(cell) for cell in loads]))}


class Location:
    def __init__(self, x, y):
        self.x, self.y = x, y


class Context:
    """The part of nextpnr's Python context that the script uses, with one LUT and one flip-flop
    site in every tile of the grid."""

    def __init__(self, cells):
        self.cells = [(cell.name, cell) for cell in cells]
        self.regions = {}
        self.members = {}
        self.bels = [(kind, x, y) for x in range(127) for y in range(96) for kind in ("TRELLIS_COMB", "TRELLIS_FF")]

    def getBels(self):
        return self.bels

    def getBelType(self, bel):
        return bel[0]

    def getBelLocation(self, bel):
        return Location(bel[1], bel[2])

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        assert region in self.regions
        self.members[cell] = region


def run(cells, band="1", regions="0", keep_out="1"):
    context = Context(cells)
    settings = {"DECISION_BAND": band, "DECISION_REGIONS": regions, "DECISION_KEEP_OUT": keep_out}
    os.environ.update(settings)
    try:
        exec(compile(SCRIPT.read_text(), str(SCRIPT), "exec"), {"ctx": context})
    finally:
        for name in settings:
            del os.environ[name]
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
    with pytest.raises(SystemExit, match="no chain position loads"):
        run(cells)


def test_no_matrix_fails():
    with pytest.raises(SystemExit, match="no cells match"):
        run([Cell("core.control.chains.link[1].bits_TRELLIS_FF_Q", "TRELLIS_FF")])


def test_unconnected_chain_position_fails():
    cells = design()
    cells[4].ports["Q"].net = None
    with pytest.raises(SystemExit, match="has no output net"):
        run(cells)


def floorplan():
    cells = design()
    for name in ("core.decision.preparation.field_TRELLIS_FF_Q", "core.decision.compound.sum_LUT4_Z",
                 "core.decision.condition_out_TRELLIS_FF_Q", "core.receive.source[1].link.state_TRELLIS_FF_Q",
                 "core.receive.source[4].memory.read_TRELLIS_FF_Q", "core.frames.level_TRELLIS_FF_Q",
                 "ethernet.transmitter.crc_LUT4_Z"):
        cells.append(Cell(name, "TRELLIS_FF" if name.endswith("FF_Q") else "TRELLIS_COMB"))
    return cells


def test_regions_hold_the_decision_path_receive_paths_and_readout():
    context = run(floorplan(), band="0", regions="1")
    members = context.members
    assert members["core.decision.preparation.field_TRELLIS_FF_Q"] == "preparation"
    assert members["core.decision.compound.sum_LUT4_Z"] == "preparation"
    assert members["core.decision.conditions.condition[2].threshold_TRELLIS_FF_Q"] == "conditions"
    assert members["core.decision.condition_out_TRELLIS_FF_Q"] == "conditions"
    assert members["core.decision.matrix.partial_next_LUT4_Z"] == "matrix"
    assert members["core.receive.source[1].link.state_TRELLIS_FF_Q"] == "receive_left"
    assert members["core.receive.source[4].memory.read_TRELLIS_FF_Q"] == "receive_right"
    assert members["ethernet.transmitter.crc_LUT4_Z"] == "readout"
    assert "core.control.chains.link[200].bits_TRELLIS_FF_Q" not in members
    conditions, readout = context.regions["conditions"], context.regions["readout"]
    assert readout[3] < conditions[1] and context.regions["preparation"][1] > conditions[3]
    assert context.regions["matrix"][3] < conditions[1]


def test_keep_out_regions_can_be_left_out():
    context = run(floorplan(), band="0", regions="1", keep_out="0")
    assert sorted(context.regions) == ["conditions", "matrix", "preparation"]


def test_region_pattern_that_matches_nothing_fails():
    cells = [cell for cell in floorplan() if not cell.name.startswith("ethernet.")]
    cells = [cell for cell in cells if not cell.name.startswith("core.frames.")]
    with pytest.raises(SystemExit, match="no cells match"):
        run(cells, band="0", regions="1")


def test_overfull_region_fails():
    cells = floorplan() + [Cell("core.decision.compound.wide_%d_LUT4_Z" % index, "TRELLIS_COMB") for index in range(1300)]
    with pytest.raises(SystemExit, match="preparation is 7[0-9]% full"):
        run(cells, band="0", regions="1")


def test_band_and_regions_exclude_each_other():
    with pytest.raises(SystemExit, match="exclude each other"):
        run(floorplan(), band="1", regions="1")
