# ----------------------------------------------------------------------------
# placement_dump.py  nextpnr post-route list of block RAM sites
# ----------------------------------------------------------------------------
# Run by nextpnr-ecp5 --post-route. Writes "name x y" for every DP16KD to the
# file named by the environment variable EBR_PLACEMENT, which
# scripts/check_floorplan.py reads.

import os

with open(os.environ["EBR_PLACEMENT"], "w") as out:
    for item in ctx.cells:
        name, cell = item.first, item.second
        if cell.type != "DP16KD":
            continue
        loc = ctx.getBelLocation(cell.bel)
        out.write(f"{name} {loc.x} {loc.y}\n")
