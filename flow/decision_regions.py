# Keeps the channel matrix, the prescalers and the chain positions that load them in the top band.
# nextpnr runs this before placement, with ctx bound to the design.
#
# Left free, the placer split the matrix: channels 0 to 15 went to the bottom right among the
# field preparation, the compound generators and the receive paths, 60 rows from channels 16 to 31
# and from the prescalers, and the router2 heat map of that placement peaked there. The band puts
# the whole matrix between the condition array and the decision lanes, frame records and readout.
import os

BAND = (1, 1, 98, 33)                    # X0, Y0, X1, Y1 in tiles
UNITS = ("core.decision.matrix.", "core.decision.prescalers.")
CHAINS = "core.control.chains.link["
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF")

if os.environ.get("DECISION_BAND", "0") == "1":
    members = []
    for name, cell in ctx.cells:
        if cell.type in LOGIC and name.startswith(UNITS):
            members.append(name)
    units = len(members)

    # A chain position belongs to the band when its output loads a register of the band.
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF" or not name.startswith(CHAINS):
            continue
        port = cell.ports["Q"]
        if port.net is None:
            raise SystemExit("decision_regions: %s has no output net" % name)
        for user in port.net.users:      # the bindings iterate only in a loop, not a comprehension
            if user.cell.name.startswith(UNITS):
                members.append(name)
                break
    positions = len(members) - units

    if units == 0 or positions == 0:
        raise SystemExit("decision_regions: %d matrix and prescaler cells, %d chain positions" % (units, positions))
    ctx.createRectangularRegion("decision_band", *BAND)
    for name in members:
        ctx.constrainCellToRegion(name, "decision_band")
    print("decision_regions: decision_band %d matrix and prescaler cells and %d chain positions in X%d..%d Y%d..%d"
          % (units, positions, BAND[0], BAND[2], BAND[1], BAND[3]))
