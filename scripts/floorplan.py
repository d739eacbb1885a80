# ----------------------------------------------------------------------------
# floorplan.py  nextpnr pre-place sites for the snippet stores
# ----------------------------------------------------------------------------
# Run by nextpnr-ecp5 --pre-place. The block RAMs of each stream's snippet
# store and sample history are placed on that stream's side of the die, next
# to its LVDS bank: stream A from the left edge (bank 6), stream B from the
# right edge (bank 3). A region constraint alone let the static placer leave
# one block outside it now and then, so every block is bound to a site here,
# the sites taken column by column from the edge inward. Each side offers 16
# EBR columns of the four EBR rows, 64 sites, for the 50 blocks that a store
# takes at 128 slots and the 58 it takes at 140.

SIDES = {
    "u_snip_a.": (0, 37, False),
    "u_snip_b.": (87, 125, True),
}

sites = {prefix: [] for prefix in SIDES}
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "DP16KD":
        continue
    loc = ctx.getBelLocation(bel)
    for prefix, (x0, x1, from_right) in SIDES.items():
        if x0 <= loc.x <= x1:
            key = (-loc.x if from_right else loc.x, loc.y)
            sites[prefix].append((key, bel))

for prefix in SIDES:
    sites[prefix].sort(key=lambda site: site[0])

cells = {prefix: [] for prefix in SIDES}
for item in ctx.cells:
    name, cell = item.first, item.second
    if cell.type != "DP16KD":
        continue
    for prefix in SIDES:
        if name.startswith(prefix):
            cells[prefix].append((name, cell))

for prefix, found in cells.items():
    if not found:
        raise RuntimeError(f"floorplan: no block RAM found under {prefix}")
    if len(found) > len(sites[prefix]):
        raise RuntimeError(f"floorplan: {len(found)} block RAMs under {prefix}, "
                           f"{len(sites[prefix])} sites")
    for (name, cell), (_, bel) in zip(sorted(found, key=lambda pair: pair[0]), sites[prefix]):
        ctx.bindBel(bel, cell, STRENGTH_USER)
    print(f"floorplan: {len(found)} DP16KD of {prefix.rstrip('.')} bound to sites")
