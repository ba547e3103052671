# nextpnr runs this before placement, with ctx bound to the design.
#
# The static placer's solver does not see regions. Its strict legaliser then searches for each
# confined cell from the solver's position outward, and a cell far from its region takes many
# rings of random tries and rips up other cells on the way. The regions below are therefore
# drawn over the part of the die where the free placement already puts each unit, and kept
# below about two thirds full.
import os
import re

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF")
GRID_X, GRID_Y = 126, 95


def capacity(box):
    sites = {"TRELLIS_COMB": 0, "TRELLIS_FF": 0, "DP16KD": 0}
    tiles, rows = set(), set()
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in sites:
            continue
        location = ctx.getBelLocation(bel)
        if box[0] <= location.x <= box[2] and box[1] <= location.y <= box[3]:
            sites[kind] += 1
            if kind == "TRELLIS_COMB":
                tiles.add((location.x, location.y))
            elif kind == "DP16KD":
                rows.add(location.y)
    return sites, len(tiles), sorted(rows)


def is_carry(cell):
    for key, value in cell.params:       # the bindings iterate only in a loop, not a comprehension
        if key == "MODE" and "CCU2" in str(value):
            return True
    return False


def confine(region, box, members, limit):
    sites, tiles, ram_rows = capacity(box)
    luts = sum(1 for cell in members if cell.type == "TRELLIS_COMB")
    flops = sum(1 for cell in members if cell.type == "TRELLIS_FF")
    carry = sum(1 for cell in members if cell.type == "TRELLIS_COMB" and is_carry(cell))
    lut_fill = luts / max(sites["TRELLIS_COMB"], 1)
    flop_fill = flops / max(sites["TRELLIS_FF"], 1)
    print("decision_regions: %s X%d..%d Y%d..%d, %d PLC tiles, block RAM rows %s, "
          "%d LUTs of %d (%.0f%%, %d in carry chains), %d flip-flops of %d (%.0f%%)"
          % (region, box[0], box[2], box[1], box[3], tiles, ram_rows, luts, sites["TRELLIS_COMB"],
             100 * lut_fill, carry, flops, sites["TRELLIS_FF"], 100 * flop_fill))
    if max(lut_fill, flop_fill) > limit:
        raise SystemExit("decision_regions: %s is %.0f%% full, above the %.0f%% allowed"
                         % (region, 100 * max(lut_fill, flop_fill), 100 * limit))
    ctx.createRectangularRegion(region, *box)
    for cell in members:
        ctx.constrainCellToRegion(cell.name, region)


def select(pattern, types=LOGIC):
    expression = re.compile(pattern)
    members = []
    for name, cell in ctx.cells:
        if cell.type in types and expression.match(name):
            members.append(cell)
    if not members:
        raise SystemExit("decision_regions: no cells match %s" % pattern)
    return members


def chain_positions(units):
    """Settings chain flops whose output loads a cell of the given units."""
    positions = []
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF" or not name.startswith("core.control.chains.link["):
            continue
        port = cell.ports["Q"]
        if port.net is None:
            raise SystemExit("decision_regions: %s has no output net" % name)
        for user in port.net.users:
            if user.cell.name.startswith(units):
                positions.append(cell)
                break
    if not positions:
        raise SystemExit("decision_regions: no chain position loads %s" % (units,))
    return positions


# OLD DECISION BAND
# DECISION_BAND=1 keeps the band of commit 281bd87, for comparison only. Its strict legalisation
# does not end in the usual time.
if os.environ.get("DECISION_BAND", "0") == "1":
    units = ("core.decision.matrix.", "core.decision.prescalers.")
    members = select(r"^core\.decision\.(matrix|prescalers)\.") + chain_positions(units)
    confine("decision_band", (1, 1, 98, 33), members, 1.0)


# DECISION PATH REGIONS
# Preparation at the bottom, the condition array in the middle and the matrix with the
# prescalers above it, under the readout at the top banks. The condition array and the
# preparation stay clear of the deserializer bands at the sides.
REGIONS = [
    ("preparation", (17, 75, 109, 93), r"^core\.decision\.(preparation|compound)\."),
    ("conditions", (17, 35, 109, 74), r"^core\.decision\.(conditions\.|condition_out)"),
    ("matrix", (2, 14, 124, 33), r"^core\.decision\.(matrix|prescalers)\."),
]

# Receive paths, less the deserializers that receive_regions.py already confines, and the
# readout, so that neither of them takes sites in the condition array's region.
KEEP_OUT = [
    ("receive_left", (1, 23, 16, 93), r"^core\.receive\.source\[[01]\]\.(link|memory)\."),
    ("receive_right", (110, 23, 125, 93), r"^core\.receive\.source\[[2-5]\]\.(link|memory)\."),
    ("readout", (2, 2, 124, 21), r"^(core\.(frames|derandomizer|rates|record_part)\.|memory\.|ethernet\.)"),
]

if os.environ.get("DECISION_REGIONS", "0") == "1":
    if os.environ.get("DECISION_BAND", "0") == "1":
        raise SystemExit("decision_regions: DECISION_BAND and DECISION_REGIONS exclude each other")
    if os.environ.get("DECISION_KEEP_OUT", "1") == "1":
        REGIONS += KEEP_OUT
    for region, box, pattern in REGIONS:
        confine(region, box, select(pattern), 0.7)
