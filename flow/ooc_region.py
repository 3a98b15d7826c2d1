# nextpnr pre-place hook of flow/ooc.py: the box of one unit (OOC_SCOPE names
# it) or those of the shell units (OOC_SCOPE=shell) from flow/ooc_boxes.tsv for
# the variant OOC_VARIANT, and the block RAMs and multipliers locked to the
# sites that floorplan.py picks for the whole design listed in OOC_HARD_CELLS.
# OOC_BOX replaces the unit's rectangle (x0,y0,x1,y1) for the flow tests, and
# OOC_COUNT names a file for the packed counts, the tiles that the flip-flops
# need and the locked sites, written instead of placing, from which flow/ooc_boxes.py sizes the boxes.
import collections
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ooc_floorplan import (HARD_TYPES, FloorplanError, boxes, carry_lengths, cell_units, full_design_sites,
                           hard_units, load_floorplan)
from ooc_control_sets import SLICE_SETTINGS, TILE_SETTINGS, needs
from shell_place_dump import carry_in, connections, parameter

scope = os.environ["OOC_SCOPE"]
variant = os.environ.get("OOC_VARIANT", "a")
floorplan = load_floorplan(ctx)
floorplan["check_regions"]()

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

# packed counts
units = cell_units(ctx, floorplan, scope)
count = collections.defaultdict(collections.Counter)
for name, unit in units.items():
    count[unit][ctx.cells[name].type] += 1
chains = carry_lengths(ctx, units)
owners = hard_units(ctx, floorplan, scope)
held = collections.defaultdict(list)
for name, unit in owners.items():
    location = ctx.getBelLocation(sites[name])
    held[unit].append((location.x, location.y, name))

flip_flops = []
for name, unit in units.items():
    cell = ctx.cells[name]
    if cell.type != "TRELLIS_FF":
        continue
    nets = connections(cell)
    flip_flops.append((unit, *(nets[port].name if port in nets else None for port in ("CLK", "CE", "LSR")),
                       {setting: parameter(cell, setting) for setting in TILE_SETTINGS + SLICE_SETTINGS}))
control = needs(flip_flops)

if os.environ.get("OOC_COUNT"):
    counts = {}
    for unit in sorted(set(count) | set(held)):
        counts[unit] = {"lut": count[unit]["TRELLIS_COMB"], "ff": count[unit]["TRELLIS_FF"],
                        "ff_tiles": control.get(unit, {}).get("tiles", 0),
                        "carry": chains.get(unit, 0), "hard": sorted(held[unit])}
    with open(os.environ["OOC_COUNT"], "w") as handle:
        json.dump(counts, handle, indent=1)
    raise SystemExit(f"ooc region: counts of {len(counts)} units written, placement not started")

# logic, after a count against each rectangle
rectangles = boxes(floorplan, scope, variant, os.environ.get("OOC_BOX"))
overfull = []
for unit, (x0, y0, x1, y1) in rectangles.items():
    slots = 8 * floorplan["logic_tiles"](x0, y0, x1, y1)
    cells = max(count[unit]["TRELLIS_COMB"], count[unit]["TRELLIS_FF"])
    tiles = control.get(unit, {}).get("tiles", 0)
    used = max(cells, 8 * tiles)
    chain = chains.get(unit, 0)
    print(f"ooc region {unit} {x0} {y0} {x1} {y1}: {count[unit]['TRELLIS_COMB']} LUT, "
          f"{count[unit]['TRELLIS_FF']} FF, {slots} sites, fill {used / slots:.1%}, longest carry chain {chain} LUT, "
          f"flip-flops in {tiles} of {slots // 8} tiles")
    if cells > slots:
        overfull.append(f"region {unit} has {slots} LUT and FF sites for {cells} cells")
    if tiles > slots // 8:
        overfull.append(f"region {unit} has {slots // 8} tiles, and its flip-flops need {tiles} by clock and set or reset")
    if -(-chain // 8) >= x1 - x0 + 1:
        overfull.append(f"region {unit} is {x1 - x0 + 1} tiles wide for a carry chain of {chain} LUT cells and its start")
    outside = [name for x, y, name in held[unit] if not (x0 <= x <= x1 and y0 <= y <= y1)]
    if outside:
        overfull.append(f"region {unit} does not hold the site of {len(outside)} of its block RAMs and "
                        f"multipliers, first {outside[0]}")
    ctx.createRectangularRegion(unit, x0, y0, x1, y1)

# every region is reported before the first refusal
if overfull:
    raise FloorplanError("; ".join(overfull))

# nextpnr keeps only the start of a carry chain inside its region, and the
# chain runs on along x, so the starts get a region narrowed by the unit's
# longest chain
for unit, (x0, y0, x1, y1) in rectangles.items():
    if chains.get(unit):
        ctx.createRectangularRegion(f"{unit}_carry", x0, y0, x1 - -(-chains[unit] // 8), y1)
for name, unit in units.items():
    cell = ctx.cells[name]
    if cell.bel is not None:
        continue
    if cell.type == "TRELLIS_COMB" and parameter(cell, "MODE") == "CCU2" and carry_in(cell) is None:
        ctx.constrainCellToRegion(name, f"{unit}_carry")
    else:
        ctx.constrainCellToRegion(name, unit)

# nextpnr's annealing refinement after the heap placer swaps a cell into an
# occupied bel without testing the region of the cell that it displaces, so a
# free cell could push a shell cell out of its region. Free logic cells
# therefore get their own region, every logic bel outside the shell's rectangles.
free = []
for name, cell in ctx.cells:
    if cell.type in floorplan["LOGIC_TYPES"] and name not in units and cell.bel is None:
        free.append(name)
if scope == "shell" and free:
    outside = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) not in floorplan["LOGIC_TYPES"]:
            continue
        location = ctx.getBelLocation(bel)
        if not any(x0 <= location.x <= x1 and y0 <= location.y <= y1 for x0, y0, x1, y1 in rectangles.values()):
            outside.append((location, bel))
    first = outside[0][0]
    ctx.createRectangularRegion("outside", first.x, first.y, first.x, first.y)
    for _, bel in outside:
        ctx.addBelToRegion("outside", bel)
    for name in free:
        ctx.constrainCellToRegion(name, "outside")
    print(f"ooc region: {len(free)} free cells on {len(outside)} bels outside the shell's regions")
print(f"ooc region: {len(units)} cells in {len(rectangles)} regions, {locked} block RAMs and multipliers locked")
