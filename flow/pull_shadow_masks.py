# Moves each shadow mask register of the channel matrix to the free flip-flop site nearest to
# the active bit that it loads, after placement and before routing. nextpnr runs this when
# PULL_SHADOW_MASKS=1, before flow/dump_placement.py saves the placement.
#
# The static placer left these registers a median of 16 and a mean of 20.6 tiles from their
# active bits on seed 4 of the grade-7 image (runs/full-grade7-routing), so the 5,120 mask nets
# took about a sixth of the placed wirelength. A move is kept only where nextpnr finds the
# slice legal with the register in it, and the register stays where it was if no site within
# RADIUS tiles of its active bit is.
import re

RADIUS = 12
SHADOW = re.compile(r"^core\.control\.shadow\.channel\[\d+\]\.mask\[\d+\]\.(enable|invert)_TRELLIS_FF")
ACTIVE = re.compile(r"^core\.decision\.matrix\.channel_settings\[\d+\]\.(enable|invert)_bits_TRELLIS_FF")

# Free flip-flop sites by tile
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        location = ctx.getBelLocation(bel)
        sites.setdefault((location.x, location.y), []).append(bel)

ring = sorted(((dx, dy) for dx in range(-RADIUS, RADIUS + 1) for dy in range(-RADIUS, RADIUS + 1)
               if abs(dx) + abs(dy) <= RADIUS), key=lambda d: (abs(d[0]) + abs(d[1]), d))

# Each shadow register with the active register that it loads
pairs = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or not SHADOW.match(name):
        continue
    if not cell.bel:
        raise SystemExit("pull_shadow_masks: %s is not placed" % name)
    net = cell.ports["Q"].net
    active = []
    for user in net.users:               # the bindings iterate only in a loop, not a comprehension
        if user.cell.type == "TRELLIS_FF" and ACTIVE.match(user.cell.name):
            active.append(user.cell)
    if len(active) != 1:
        raise SystemExit("pull_shadow_masks: %s loads %d active registers" % (name, len(active)))
    pairs.append((cell, active[0]))

if not pairs:
    raise SystemExit("pull_shadow_masks: no shadow mask registers")


def distance(a, b):
    return abs(a.x - b.x) + abs(a.y - b.y)


before = after = moved = 0
for cell, active in pairs:
    target = ctx.getBelLocation(active.bel)
    old_bel = cell.bel
    old = ctx.getBelLocation(old_bel)
    span = distance(old, target)
    before += span
    best = None
    for dx, dy in ring:
        if abs(dx) + abs(dy) >= span - 1:
            break
        for bel in sites.get((target.x + dx, target.y + dy), []):
            if not ctx.checkBelAvail(bel):
                continue
            ctx.unbindBel(old_bel)
            ctx.bindBel(bel, cell, STRENGTH_WEAK)
            if ctx.isBelLocationValid(bel, False):
                best = bel
                break
            ctx.unbindBel(bel)
            ctx.bindBel(old_bel, cell, STRENGTH_WEAK)
        if best is not None:
            break
    if best is not None:
        moved += 1
        after += distance(ctx.getBelLocation(best), target)
    else:
        after += span

print("pull_shadow_masks: %d registers, %d moved, distance to the active bit %d tiles before, %d after"
      % (len(pairs), moved, before, after))
