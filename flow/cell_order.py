# nextpnr pre-place hook of flow/ooc_boxes.py: the packed cells in nextpnr's
# order, which is that of the tile dump flow/unit_map.py writes before routing,
# so that the dump's lines can be given their cell names. The run stops here.
import os

path = os.environ["CELL_ORDER"]
count = 0
with open(path, "w") as handle:
    for name, cell in ctx.cells:
        handle.write(f"{name}\t{cell.type}\n")
        count += 1
    handle.write(f"end\t{count}\n")
raise SystemExit(f"cell order: {count} cells written to {path}, placement not started")
