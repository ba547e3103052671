# Keeps each source's deserializer next to its pins.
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


# WORD CLOCK PROBE
# With WORD_PROBE_REGION=1 the toggle on the divided output clock and its two samplers go to two
# neighbouring logic tiles beside the decision clock pin, so the toggle reaches them well inside
# the 2 ns that the crossing check allows. Left to the placer they were 2.2 to 2.7 ns apart. The
# static placer's strict legaliser failed on all eight seeds of commit 357e705, the first runs with
# this region, so it is off by default until a run shows whether the region was the cause.
if os.environ.get("WORD_PROBE_REGION", "0") == "1":
    PROBE_FLOPS = r"^core\.output_lanes\.aligner\.(sclk_toggle|fall_sample|rise_sample)"
    OUTPUT_PIN = "dec_clk_p$tr_io"

    probe = []
    output_pin = None
    for name, cell in ctx.cells:
        if name == OUTPUT_PIN:
            output_pin = cell
        elif cell.type == "TRELLIS_FF" and re.match(PROBE_FLOPS, name):
            probe.append(name)

    if len(probe) != 3:
        raise SystemExit("receive_regions: expected three word clock probe flops, found %s" % probe)
    anchor = bel_location(output_pin) if output_pin is not None else None
    if anchor is None:
        raise SystemExit("receive_regions: %s has no pin" % OUTPUT_PIN)

    tiles = set()
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_FF":
            location = ctx.getBelLocation(bel)
            tiles.add((location.x, location.y))
    pairs = [(x, y) for x, y in tiles if (x + 1, y) in tiles]
    x, y = min(pairs, key=lambda xy: (abs(xy[0] - anchor[0]) + abs(xy[1] - anchor[1]), xy))
    ctx.createRectangularRegion("word_clock_probe", x, y, x + 1, y)
    for name in probe:
        ctx.constrainCellToRegion(name, "word_clock_probe")
    print("receive_regions: word_clock_probe %d flops in X%d..%d Y%d" % (len(probe), x, x + 1, y))
