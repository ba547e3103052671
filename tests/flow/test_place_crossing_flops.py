from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
SCRIPT = REPO / "flow" / "place_crossing_flops.py"

TOGGLE = "core.output_lanes.aligner.sclk_toggle_TRELLIS_FF_Q"
FALL = "core.output_lanes.aligner.fall_sample_TRELLIS_FF_Q"
RISE = "core.output_lanes.aligner.rise_sample_TRELLIS_FF_Q"
REQUEST = "core.receive.source[%d].link.source_reset_request_TRELLIS_FF_Q"
MARKER_SOURCE = "crossing.sample_rise_TRELLIS_FF_Q"
MARKER_FALL = "crossing.marker_fall_TRELLIS_FF_Q"


class Loc:
    def __init__(self, x, y):
        self.x, self.y = x, y


class Ref:
    def __init__(self, cell, port):
        self.cell, self.port = cell, port


class Net:
    def __init__(self, driver=None):
        self.driver = driver or Ref(None, "")
        self.users = []


class Port:
    def __init__(self, net):
        self.net = net


class Ports(dict):
    """Iterates as nextpnr's port map does, in (name, port) pairs."""

    def __iter__(self):
        return iter(list(self.items()))


class Cell:
    def __init__(self, name, kind):
        self.name, self.type, self.bel = name, kind, None
        self.ports = Ports()


class Context:
    """The part of nextpnr's Python context that the script uses: one slice of one flop and one
    LUT per tile, every site legal."""

    def __init__(self, size=40):
        self.types = {}
        for x in range(size):
            for y in range(size):
                self.types["X%d/Y%d/SLICEA.FF0" % (x, y)] = "TRELLIS_FF"
                self.types["X%d/Y%d/SLICEA.K0" % (x, y)] = "TRELLIS_COMB"
        self.bound = {}
        self.cells = []

    def add(self, name, kind, x, y, site=None):
        cell = Cell(name, kind)
        self.cells.append((name, cell))
        site = site or "SLICEA." + ("FF0" if kind == "TRELLIS_FF" else "K0")
        self.bindBel("X%d/Y%d/%s" % (x, y, site), cell, None)
        return cell

    def getBels(self):
        return list(self.types)

    def getBelType(self, bel):
        return self.types[bel]

    def getBelLocation(self, bel):
        x, y = bel.split("/")[:2]
        return Loc(int(x[1:]), int(y[1:]))

    def checkBelAvail(self, bel):
        return bel not in self.bound

    def bindBel(self, bel, cell, strength):
        assert bel not in self.bound
        self.bound[bel] = cell
        cell.bel = bel

    def unbindBel(self, bel):
        del self.bound[bel].bel
        self.bound[bel].bel = None
        del self.bound[bel]

    def isBelLocationValid(self, bel, explain):
        return True


def design(requests=6):
    context = Context()
    toggle = context.add(TOGGLE, "TRELLIS_FF", 2, 30)
    for name, y in ((FALL, 5), (RISE, 29)):
        cell = context.add(name, "TRELLIS_FF", 2, y)
        cell.ports["Q"] = Port(Net())
    toggle.ports["Q"] = Port(Net())
    context.add(MARKER_SOURCE, "TRELLIS_FF", 3, 20)
    context.add(MARKER_FALL, "TRELLIS_FF", 36, 20)
    for s in range(requests):
        lut = context.add("request_lut_%d" % s, "TRELLIS_COMB", 30, 10 + s)
        request = context.add(REQUEST % s, "TRELLIS_FF", 30, 10 + s)
        request.ports["DI"] = Port(Net(Ref(lut, "F")))
        cleared = Net()
        for k in range(3):
            flop = context.add("hold_%d_%d" % (s, k), "TRELLIS_FF", 3 + k, 10 + s)
            cleared.users.append(Ref(flop, "LSR"))
        request.ports["Q"] = Port(cleared)
    lane_design(context)
    return context


LANE_PINS = (("dec_lane_p[0]$tr_io", 20, 4), ("dec_lane_p[1]$tr_io", 25, 4), ("dec_clk_p$tr_io", 31, 1))


def lane_design(context, registers=True):
    """Each pin's gearing cell, its data inputs driven by lane registers placed 25 columns away."""
    for pin, y, width in LANE_PINS:
        context.add(pin, "TRELLIS_IO", 0, y, "PIOA")
        gearing = context.add(pin.replace("$tr_io", "$tr_io$IOL"), "IOLOGIC", 0, y, "IOLOGICA")
        gearing.ports["CLK"] = Port(Net())
        for bit in range(width):
            net = Net()
            if registers:
                flop = context.add("%s_register_%d" % (pin, bit), "TRELLIS_FF", 25, y + bit)
                flop.ports["Q"] = Port(net)
                net.driver = Ref(flop, "Q")
            gearing.ports["TXDATA%d" % bit] = Port(net)


def run(context):
    exec(compile(SCRIPT.read_text(), str(SCRIPT), "exec"), {"ctx": context, "STRENGTH_WEAK": None})


def test_samplers_and_requests_move_next_to_their_targets(capsys):
    context = design()
    run(context)
    cells = dict(context.cells)
    fall = context.getBelLocation(cells[FALL].bel)
    assert abs(fall.x - 2) + abs(fall.y - 30) == 1
    for s in range(6):
        request = cells[REQUEST % s]
        lut = cells["request_lut_%d" % s]
        place = context.getBelLocation(request.bel)
        assert abs(place.x - 4) + abs(place.y - (10 + s)) <= 2
        assert lut.bel == request.bel.replace(".FF", ".K")
    assert "fall_sample_TRELLIS_FF_Q moved 24 tiles towards the toggle" in capsys.readouterr().out


def test_missing_request_fails():
    with pytest.raises(SystemExit, match="expected six source reset requests, found 5"):
        run(design(requests=5))


def test_missing_sampler_fails():
    context = design()
    context.cells = [(name, cell) for name, cell in context.cells if name != RISE]
    with pytest.raises(SystemExit, match="expected the probe toggle and two samplers"):
        run(context)


def test_request_that_clears_nothing_fails():
    context = design()
    dict(context.cells)[REQUEST % 2].ports["Q"].net.users = []
    with pytest.raises(SystemExit, match="clears no flop"):
        run(context)


def test_lane_registers_move_next_to_their_gearing_cells(capsys):
    context = design()
    run(context)
    cells = dict(context.cells)
    for pin, y, width in LANE_PINS:
        for bit in range(width):
            place = context.getBelLocation(cells["%s_register_%d" % (pin, bit)].bel)
            assert abs(place.x) + abs(place.y - y) <= 3
    assert "dec_clk_p$tr_io_register_0 moved 25 tiles towards dec_clk_p$tr_io" in capsys.readouterr().out


def test_gearing_cell_without_lane_register_fails():
    context = design()
    gearing = dict(context.cells)["dec_lane_p[1]$tr_io$IOL"]
    for name in list(gearing.ports.keys()):
        if name.startswith("TXDATA"):
            gearing.ports[name] = Port(Net())
    with pytest.raises(SystemExit, match=r"no lane register found for \['dec_lane_p\[1\]\$tr_io'\]"):
        run(context)


def test_missing_clock_pin_fails():
    context = design()
    context.cells = [(name, cell) for name, cell in context.cells if not name.startswith("dec_clk_p")]
    with pytest.raises(SystemExit, match="expected the dec_lane and dec_clk pins"):
        run(context)


def test_lane_register_left_unplaced_fails():
    context = design()
    flop = dict(context.cells)["dec_lane_p[0]$tr_io_register_2"]
    context.unbindBel(flop.bel)
    with pytest.raises(SystemExit, match="dec_lane_p\\[0\\]\\$tr_io_register_2 is not placed"):
        run(context)


def test_marker_fall_flop_moves_next_to_the_sample_flop(capsys):
    context = design()
    run(context)
    cells = dict(context.cells)
    place = context.getBelLocation(cells[MARKER_FALL].bel)
    assert abs(place.x - 3) + abs(place.y - 20) == 1
    assert "marker_fall_TRELLIS_FF_Q moved 32 tiles towards crossing.sample_rise" in capsys.readouterr().out


def test_missing_marker_flop_fails():
    context = design()
    context.cells = [(name, cell) for name, cell in context.cells if name != MARKER_FALL]
    with pytest.raises(SystemExit, match="expected the marker flops"):
        run(context)


def crowded_toggle(radius):
    """The falling-edge sampler at X30/Y39 and every free site within radius tiles of the toggle
    at X2/Y30 taken."""
    context = design()
    cells = dict(context.cells)
    context.unbindBel(cells[FALL].bel)
    context.bindBel("X30/Y39/SLICEA.FF0", cells[FALL], None)
    for bel in list(context.types):
        place = context.getBelLocation(bel)
        if abs(place.x - 2) + abs(place.y - 30) <= radius and bel not in context.bound:
            context.bound[bel] = "blocked"
    return context, cells


def test_sampler_moves_beyond_twelve_tiles_when_the_near_sites_are_taken(capsys):
    """Every site within 20 tiles of the toggle is taken, so the sampler goes to the first free
    site beyond, nearer than where it was."""
    context, cells = crowded_toggle(20)
    run(context)
    place = context.getBelLocation(cells[FALL].bel)
    assert abs(place.x - 2) + abs(place.y - 30) == 21


def test_toggle_moves_to_a_falling_edge_sampler_that_cannot_reach_it(capsys):
    """Every free site nearer the toggle than the falling-edge sampler is taken, so the sampler
    stays and the toggle, then the rising-edge sampler, go to it."""
    context, cells = crowded_toggle(36)
    run(context)
    toggle = context.getBelLocation(cells[TOGGLE].bel)
    rise = context.getBelLocation(cells[RISE].bel)
    assert abs(toggle.x - 30) + abs(toggle.y - 39) <= 2
    assert abs(rise.x - toggle.x) + abs(rise.y - toggle.y) <= 2
    assert "sclk_toggle_TRELLIS_FF_Q moved" in capsys.readouterr().out
