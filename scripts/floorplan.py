# ----------------------------------------------------------------------------
# floorplan.py  nextpnr pre-place regions for the snippet stores
# ----------------------------------------------------------------------------
# Run by nextpnr-ecp5 --pre-place. The block RAMs of each stream's snippet
# store and sample history are kept on that stream's side of the die, next to
# its LVDS bank: stream A on the left (bank 6), stream B on the right (bank 3).
# Each region holds 16 EBR columns of the four EBR rows, 64 blocks, for the
# 50 that a store takes at 128 slots and the 58 it takes at 140.

REGIONS = {
    "u_snip_a.": ("snippets_left", 0, 0, 37, 95),
    "u_snip_b.": ("snippets_right", 87, 0, 125, 95),
}

for prefix, (region, x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

constrained = {prefix: 0 for prefix in REGIONS}
for item in ctx.cells:
    name, cell = item.first, item.second
    if cell.type != "DP16KD":
        continue
    for prefix, (region, *_) in REGIONS.items():
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            constrained[prefix] += 1

for prefix, count in constrained.items():
    print(f"floorplan: {count} DP16KD of {prefix.rstrip('.')} constrained")
    if count == 0:
        raise RuntimeError(f"floorplan: no block RAM found under {prefix}")
