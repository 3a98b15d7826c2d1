# nextpnr pre-place hook of flow/ooc.py: the region of one unit (OOC_SCOPE
# names it in flow/floorplan.py) or those of the shell units (OOC_SCOPE=shell),
# and the block RAMs and multipliers locked to the sites that floorplan.py
# picks for the whole design listed in OOC_HARD_CELLS. OOC_BOX replaces the
# unit's rectangle (x0,y0,x1,y1) for the flow tests.
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ooc_floorplan import HARD_TYPES, FloorplanError, boxes, cell_units, full_design_sites, load_floorplan

scope = os.environ["OOC_SCOPE"]
floorplan = load_floorplan(ctx)
floorplan["check_regions"]()
rectangles = boxes(floorplan, scope, os.environ.get("OOC_BOX"))

# block RAMs and multipliers
sites = full_design_sites(ctx, os.environ["OOC_HARD_CELLS"])
locked = 0
for name, cell in ctx.cells:
    if cell.type not in HARD_TYPES or cell.bel is not None:
        continue
    if name not in sites:
        raise FloorplanError(f"{cell.type} {name} is not in the full design's list, so it has no site")
    cell.setAttr("BEL", sites[name])
    locked += 1

# logic, after a count against each rectangle
units = cell_units(ctx, floorplan, scope)
count = collections.defaultdict(collections.Counter)
for name, unit in units.items():
    count[unit][ctx.cells[name].type] += 1
for unit, (x0, y0, x1, y1) in rectangles.items():
    slots = 8 * floorplan["logic_tiles"](x0, y0, x1, y1)
    used = max(count[unit]["TRELLIS_COMB"], count[unit]["TRELLIS_FF"])
    print(f"ooc region {unit} {x0} {y0} {x1} {y1}: {count[unit]['TRELLIS_COMB']} LUT, "
          f"{count[unit]['TRELLIS_FF']} FF, {slots} sites, fill {used / slots:.1%}")
    if used > slots:
        raise FloorplanError(f"region {unit} has {slots} LUT and FF sites for {used} cells")
    ctx.createRectangularRegion(unit, x0, y0, x1, y1)
for name, unit in units.items():
    if ctx.cells[name].bel is None:
        ctx.constrainCellToRegion(name, unit)
print(f"ooc region: {len(units)} cells in {len(rectangles)} regions, {locked} block RAMs and multipliers locked")
