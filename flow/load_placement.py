# Binds every cell to the site in a placement written by flow/dump_placement.py, so that a
# routing run can start from the placement of an earlier run of the same netlist.
import os

saved = {}
with open(os.environ["PLACEMENT_LOAD"]) as placement:
    for line in placement:
        fields = line.split()
        if len(fields) != 2:
            raise SystemExit("load_placement: unparsed line %r" % line)
        saved[fields[0]] = fields[1]

bound = 0
missing = []
for name, cell in ctx.cells:
    if cell.bel:
        continue
    if name not in saved:
        missing.append(name)
        continue
    ctx.bindBel(saved[name], cell, STRENGTH_USER)
    bound += 1

if missing:
    raise SystemExit("load_placement: %d cells have no saved site, first %s" % (len(missing), missing[0]))
print("load_placement: %d cells bound from %s" % (bound, os.environ["PLACEMENT_LOAD"]))
