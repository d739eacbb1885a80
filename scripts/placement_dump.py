# ----------------------------------------------------------------------------
# placement_dump.py  nextpnr post-route list of cell sites
# ----------------------------------------------------------------------------
# Run by nextpnr-ecp5 --post-route. Writes "name type x y" for every DP16KD,
# MULT18X18D and logic cell to the file named by the environment variable
# SITE_LIST, which scripts/check_floorplan.py reads. Logic cells of every
# hierarchy are listed, because cells of the quad-SPI pin paths also take
# names from top-level nets.

import os

LOGIC_CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

with open(os.environ["SITE_LIST"], "w") as out:
    for item in ctx.cells:
        name, cell = item.first, item.second
        if cell.type not in ("DP16KD", "MULT18X18D") and cell.type not in LOGIC_CELLS:
            continue
        loc = ctx.getBelLocation(cell.bel)
        out.write(f"{name} {cell.type} {loc.x} {loc.y}\n")
