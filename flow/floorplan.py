# nextpnr pre-place script: every block RAM is locked to a site chosen by
# unit, and the logic is left free, so that the placer pulls each unit's
# logic to its own memories. Region constraints on the logic did not
# legalise at this utilisation (runs/pnr_a.md, run 7).
#
# The die has four block RAM rows (y 22, 46, 70 and 82) of 52 sites each,
# 28 left of the centre clock spine and 24 right of it. Each decoder takes
# the upper rows on its side, with APP word k above Q buffer word k so that
# a lane's two memories share columns. The slices of each side take the
# lower rows, with the 13 banks of each deinterleaver side by side in one row.
import re

ROWS = (22, 46, 70, 82)

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        sites.setdefault(location.y, []).append((location.x, bel))
for y in sites:
    sites[y] = [bel for _, bel in sorted(sites[y])]
if sorted(sites) != list(ROWS) or any(len(sites[y]) != 52 for y in ROWS):
    raise RuntimeError("floorplan: block RAM rows differ from the LFE5U-85F")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# the cell map's iterator cannot be passed into a generator
memories = []
for name, cell in ctx.cells:
    if cell.type == "DP16KD":
        memories.append(name)
memories.sort(key=natural)


def take(pattern):
    found = [name for name in memories if re.match(pattern, name)]
    if not found:
        raise RuntimeError(f"floorplan: no block RAM matches {pattern}")
    return found


def slice_memories(index):
    return take(rf"u_core\.g_slice\[{index}\]\.u_deinterleaver\.") + \
           take(rf"u_core\.g_slice\[{index}\]\.u_demap\.") + \
           take(rf"u_core\.g_parser\[{index}\]\.")


def decoder(index, part):
    return take(rf"u_core\.g_decoder\[{index}\]\.u_decoder\.{part}")


# cells and their runs of sites (row, first column, step, count), filled in order
plan = []
for side, (first, step) in enumerate(((0, 1), (51, -1))):
    base = 3 * side
    plan += [
        (slice_memories(base), [(70, first, step, 16)]),
        (slice_memories(base + 1), [(82, first, step, 16)]),
        (slice_memories(base + 2), [(70, first + 16 * step, step, 12 if side == 0 else 8),
                                   (82, first + 16 * step, step, 8)]),
    ]
plan += [
    (decoder(0, r"u_datapath\.u_app\."), [(22, 5, 1, 16)]),
    (decoder(0, r"u_datapath\.u_fifo\."), [(46, 5, 1, 18)]),
    (decoder(0, r"u_datapath\.u_check\."), [(46, 23, 1, 4)]),
    (decoder(0, r"u_datapath\.u_sign\.") + decoder(0, r"u_schedule\."), [(22, 21, 1, 3)]),
    (decoder(1, r"u_datapath\.u_app\."), [(22, 30, 1, 16)]),
    (decoder(1, r"u_datapath\.u_fifo\."), [(46, 29, 1, 18)]),
    (decoder(1, r"u_datapath\.u_check\."), [(46, 47, 1, 4)]),
    (decoder(1, r"u_datapath\.u_sign\.") + decoder(1, r"u_schedule\."), [(22, 46, 1, 3)]),
    (take(r"u_shell\.u_mac\."), [(22, 24, 1, 4)]),
    (take(r"u_shell\.u_hyperram\."), [(46, 27, 1, 1)]),
    (take(r"u_core\.u_merger\.") + take(r"u_shell\.u_regs\."), [(82, 20, 1, 5)]),
]

used = {}
for cells, runs in plan:
    columns = [(row, start + step * offset) for row, start, step, count in runs for offset in range(count)]
    if len(columns) < len(cells):
        raise RuntimeError(f"floorplan: {len(cells)} block RAMs for {len(columns)} sites at {cells[0]}")
    for name, (row, column) in zip(cells, columns):
        bel = sites[row][column]
        if bel in used:
            raise RuntimeError(f"floorplan: {bel} given to {used[bel]} and {name}")
        used[bel] = name
        # a shell memory already locked by flow/shell_lock.py keeps its site
        if ctx.cells[name].bel is None:
            ctx.cells[name].setAttr("BEL", bel)

left = [name for name in memories if name not in used.values()]
if left:
    raise RuntimeError(f"floorplan: {len(left)} block RAMs without a site, first {left[0]}")
print(f"floorplan: {len(used)} block RAMs locked")
