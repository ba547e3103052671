# Keeps each source's deserializer next to its pins, and on grade 7 the two parity flops together.
# nextpnr runs this before placement, with ctx bound to the design.
import os
import re

SOURCES = ["calo", "muon0", "muon1", "muon2", "muon3", "pileup"]
DEPTH = 16                               # columns inward from the pins, deserializer
MARGIN = 6                               # rows beyond the outer pins, deserializer
GRID_X, GRID_Y = 126, 95


def bel_location(cell):
    for key, value in cell.attrs:
        if key == "BEL":
            return tuple(int(number) for number in re.match(r"X(\d+)/Y(\d+)/", value).groups())
    return None


# PARITY FLOPS
# The crossing parity has 2.08 ns from its sample edge to the nearest 80 MHz edge, so on grade 7
# its flop and the decision-clock flop that takes it go to two neighbouring logic tiles of one row.
# nextpnr finds no legal placement with both in one tile. The grade follows from the crossing PLL,
# which enables CLKOS3 only for the decision clock.
PLL_NAME = "crossing.pll"
PARITY_FLOPS = {"launch": r"^crossing\.decision_clock\.crossing_parity_TRELLIS_FF",
                "capture": r"^crossing\.decision_clock\.parity_now_TRELLIS_FF"}
CROSSING_PIN = "xing_clk_p$tr_io"

# The cell maps of the Python bindings cannot be iterated inside a comprehension, only in a loop.
pll = None
crossing_pin = None
parity = {role: [] for role in PARITY_FLOPS}
for name, cell in ctx.cells:
    if name == PLL_NAME and cell.type == "EHXPLLL":
        pll = cell
    elif name == CROSSING_PIN:
        crossing_pin = cell
    for role, pattern in PARITY_FLOPS.items():
        if cell.type == "TRELLIS_FF" and re.match(pattern, name):
            parity[role].append(name)

if pll is None:
    raise SystemExit("receive_regions: no EHXPLLL named " + PLL_NAME)
try:
    grade7 = str(pll.params["CLKOS3_ENABLE"]) == "ENABLED"
except KeyError:
    grade7 = False

# PARITY_PLACEMENT=0 leaves the two flops to the placer, and the crossing check then judges
# their routed delay.
place_parity = os.environ.get("PARITY_PLACEMENT", "1") != "0"

if grade7 and place_parity:
    for role, names in parity.items():
        if len(names) != 1:
            raise SystemExit("receive_regions: grade 7 needs one %s parity flop, found %s" % (role, names))
    anchor = bel_location(crossing_pin) if crossing_pin is not None else None
    if anchor is None:
        raise SystemExit("receive_regions: %s has no pin" % CROSSING_PIN)

    # Pair of logic tiles nearest to the crossing clock pin. Binding the two flops to fixed
    # sites instead made the refinement placer fail an assertion on one seed.
    tiles = set()
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_FF":
            location = ctx.getBelLocation(bel)
            tiles.add((location.x, location.y))
    pairs = [(x, y) for x, y in tiles if (x + 1, y) in tiles]
    x, y = min(pairs, key=lambda xy: (abs(xy[0] - anchor[0]) + abs(xy[1] - anchor[1]), xy))
    ctx.createRectangularRegion("crossing_parity", x, y, x + 1, y)
    for names in parity.values():
        ctx.constrainCellToRegion(names[0], "crossing_parity")
    print("receive_regions: crossing_parity %s and %s in X%d..%d Y%d"
          % (parity["launch"][0], parity["capture"][0], x, x + 1, y))
elif not grade7 and any(parity.values()):
    raise SystemExit("receive_regions: parity flops without the decision clock: %s" % parity)


# SOURCE BANDS
# The out-of-context crossing harness has no source pins and sets RECEIVE_BANDS=0.
if os.environ.get("RECEIVE_BANDS", "1") == "0":
    SOURCES = []

corners = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_IO":
        continue
    source = name.split("_")[0]
    if source not in SOURCES:
        continue
    location = bel_location(cell)
    if location is None:
        raise SystemExit("receive_regions: %s has no pin" % name)
    corners.setdefault(source, []).append(location)

if sorted(corners) != sorted(SOURCES):
    raise SystemExit("receive_regions: pins missing for %s" % sorted(set(SOURCES) - set(corners)))


def band(source, depth, margin):
    xs = [x for x, _ in corners[source]]
    ys = [y for _, y in corners[source]]
    if min(xs) == 0:
        x0, x1 = 1, depth
    elif max(xs) == GRID_X:
        x0, x1 = GRID_X - depth, GRID_X - 1
    else:
        raise SystemExit("receive_regions: %s is not on a side bank" % source)
    return x0, max(min(ys) - margin, 1), x1, min(max(ys) + margin, GRID_Y - 1)


def confine(region, box, prefix, types):
    ctx.createRectangularRegion(region, *box)
    count = 0
    for name, cell in ctx.cells:
        if name.startswith(prefix) and cell.type in types:
            ctx.constrainCellToRegion(name, region)
            count += 1
    if count == 0:
        raise SystemExit("receive_regions: no cells under " + prefix)
    print("receive_regions: %s %d cells in X%d..%d Y%d..%d" % (region, count, box[0], box[2], box[1], box[3]))


# Only the source-clock logic is confined. With the link checkers and alignment memories
# in bands as well, most seeds did not route.
for index, source in enumerate(SOURCES):
    prefix = "core.receive.source[%d]." % index
    confine("deserializer_" + source, band(source, DEPTH, MARGIN), prefix + "deserializer.",
            ("TRELLIS_COMB", "TRELLIS_FF"))


# With SOURCE_MEMORY_BANDS=1 the block RAMs of each source's injection and spy memories stay
# on the side of its pins, in the three block RAM rows beside the deserializer bands, which
# leaves the middle of those rows to the crossbar.
SIDE_BOX = {"left": (1, 40, 45, 88), "right": (80, 40, GRID_X - 1, 88)}

if os.environ.get("SOURCE_MEMORY_BANDS", "0") == "1":
    for index, source in enumerate(SOURCES):
        side = "left" if band(source, DEPTH, MARGIN)[0] == 1 else "right"
        confine("memories_" + source, SIDE_BOX[side], "core.memories.source[%d]." % index,
                ("DP16KD",))
