#!/usr/bin/env python3
"""Compare a unit's cells in its harness netlist with the same unit in the whole image."""
import json
import sys

# A harness unit may lose a little to constant inputs that the image does not have, and the
# image may prune what the harness keeps, but a unit whose logic was folded away by the
# harness falls far below the image.
LUT_FLOOR = 0.9
FF_FLOOR = 0.9


def counts(netlist, top, prefixes):
    module = json.load(open(netlist))["modules"].get(top)
    if module is None:
        sys.exit("unit_cells: no module %s in %s" % (top, netlist))
    total = [0, 0, 0, 0]
    for name, cell in module["cells"].items():
        if not any(name.startswith(p) for p in prefixes):
            continue
        total[0] += {"LUT4": 1, "CCU2C": 2}.get(cell["type"], 0)
        total[1] += 1 if cell["type"] == "TRELLIS_FF" else 0
        total[2] += 1 if cell["type"] in ("DP16KD", "PDPW16KD") else 0
        total[3] += 1 if cell["type"] in ("IDDRX1F", "ODDRX1F") else 0
    return total


def main():
    if len(sys.argv) != 7:
        sys.exit("unit_cells: usage: unit_cells.py LABEL HARNESS.json TOP PREFIXES IMAGE.json IMAGE_PREFIXES")
    label, harness, top, prefixes, image, image_prefixes = sys.argv[1:]
    unit = counts(harness, top, prefixes.split(","))
    whole = counts(image, "l0du_top", image_prefixes.split(","))
    print("%-9s harness %6d LUT4 eq %6d FF %3d BRAM %3d IOREG   image %6d LUT4 eq %6d FF %3d BRAM %3d IOREG"
          % tuple([label] + unit + whole))
    if whole[0] == 0 and whole[1] == 0:
        sys.exit("unit_cells: %s has no cells under %s in the image" % (label, image_prefixes))
    short = []
    if unit[0] < LUT_FLOOR * whole[0]:
        short.append("LUT4")
    if unit[1] < FF_FLOOR * whole[1]:
        short.append("flip-flops")
    if unit[2] != whole[2]:
        short.append("block RAMs")
    if unit[3] != whole[3]:
        short.append("I/O registers")
    if short:
        sys.exit("unit_cells: %s keeps too few %s in its harness" % (label, ", ".join(short)))


if __name__ == "__main__":
    main()
