# Moves flip-flops that placement left far from the logic they connect to, after placement and
# before routing. nextpnr runs this before flow/place_crossing_flops.py, which then moves the
# flops of the bounded crossings to their targets.
#
# The static placer's legaliser puts some flops in free sites of distant slices. On grade-8 seed 2
# of commit 47ac25a a transmitter flop sat 117 tiles from its three loads in a slice of the
# condition selectors (clk_tx at 124.77 MHz against 125), on grade-7 seed 2 another one 6.59 ns
# of route from its LUT (118.43 MHz), and a slice bus copy 6.27 ns from a condition (-0.41 ns).
# Run on the saved placement of grade-8 seed 2, this moved 1,317 of 1,654 such flops.
# A flop more than MIN_SPAN tiles from the median of the cells on its nets moves, with the LUT of
# its DI input, to the free legal site nearest that median, and only if that gains at least
# MIN_GAIN tiles. Nets with more than FANOUT users and clock nets are left out, and so are flops
# beside I/O, fed by a block RAM, confined, or beside a flop of another clock.
#
# STRAY_CLOCKS names the clock nets whose flops may move, all of them when it is empty. Moving the
# core-clock flops of multi-level cones without the LUTs ahead of them lengthened the core paths
# of every seed of commit 9d736a6, so the flow gives only the readout clocks here.
#
# A register copy, a flop fed straight from another flop of its clock, has no cone ahead of it, so
# on any clock it moves when it is more than COPY_SPAN tiles from the median of its nets. On seed 1
# of commit a6e29fb the legaliser left a slice bus copy at X120/Y2, 116 tiles from the flop that
# feeds it and 6.62 ns of route from the condition select that it drives (110.44 MHz against 120).
# A flop with no LUT in its own slice that lies more than COPY_SPAN tiles from every cell on its
# nets moves as well. On seed 4 of commit 5f7bb8a a rate counter flop fed from a wide multiplexer
# sat at X17/Y2, 101 tiles from that multiplexer and 5.61 ns of route (113.38 MHz). Such a flop
# moves even beside I/O: on seed 1 the RGMII receive data register sat at X3/Y50, 88 columns from
# its IDDRX1F and 5.86 ns of route (rgmii_rxc 109.82 MHz against 125).
# STRAY_COPIES=0 leaves both out.
import os
import re

RADIUS = 24
MIN_SPAN = 24
MIN_GAIN = 12
COPY_SPAN = 40
COPIES = os.environ.get("STRAY_COPIES", "1") == "1"
FANOUT = 40
CONFINED = re.compile(r"^core\.receive\.source\[\d\]\.deserializer\.")
FIXED_TYPES = ("TRELLIS_IO", "DCCA", "EHXPLLL", "CLKDIVF", "ECLKSYNCB")
CLOCKS = os.environ.get("STRAY_CLOCKS", "").split()

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        location = ctx.getBelLocation(bel)
        sites.setdefault((location.x, location.y), []).append(bel)

ring = sorted(((dx, dy) for dx in range(-RADIUS, RADIUS + 1) for dy in range(-RADIUS, RADIUS + 1)
               if abs(dx) + abs(dy) <= RADIUS), key=lambda d: (abs(d[0]) + abs(d[1]), d))


def location_of(cell):
    if not cell.bel:
        raise SystemExit("place_stray_flops: %s is not placed" % cell.name)
    return ctx.getBelLocation(cell.bel)


def lut_of(cell):
    """(movable, LUT): the LUT that feeds the flop's DI input must share its slice. A flop fed
    from a carry chain, a wide multiplexer or a RAM cell is not movable."""
    port = cell.ports["DI"] if "DI" in cell.ports else None
    if port is None or port.net is None or port.net.driver.cell is None:
        return True, None
    driver = port.net.driver.cell
    if driver.type != "TRELLIS_COMB" or str(port.net.driver.port) != "F":
        return False, None
    mode = str(driver.params["MODE"]) if "MODE" in driver.params else "LOGIC"
    if mode != "LOGIC" or "F1" in driver.ports and driver.ports["F1"].net is not None:
        return False, None
    for name in ("OFX", "FXA", "FXB"):
        if name in driver.ports and driver.ports[name].net is not None:
            return False, None
    return True, driver


def neighbours(cell, skip):
    """Locations of the other cells on the cell's narrow nets."""
    points = []
    for net, users in narrow_nets(cell):
        ends = users + ([net.driver.cell] if net.driver.cell is not None else [])
        for other in ends:
            if other is None or other.name == cell.name or other.name in skip or not other.bel:
                continue
            location = ctx.getBelLocation(other.bel)
            points.append((location.x, location.y))
    return points


def move_near(cell, lut, x, y):
    old_bel = cell.bel
    old_lut_bel = lut.bel if lut is not None else None
    old = ctx.getBelLocation(old_bel)
    span = abs(old.x - x) + abs(old.y - y)
    for dx, dy in ring:
        if span - abs(dx) - abs(dy) < MIN_GAIN:
            break
        for bel in sites.get((x + dx, y + dy), []):
            lut_bel = bel.replace(".FF", ".K") if lut is not None else None
            if not ctx.checkBelAvail(bel) or (lut_bel is not None and not ctx.checkBelAvail(lut_bel)):
                continue
            ctx.unbindBel(old_bel)
            ctx.bindBel(bel, cell, STRENGTH_WEAK)
            if lut is not None:
                ctx.unbindBel(old_lut_bel)
                ctx.bindBel(lut_bel, lut, STRENGTH_WEAK)
            if ctx.isBelLocationValid(bel, False) and (lut is None or ctx.isBelLocationValid(lut_bel, False)):
                return span - abs(dx) - abs(dy)
            ctx.unbindBel(bel)
            ctx.bindBel(old_bel, cell, STRENGTH_WEAK)
            if lut is not None:
                ctx.unbindBel(lut_bel)
                ctx.bindBel(old_lut_bel, lut, STRENGTH_WEAK)
    return 0


def register_copy(cell, clock):
    """True if the flop's data input, DI or M, comes straight from a flop of the same clock."""
    for name in ("DI", "M"):
        port = cell.ports[name] if name in cell.ports else None
        if port is None or port.net is None:
            continue
        driver = port.net.driver.cell
        return (driver is not None and driver.type == "TRELLIS_FF" and str(port.net.driver.port) == "Q"
                and clock_of(driver) == clock)
    return False


def isolated(cell):
    """True if the flop has a driven data input and every other cell on its narrow nets lies more
    than COPY_SPAN tiles away."""
    driven = False
    for name in ("DI", "M"):
        port = cell.ports[name] if name in cell.ports else None
        if port is not None and port.net is not None and port.net.driver.cell is not None:
            driven = True
    if not driven:
        return False
    points = neighbours(cell, set())
    here = location_of(cell)
    return bool(points) and min(abs(here.x - x) + abs(here.y - y) for x, y in points) > COPY_SPAN


def clock_of(cell):
    """Clock net and edge; a flop on the other edge counts as another clock."""
    port = cell.ports["CLK"] if "CLK" in cell.ports else None
    if port is None or port.net is None:
        return None
    edge = str(cell.params["CLKMUX"]) if "CLKMUX" in cell.params else "CLK"
    return (port.net.name, edge)


def narrow_nets(cell):
    """The cell's nets other than its clock, constants and nets with more than FANOUT users."""
    nets = []
    for port_name, port in cell.ports:   # the bindings iterate only in a loop, not a comprehension
        net = port.net
        if net is None or str(port_name) == "CLK" or net.name.startswith("$PACKER_"):
            continue
        users = []
        for user in net.users:
            users.append(user.cell)
        if len(users) <= FANOUT:
            nets.append((net, users))
    return nets


def other_clock(cell, clock):
    """True if a flop on one of the cell's nets runs on another clock, so that the crossing
    bounds stay with flow/place_crossing_flops.py and the placer, or if the cell drives a wide
    net. Of a wide net only the driver is looked at."""
    for port_name, port in cell.ports:
        net = port.net
        if net is None or str(port_name) == "CLK" or net.name.startswith("$PACKER_"):
            continue
        driver = net.driver.cell
        if driver is not None and driver.name == cell.name:
            count = 0
            for user in net.users:
                count += 1
            if count > FANOUT:
                return True
        elif driver is not None and driver.type == "TRELLIS_FF" and clock_of(driver) != clock:
            return True
    for net, users in narrow_nets(cell):
        ends = users + ([net.driver.cell] if net.driver.cell is not None else [])
        for other in ends:
            if other is not None and other.type == "TRELLIS_FF" and other.name != cell.name:
                if clock_of(other) != clock:
                    return True
    return False


def fixed_neighbour(cell):
    for net, users in narrow_nets(cell):
        driver = net.driver.cell
        if driver is not None and (driver.type in FIXED_TYPES + ("DP16KD",) or "IOLOGIC" in driver.type):
            return True
        for user in users:
            if user.type in FIXED_TYPES or "IOLOGIC" in user.type:
                return True
    return False


flops = []
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and not CONFINED.match(name):
        flops.append(cell)

def target(cell, lut):
    """Median of the cells on the flop's nets and its LUT's, and the flop's distance from it."""
    skip = {lut.name} if lut is not None else set()
    points = neighbours(cell, skip)
    if lut is not None:
        points += neighbours(lut, {cell.name})
    if not points:
        return None
    here = location_of(cell)
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    x, y = xs[len(xs) // 2], ys[len(ys) // 2]
    return abs(here.x - x) + abs(here.y - y), x, y


candidates = []
for cell in flops:
    movable, lut = lut_of(cell)
    if not movable or (lut is not None and CONFINED.match(lut.name)):
        continue
    alone = COPIES and lut is None and isolated(cell)
    if fixed_neighbour(cell) and not alone:
        continue
    clock = clock_of(cell)
    if clock is None:
        continue
    span_limit = MIN_SPAN
    if CLOCKS and not any(name in clock[0] for name in CLOCKS):
        if not (COPIES and lut is None and (register_copy(cell, clock) or alone)):
            continue
        span_limit = COPY_SPAN
    if other_clock(cell, clock) or (lut is not None and other_clock(lut, clock)):
        continue
    aim = target(cell, lut)
    if aim is not None and aim[0] > span_limit:
        candidates.append((aim[0], cell.name, cell, lut, span_limit))

# The farthest go first, and each target is taken again from the sites of the moves before it.
candidates.sort(key=lambda item: (-item[0], item[1]))
moved = 0
gained_total = 0
report = []
for span, name, cell, lut, span_limit in candidates:
    span, x, y = target(cell, lut)
    if span <= span_limit:
        continue
    gained = move_near(cell, lut, x, y)
    if gained:
        moved += 1
        gained_total += gained
    report.append((name, span, x, y, span - gained))
print("place_stray_flops: %d flops beyond %d tiles of their nets, %d moved, %d tiles gained"
      % (len(candidates), MIN_SPAN, moved, gained_total))
print("place_stray_flops: %d of them register copies or isolated flops of other clocks beyond %d tiles"
      % (sum(1 for item in candidates if item[4] == COPY_SPAN), COPY_SPAN))
for name, span, x, y, left in report[:20]:
    print("place_stray_flops: %s was %d tiles from X%d/Y%d, now %d" % (name, span, x, y, left))
