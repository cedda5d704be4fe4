# Run by nextpnr after routing: writes the tile of every placed cell with the unit it belongs to.
import os

with open(os.environ["PLACEMENT_CSV"], "w") as out:
    out.write("x,y,type,cell\n")
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        out.write(f"{location.x},{location.y},{cell.type},{name}\n")
