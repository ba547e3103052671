from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
SCRIPT = REPO / "flow" / "pull_shadow_masks.py"

SHADOW = "core.control.shadow.channel[%d].mask[0].enable_TRELLIS_FF_Q"
ACTIVE = "core.decision.matrix.channel_settings[%d].enable_bits_TRELLIS_FF_Q"


class Loc:
    def __init__(self, x, y):
        self.x, self.y = x, y


class Net:
    def __init__(self):
        self.users = []


class User:
    def __init__(self, cell):
        self.cell = cell


class Port:
    def __init__(self, net):
        self.net = net


class Cell:
    def __init__(self, name, kind="TRELLIS_FF"):
        self.name = name
        self.type = kind
        self.bel = None
        self.ports = {"Q": Port(Net())}


class Context:
    """The part of nextpnr's Python context that the script uses, on a grid of one-site tiles.
    A site is legal unless its tile is in `illegal`."""

    def __init__(self, width, height, illegal=()):
        self.bels = {"X%d/Y%d/FF" % (x, y): Loc(x, y) for x in range(width) for y in range(height)}
        self.bound = {}
        self.illegal = set(illegal)
        self.cells = []

    def add(self, name, x, y):
        cell = Cell(name)
        self.cells.append((name, cell))
        if x is not None:
            self.bindBel("X%d/Y%d/FF" % (x, y), cell, None)
        return cell

    def getBels(self):
        return list(self.bels)

    def getBelType(self, bel):
        return "TRELLIS_FF"

    def getBelLocation(self, bel):
        return self.bels[bel]

    def checkBelAvail(self, bel):
        return bel not in self.bound

    def bindBel(self, bel, cell, strength):
        assert bel not in self.bound and cell.bel is None
        self.bound[bel] = cell
        cell.bel = bel

    def unbindBel(self, bel):
        self.bound.pop(bel).bel = None

    def isBelLocationValid(self, bel, explain):
        location = self.bels[bel]
        return (location.x, location.y) not in self.illegal


def pair(ctx, channel, shadow_xy, active_xy):
    shadow = ctx.add(SHADOW % channel, *shadow_xy)
    active = ctx.add(ACTIVE % channel, *active_xy)
    shadow.ports["Q"].net.users.append(User(active))
    return shadow, active


def run(ctx):
    exec(compile(SCRIPT.read_text(), str(SCRIPT), "exec"), {"ctx": ctx, "STRENGTH_WEAK": None})


def test_register_moves_next_to_its_active_bit(capsys):
    ctx = Context(30, 30)
    shadow, _ = pair(ctx, 0, (25, 25), (5, 5))
    run(ctx)
    location = ctx.getBelLocation(shadow.bel)
    assert abs(location.x - 5) + abs(location.y - 5) == 1
    assert "1 moved, distance to the active bit 40 tiles before, 1 after" in capsys.readouterr().out


def test_illegal_sites_are_skipped():
    ctx = Context(30, 30, illegal={(4, 5), (5, 4), (5, 6), (6, 5)})
    shadow, _ = pair(ctx, 0, (25, 25), (5, 5))
    run(ctx)
    location = ctx.getBelLocation(shadow.bel)
    assert abs(location.x - 5) + abs(location.y - 5) == 2


def test_register_stays_without_a_closer_legal_site(capsys):
    ctx = Context(30, 30, illegal={(x, y) for x in range(30) for y in range(30) if (x, y) != (25, 25)})
    shadow, _ = pair(ctx, 0, (25, 25), (5, 5))
    run(ctx)
    assert shadow.bel == "X25/Y25/FF"
    assert "0 moved" in capsys.readouterr().out


def test_register_already_close_is_left_alone():
    ctx = Context(30, 30)
    shadow, _ = pair(ctx, 0, (6, 5), (5, 5))
    run(ctx)
    assert shadow.bel == "X6/Y5/FF"


def test_no_shadow_registers_fail():
    ctx = Context(5, 5)
    ctx.add(ACTIVE % 0, 1, 1)
    with pytest.raises(SystemExit, match="no shadow mask registers"):
        run(ctx)


def test_unplaced_register_fails():
    ctx = Context(5, 5)
    pair(ctx, 0, (None, None), (1, 1))
    with pytest.raises(SystemExit, match="is not placed"):
        run(ctx)


def test_register_without_its_active_bit_fails():
    ctx = Context(5, 5)
    ctx.add(SHADOW % 0, 1, 1)
    with pytest.raises(SystemExit, match="loads 0 active registers"):
        run(ctx)
