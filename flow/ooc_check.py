# nextpnr pre-route hook of flow/ooc.py: every constrained cell must have
# been placed inside its rectangle and every block RAM and multiplier on its
# site, because a placer may leave a region when it cannot legalise in it
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ooc_floorplan import HARD_TYPES, FloorplanError, boxes, cell_units, full_design_sites, load_floorplan

scope = os.environ["OOC_SCOPE"]
floorplan = load_floorplan(ctx)
rectangles = boxes(floorplan, scope, os.environ.get("OOC_VARIANT", "a"), os.environ.get("OOC_BOX"))
units = cell_units(ctx, floorplan, scope)
sites = full_design_sites(ctx, os.environ["OOC_HARD_CELLS"])

outside = []
for name, unit in sorted(units.items()):
    cell = ctx.cells[name]
    if cell.bel is None:
        outside.append(f"{name} is not placed")
        continue
    location = ctx.getBelLocation(cell.bel)
    x0, y0, x1, y1 = rectangles[unit]
    if not (x0 <= location.x <= x1 and y0 <= location.y <= y1):
        outside.append(f"{name} at ({location.x}, {location.y}) is outside {unit}")
for name, cell in ctx.cells:
    if cell.type in HARD_TYPES and cell.bel != sites.get(name):
        outside.append(f"{name} is at {cell.bel}, not {sites.get(name)}")
if outside:
    raise FloorplanError(f"{len(outside)} cells off their region or site: " + "; ".join(outside[:5]))
print(f"ooc check: {len(units)} cells inside their regions")
