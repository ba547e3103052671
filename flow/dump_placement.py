import os

with open(os.environ["PLACEMENT_DUMP"], "w") as dump:
    for name, cell in ctx.cells:
        if cell.bel:
            dump.write(f"{name} {cell.bel}\n")
