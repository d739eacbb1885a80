# ----------------------------------------------------------------------------
# floorplan.py  nextpnr pre-place sites for stores and multipliers
# ----------------------------------------------------------------------------
# Run by nextpnr-ecp5 --pre-place. Each stream's logic is kept on its own
# half of the die by binding its block RAMs and multipliers to sites there.
# A region constraint alone let the static placer leave a block outside it,
# and regions on the logic cells stalled its legaliser, so sites are bound.
#
# The snippet store and sample history take EBR columns from the die's edge
# inward, beside the stream's LVDS bank: A from the left (bank 6), B from the
# right (bank 3). Each side offers 16 EBR columns of the four EBR rows, 64
# sites, for the 50 blocks a store takes at 128 slots and the 58 at 140.
#
# The receive chain's multipliers take DSP columns from the same edge, in
# the order of the data: channel filter, correlator, detector. Each unit
# gets a band of whole columns, filled row by row, so a unit's four-tap
# groups sit side by side and the detector ends by the window unit in the
# middle. The filter and correlator span the three DSP rows. The detector
# takes the two lower rows only, because its magnitude-to-compare paths
# missed clk_a between the top row and its search logic.
#
# The quad-SPI target is kept in a region beside bank 4, whose pins it
# samples through up to five LUT levels with no constraint on the path.
# Left to the placer, those paths missed the IO setup budget on one seed
# in four. The region holds only this unit's few hundred cells, which
# HeAP legalises without trouble.

import re

STORES = {
    "u_snip_a.": (0, 37, False),
    "u_snip_b.": (87, 125, True),
}

CHAINS = {
    "u_receive.u_dsp_a.": False,
    "u_receive.u_dsp_b.": True,
}
CHAIN_UNITS = ("u_frontend", "u_correlator", "u_detector")
SKIPPED_ROWS = {"u_detector": 1}
CENTRE = 66

QSPI_PREFIX = "u_qspi."
QSPI_REGION = (96, 78, 124, 94)
QSPI_CELLS  = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Sites
ebr_sites = {prefix: [] for prefix in STORES}
dsp_sites = []
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    loc = ctx.getBelLocation(bel)
    if kind == "DP16KD":
        for prefix, (x0, x1, from_right) in STORES.items():
            if x0 <= loc.x <= x1:
                key = (-loc.x if from_right else loc.x, loc.y)
                ebr_sites[prefix].append((key, bel))
    elif kind == "MULT18X18D":
        dsp_sites.append((loc.x, loc.y, bel))

for prefix in STORES:
    ebr_sites[prefix].sort(key=lambda site: site[0])

# Cells
store_cells = {prefix: [] for prefix in STORES}
chain_cells = {prefix: [] for prefix in CHAINS}
for item in ctx.cells:
    name, cell = item.first, item.second
    if cell.type == "DP16KD":
        for prefix in STORES:
            if name.startswith(prefix):
                store_cells[prefix].append((name, cell))
    elif cell.type == "MULT18X18D":
        for prefix in CHAINS:
            if name.startswith(prefix):
                chain_cells[prefix].append((name, cell))

# Store block RAMs
for prefix, found in store_cells.items():
    if not found:
        raise RuntimeError(f"floorplan: no block RAM found under {prefix}")
    if len(found) > len(ebr_sites[prefix]):
        raise RuntimeError(f"floorplan: {len(found)} block RAMs under {prefix}, "
                           f"{len(ebr_sites[prefix])} sites")
    for (name, cell), (_, bel) in zip(sorted(found, key=lambda pair: pair[0]), ebr_sites[prefix]):
        ctx.bindBel(bel, cell, STRENGTH_USER)
    print(f"floorplan: {len(found)} DP16KD of {prefix.rstrip('.')} bound to sites")

# Chain multipliers
for prefix, from_right in CHAINS.items():
    pool = [site for site in dsp_sites if (site[0] > CENTRE) == from_right]
    columns = sorted({site[0] for site in pool}, key=lambda x: -x if from_right else x)
    rows = sorted({site[1] for site in pool})
    units = {unit: sorted([pair for pair in chain_cells[prefix] if f".{unit}." in pair[0]],
                          key=lambda pair: natural(pair[0]))
             for unit in CHAIN_UNITS}
    if sum(len(found) for found in units.values()) != len(chain_cells[prefix]):
        raise RuntimeError(f"floorplan: multipliers under {prefix} outside "
                           f"{', '.join(CHAIN_UNITS)}")
    first = 0
    for unit in CHAIN_UNITS:
        found = units[unit]
        if not found:
            raise RuntimeError(f"floorplan: no multiplier found under {prefix}{unit}")
        unit_rows = rows[SKIPPED_ROWS.get(unit, 0):]
        band = columns[first:first + -(-len(found) // len(unit_rows))]
        first += len(band)
        sites = sorted([site for site in pool if site[0] in band and site[1] in unit_rows],
                       key=lambda site: (site[1], columns.index(site[0])))
        if len(found) > len(sites):
            raise RuntimeError(f"floorplan: {len(found)} multipliers under {prefix}{unit}, "
                               f"{len(sites)} sites")
        for (name, cell), (_, _, bel) in zip(found, sites):
            ctx.bindBel(bel, cell, STRENGTH_USER)
        print(f"floorplan: {len(found)} MULT18X18D of {prefix}{unit} bound to columns "
              f"{band[0]} to {band[-1]}")

# Quad-SPI target beside bank 4
ctx.createRectangularRegion("qspi_bank4", *QSPI_REGION)
qspi_count = 0
for item in ctx.cells:
    name, cell = item.first, item.second
    if name.startswith(QSPI_PREFIX) and cell.type in QSPI_CELLS:
        ctx.constrainCellToRegion(name, "qspi_bank4")
        qspi_count += 1
if qspi_count == 0:
    raise RuntimeError(f"floorplan: no logic cell found under {QSPI_PREFIX}")
print(f"floorplan: {qspi_count} cells of {QSPI_PREFIX.rstrip('.')} kept in columns "
      f"{QSPI_REGION[0]} to {QSPI_REGION[2]}, rows {QSPI_REGION[1]} to {QSPI_REGION[3]}")
