# ----------------------------------------------------------------------------
# placement_dump.py  nextpnr post-route list of RAM and multiplier sites
# ----------------------------------------------------------------------------
# Run by nextpnr-ecp5 --post-route. Writes "name type x y" for every DP16KD
# and MULT18X18D, and for the logic cells of the quad-SPI target, to the
# file named by the environment variable SITE_LIST, which
# scripts/check_floorplan.py reads.

import os

LOGIC_CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

with open(os.environ["SITE_LIST"], "w") as out:
    for item in ctx.cells:
        name, cell = item.first, item.second
        logic = name.startswith("u_qspi.") and cell.type in LOGIC_CELLS
        if cell.type not in ("DP16KD", "MULT18X18D") and not logic:
            continue
        loc = ctx.getBelLocation(cell.bel)
        out.write(f"{name} {cell.type} {loc.x} {loc.y}\n")
