# Keeps each source's deserializer next to its pins.
# nextpnr runs this before placement, with ctx bound to the design.
import re

SOURCES = ["calo", "muon0", "muon1", "muon2", "muon3", "pileup"]
DEPTH = 16                               # columns inward from the pins
MARGIN = 6                               # rows beyond the outer pins
GRID_X, GRID_Y = 126, 95

corners = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_IO":
        continue
    source = name.split("_")[0]
    if source not in SOURCES:
        continue
    bel = None
    for key, value in cell.attrs:
        if key == "BEL":
            bel = value
    if bel is None:
        raise SystemExit("receive_regions: %s has no pin" % name)
    x, y = (int(value) for value in re.match(r"X(\d+)/Y(\d+)/", bel).groups())
    corners.setdefault(source, []).append((x, y))

if sorted(corners) != sorted(SOURCES):
    raise SystemExit("receive_regions: pins missing for %s" % sorted(set(SOURCES) - set(corners)))

constrained = 0
for index, source in enumerate(SOURCES):
    xs = [x for x, _ in corners[source]]
    ys = [y for _, y in corners[source]]
    if min(xs) == 0:
        x0, x1 = 1, DEPTH
    elif max(xs) == GRID_X:
        x0, x1 = GRID_X - DEPTH, GRID_X - 1
    else:
        raise SystemExit("receive_regions: %s is not on a side bank" % source)
    y0, y1 = max(min(ys) - MARGIN, 1), min(max(ys) + MARGIN, GRID_Y - 1)
    region = "receive_" + source
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    prefix = "core.receive.source[%d].deserializer." % index
    count = 0
    for name, cell in ctx.cells:
        if name.startswith(prefix) and cell.type in ("TRELLIS_COMB", "TRELLIS_FF"):
            ctx.constrainCellToRegion(name, region)
            count += 1
    if count == 0:
        raise SystemExit("receive_regions: no cells under " + prefix)
    print("receive_regions: %s %d cells in X%d..%d Y%d..%d" % (source, count, x0, x1, y0, y1))
    constrained += count
