# ============================================================================
# place_sites.py   Planted cases' registers bound to listed sites
# ============================================================================
# Run by nextpnr-ecp5 --pre-place; CASE_SITES names a file of cell and bel
# pairs, one pair a line.

import os

with open(os.environ["CASE_SITES"]) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if len(fields) != 2:
            raise RuntimeError(f"place_sites: line {number}: expected a cell and a bel")
        name, bel = fields
        if name not in ctx.cells:
            raise RuntimeError(f"place_sites: no cell {name}")
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
