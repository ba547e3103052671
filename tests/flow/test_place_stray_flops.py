from pathlib import Path

import pytest

from test_place_crossing_flops import Context, Net, Port, Ref

REPO = Path(__file__).resolve().parents[2]
SCRIPT = REPO / "flow" / "place_stray_flops.py"


def flop(context, name, x, y, clock):
    cell = context.add(name, "TRELLIS_FF", x, y)
    cell.params = {}
    cell.ports["CLK"] = Port(clock)
    return cell


def named(name, driver=None):
    net = Net(driver)
    net.name = name
    return net


def design(other_clock=False, carry=False):
    """A flop at X35/Y35 whose three loads and the LUT feeding it are around X3/Y3."""
    context = Context()
    clock = named("clk_core")
    slow = named("clk_tx")
    lut = context.add("stray_lut", "TRELLIS_COMB", 35, 35)
    lut.params = {"MODE": "CCU2" if carry else "LOGIC"}
    source = flop(context, "source", 3, 4, clock)
    source.ports["Q"] = Port(named("source_q", Ref(source, "Q")))
    source.ports["Q"].net.users.append(Ref(lut, "A"))
    lut.ports["A"] = source.ports["Q"]
    stray = flop(context, "stray", 35, 35, clock)
    stray.ports["DI"] = Port(named("stray_d", Ref(lut, "F")))
    lut.ports["F"] = stray.ports["DI"]
    out = named("stray_q", Ref(stray, "Q"))
    stray.ports["Q"] = Port(out)
    for k, (x, y) in enumerate(((2, 2), (3, 2), (2, 3))):
        load = flop(context, "load_%d" % k, x, y, slow if other_clock and k == 0 else clock)
        load.ports["M"] = Port(out)
        out.users.append(Ref(load, "M"))
    return context


@pytest.fixture(autouse=True)
def every_clock(monkeypatch):
    monkeypatch.delenv("STRAY_CLOCKS", raising=False)


def run(context):
    exec(compile(SCRIPT.read_text(), str(SCRIPT), "exec"), {"ctx": context, "STRENGTH_WEAK": None})


def test_stray_flop_moves_with_its_lut_next_to_its_nets(capsys):
    context = design()
    run(context)
    cells = dict(context.cells)
    place = context.getBelLocation(cells["stray"].bel)
    assert abs(place.x - 3) + abs(place.y - 3) <= 2
    assert cells["stray_lut"].bel == cells["stray"].bel.replace(".FF", ".K")
    out = capsys.readouterr().out
    assert "2 flops beyond 24 tiles of their nets, 1 moved" in out
    assert "source was" not in out   # its LUT moved away with the first move


def test_flop_beside_another_clock_stays():
    context = design(other_clock=True)
    run(context)
    assert dict(context.cells)["stray"].bel == "X35/Y35/SLICEA.FF0"


def test_flop_fed_from_a_carry_chain_stays():
    context = design(carry=True)
    run(context)
    assert dict(context.cells)["stray"].bel == "X35/Y35/SLICEA.FF0"


def test_unplaced_flop_fails():
    context = design()
    cell = dict(context.cells)["stray"]
    context.unbindBel(cell.bel)
    with pytest.raises(SystemExit, match="stray is not placed"):
        run(context)


def test_only_the_named_clocks_move(capsys, monkeypatch):
    monkeypatch.setenv("STRAY_CLOCKS", "clk_tx rgmii_rxc")
    context = design()
    run(context)
    cells = dict(context.cells)
    place = context.getBelLocation(cells["stray"].bel)
    assert (place.x, place.y) == (35, 35)
    assert "0 flops beyond 24 tiles of their nets, 0 moved" in capsys.readouterr().out
    monkeypatch.setenv("STRAY_CLOCKS", "clk_core")
    run(design())
    assert "2 flops beyond 24 tiles of their nets, 1 moved" in capsys.readouterr().out


def copy_design(x, y):
    """A core-clock flop at (x, y) fed straight from a core flop at X3/Y4, its three loads around
    X3/Y3."""
    context = Context()
    clock = named("clk_core")
    source = flop(context, "source", 3, 4, clock)
    copy = flop(context, "copy", x, y, clock)
    source.ports["Q"] = Port(named("source_q", Ref(source, "Q")))
    source.ports["Q"].net.users.append(Ref(copy, "M"))
    copy.ports["M"] = source.ports["Q"]
    out = named("copy_q", Ref(copy, "Q"))
    copy.ports["Q"] = Port(out)
    for k, (lx, ly) in enumerate(((2, 2), (3, 2), (2, 3))):
        lut = context.add("load_%d" % k, "TRELLIS_COMB", lx, ly)
        lut.params = {"MODE": "LOGIC"}
        lut.ports["A"] = Port(out)
        out.users.append(Ref(lut, "A"))
    return context


def test_far_register_copy_of_another_clock_moves(capsys, monkeypatch):
    monkeypatch.setenv("STRAY_CLOCKS", "clk_tx rgmii_rxc")
    context = copy_design(35, 35)
    run(context)
    place = context.getBelLocation(dict(context.cells)["copy"].bel)
    assert abs(place.x - 3) + abs(place.y - 3) <= 2
    out = capsys.readouterr().out
    assert "1 flops beyond 24 tiles of their nets, 1 moved" in out
    assert "1 of them register copies or isolated flops of other clocks beyond 40 tiles" in out


@pytest.mark.parametrize("x, y, copies", [(20, 20, "1"), (35, 35, "0")])
def test_register_copy_stays_within_forty_tiles_or_without_stray_copies(monkeypatch, x, y, copies):
    monkeypatch.setenv("STRAY_CLOCKS", "clk_tx rgmii_rxc")
    monkeypatch.setenv("STRAY_COPIES", copies)
    context = copy_design(x, y)
    run(context)
    assert dict(context.cells)["copy"].bel == "X%d/Y%d/SLICEA.FF0" % (x, y)


def test_flop_behind_a_lut_of_another_clock_stays_beyond_forty_tiles(monkeypatch):
    monkeypatch.setenv("STRAY_CLOCKS", "clk_tx rgmii_rxc")
    context = design()
    run(context)
    assert dict(context.cells)["stray"].bel == "X35/Y35/SLICEA.FF0"


def isolated_design(x, y):
    """A core-clock flop at (x, y) fed on M from a LUT at X3/Y4, its one load at X4/Y3."""
    context = Context()
    clock = named("clk_core")
    lut = context.add("mux", "TRELLIS_COMB", 3, 4)
    lut.params = {"MODE": "LOGIC"}
    stray = flop(context, "stray", x, y, clock)
    stray.ports["M"] = Port(named("mux_out", Ref(lut, "OFX")))
    stray.ports["M"].net.users.append(Ref(stray, "M"))
    out = named("stray_q", Ref(stray, "Q"))
    stray.ports["Q"] = Port(out)
    load = context.add("load", "TRELLIS_COMB", 4, 3)
    load.params = {"MODE": "LOGIC"}
    load.ports["A"] = Port(out)
    out.users.append(Ref(load, "A"))
    return context


def test_isolated_flop_of_another_clock_moves(monkeypatch):
    monkeypatch.setenv("STRAY_CLOCKS", "clk_tx rgmii_rxc")
    context = isolated_design(35, 35)
    run(context)
    place = context.getBelLocation(dict(context.cells)["stray"].bel)
    assert abs(place.x - 3) + abs(place.y - 3) <= 2


def test_flop_of_another_clock_near_one_of_its_cells_stays(monkeypatch):
    monkeypatch.setenv("STRAY_CLOCKS", "clk_tx rgmii_rxc")
    context = isolated_design(35, 35)
    cells = dict(context.cells)
    context.unbindBel(cells["load"].bel)
    context.bindBel("X34/Y34/SLICEA.K0", cells["load"], None)
    run(context)
    assert dict(context.cells)["stray"].bel == "X35/Y35/SLICEA.FF0"


def test_isolated_flop_fed_from_an_io_cell_moves(monkeypatch):
    monkeypatch.setenv("STRAY_CLOCKS", "clk_tx rgmii_rxc")
    context = isolated_design(35, 35)
    cells = dict(context.cells)
    cells["mux"].type = "IOLOGIC"
    run(context)
    place = context.getBelLocation(cells["stray"].bel)
    assert abs(place.x - 3) + abs(place.y - 3) <= 2


def test_flop_fed_from_an_io_cell_within_forty_tiles_stays():
    """Every clock may move here, and the flop is 28 tiles from its nets."""
    context = isolated_design(30, 5)
    cells = dict(context.cells)
    cells["mux"].type = "IOLOGIC"
    run(context)
    assert cells["stray"].bel == "X30/Y5/SLICEA.FF0"
