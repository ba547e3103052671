# Moves the flops of four bounded crossings next to the far end of their crossing, after placement
# and before routing. nextpnr runs this before flow/dump_placement.py saves the placement.
#
# nextpnr does not time paths between clocks, so the placer left the word clock probe's samplers
# up to 25 rows from the toggle (2.22 ns against the 2 ns of its row on seed 1 of cb67679), each
# source's reset request up to 65 columns from the deserializer flops it clears (4.26 to 4.51 ns
# against 4.2 ns), a lane register 3.55 ns from its ODDRX2F against 3.5 ns (seed 3 of b2a15b7) and
# the crossing marker's falling-edge flop 22 columns from the sample flop that feeds it (2.55 ns
# against 2 ns on seed 3 of a6e29fb).
# Each flop goes to the free legal flip-flop site nearest its target and stays where it was if no
# site within RADIUS tiles is nearer. A flop fed on its DI input moves with that LUT, which must
# share its slice. With a radius of 12 the probe sampler of seed 4 of a6e29fb found no free site
# beside the toggle, in the crowded side of the die by the deserializers, and stayed 34 tiles away.
import re

RADIUS = 32
TOGGLE = "core.output_lanes.aligner.sclk_toggle_TRELLIS_FF_Q"
FAR_PROBE = 6                # tiles, about 0.6 ns of route
MARKER_SOURCE = "crossing.sample_rise_TRELLIS_FF_Q"
MARKER_FALL = "crossing.marker_fall_TRELLIS_FF_Q"
SAMPLERS = re.compile(r"^core\.output_lanes\.aligner\.(fall_sample|rise_sample)_TRELLIS_FF_Q$")
REQUEST = re.compile(r"^core\.receive\.source\[(\d)\]\.link\.source_reset_request_TRELLIS_FF_Q$")
LANE_PIN = re.compile(r"^dec_(lane_p\[\d+\]|clk_p)\$tr_io$")

# Free flip-flop sites by tile
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        location = ctx.getBelLocation(bel)
        sites.setdefault((location.x, location.y), []).append(bel)

ring = sorted(((dx, dy) for dx in range(-RADIUS, RADIUS + 1) for dy in range(-RADIUS, RADIUS + 1)
               if abs(dx) + abs(dy) <= RADIUS), key=lambda d: (abs(d[0]) + abs(d[1]), d))


def placed(cell):
    if not cell.bel:
        raise SystemExit("place_crossing_flops: %s is not placed" % cell.name)
    return ctx.getBelLocation(cell.bel)


def lut_of(cell):
    """The LUT that feeds the flop's DI input, which must stay in the flop's own slice."""
    port = cell.ports["DI"] if "DI" in cell.ports else None
    if port is None or port.net is None or port.net.driver.cell is None:
        return None
    driver = port.net.driver.cell
    return driver if driver.type == "TRELLIS_COMB" and str(port.net.driver.port) == "F" else None


def move_near(cell, x, y):
    """Bind the flop, with the LUT of its DI input, to the nearest legal free site around (x, y);
    return the tiles it moved."""
    lut = lut_of(cell)
    old_bel = cell.bel
    old_lut_bel = lut.bel if lut is not None else None
    old = ctx.getBelLocation(old_bel)
    span = abs(old.x - x) + abs(old.y - y)
    for dx, dy in ring:
        if abs(dx) + abs(dy) >= span:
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


# WORD CLOCK PROBE
toggle = None
samplers = []
requests = []
marker = {}
for name, cell in ctx.cells:
    if name == TOGGLE:
        toggle = cell
    elif name in (MARKER_SOURCE, MARKER_FALL):
        marker[name] = cell
    elif SAMPLERS.match(name):
        samplers.append(cell)
    elif REQUEST.match(name):
        requests.append(cell)

if toggle is None or len(samplers) != 2:
    raise SystemExit("place_crossing_flops: expected the probe toggle and two samplers, found %s and %d"
                     % (toggle is not None, len(samplers)))
target = placed(toggle)
for cell in samplers:
    placed(cell)
    gained = move_near(cell, target.x, target.y)
    print("place_crossing_flops: %s moved %d tiles towards the toggle" % (cell.name, gained))

# A falling-edge sampler that finds no legal site beside the toggle takes the toggle, with its LUT,
# to itself, and the rising-edge sampler follows. On seed 2 of 5f7bb8a none of the 421 free sites
# within 10 tiles of the toggle took the falling-edge sampler, which stayed 31 tiles away.
fall = [cell for cell in samplers if "fall_sample" in cell.name][0]
here, target = placed(fall), placed(toggle)
if abs(here.x - target.x) + abs(here.y - target.y) > FAR_PROBE:
    gained = move_near(toggle, here.x, here.y)
    print("place_crossing_flops: %s moved %d tiles towards %s" % (TOGGLE, gained, fall.name))
    target = placed(toggle)
    for cell in samplers:
        if cell is not fall:
            gained = move_near(cell, target.x, target.y)
            print("place_crossing_flops: %s moved %d tiles towards the toggle" % (cell.name, gained))

# CROSSING MARKER
# The falling-edge flop goes beside the sample-clock flop that feeds it. Its path on to the marker
# flop has half a core period.
if sorted(marker) != sorted((MARKER_SOURCE, MARKER_FALL)):
    raise SystemExit("place_crossing_flops: expected the marker flops, found %s" % sorted(marker))
target = placed(marker[MARKER_SOURCE])
placed(marker[MARKER_FALL])
gained = move_near(marker[MARKER_FALL], target.x, target.y)
print("place_crossing_flops: %s moved %d tiles towards %s" % (MARKER_FALL, gained, MARKER_SOURCE))

# SOURCE RESET REQUESTS
# The target is the middle of the flops that the request clears.
if len(requests) != 6:
    raise SystemExit("place_crossing_flops: expected six source reset requests, found %d" % len(requests))
for cell in requests:
    xs, ys = [], []
    for user in cell.ports["Q"].net.users:   # the bindings iterate only in a loop, not a comprehension
        if str(user.port) == "LSR":
            location = placed(user.cell)
            xs.append(location.x)
            ys.append(location.y)
    if not xs:
        raise SystemExit("place_crossing_flops: %s clears no flop" % cell.name)
    placed(cell)
    gained = move_near(cell, sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2])
    print("place_crossing_flops: %s moved %d tiles towards its %d cleared flops" % (cell.name, gained, len(xs)))


# LANE REGISTERS
# A lane register is a flop whose output drives an input of the gearing cell on a dec_lane or dec_clk
# pin. The registers are found from the netlist, so that a stage added ahead of them changes nothing.
pins = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_IO" and LANE_PIN.match(name):
        location = placed(cell)
        pins[(location.x, location.y)] = name
if not any("clk" in name for name in pins.values()) or not any("lane" in name for name in pins.values()):
    raise SystemExit("place_crossing_flops: expected the dec_lane and dec_clk pins, found %s" % sorted(pins.values()))

gearing = []
for name, cell in ctx.cells:
    if "IOLOGIC" in cell.type and cell.bel:
        location = ctx.getBelLocation(cell.bel)
        if (location.x, location.y) in pins:
            gearing.append((pins[(location.x, location.y)], cell))

served = set()
for pin, cell in gearing:
    target = placed(cell)
    registers = {}
    for port_name, port in cell.ports:   # the bindings iterate only in a loop, not a comprehension
        if port.net is None or port.net.driver.cell is None:
            continue
        driver = port.net.driver.cell
        if driver.type == "TRELLIS_FF" and str(port.net.driver.port) == "Q":
            registers[driver.name] = driver
    for name in sorted(registers):
        placed(registers[name])
        gained = move_near(registers[name], target.x, target.y)
        print("place_crossing_flops: %s moved %d tiles towards %s" % (name, gained, pin))
    if registers:
        served.add(pin)

if served != set(pins.values()):
    raise SystemExit("place_crossing_flops: no lane register found for %s" % sorted(set(pins.values()) - served))
