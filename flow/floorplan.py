# nextpnr pre-place script: every block RAM is locked to a site chosen by
# unit, and the logic is left free, so that the placer pulls each unit's
# logic to its own memories. Region constraints on the logic did not
# legalise at this utilisation (runs/pnr_a.md, run 7).
#
# The die has four block RAM rows (y 22, 46, 70 and 82) of 52 sites each,
# 28 left of the centre clock spine and 24 right of it. The decoders take the
# two upper rows, with APP word k above Q buffer word k so that a lane's two
# memories share columns; decoder 1 reaches left across the spine, because
# the right side is narrower and also holds the MAC and HyperRAM logic. The
# slices take the two lower rows, 24 columns for the left three and 28 for
# the right three, with the 13 banks of a deinterleaver side by side.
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
plan = [
    (slice_memories(0), [(70, 0, 1, 16)]),
    (slice_memories(1), [(82, 0, 1, 16)]),
    (slice_memories(2), [(70, 16, 1, 8), (82, 16, 1, 8)]),
    (slice_memories(3), [(70, 51, -1, 16)]),
    (slice_memories(4), [(82, 51, -1, 16)]),
    (slice_memories(5), [(70, 35, -1, 8), (82, 35, -1, 8)]),
    (decoder(0, r"u_datapath\.u_app\."), [(22, 6, 1, 16)]),
    (decoder(0, r"u_datapath\.u_fifo\."), [(46, 5, 1, 18)]),
    (decoder(0, r"u_datapath\.u_check\."), [(46, 1, 1, 4)]),
    (decoder(0, r"u_datapath\.u_sign\.") + decoder(0, r"u_schedule\."), [(22, 3, 1, 3)]),
    (decoder(1, r"u_datapath\.u_app\."), [(22, 27, 1, 16)]),
    (decoder(1, r"u_datapath\.u_fifo\."), [(46, 26, 1, 18)]),
    (decoder(1, r"u_datapath\.u_check\."), [(46, 44, 1, 4)]),
    (decoder(1, r"u_datapath\.u_sign\.") + decoder(1, r"u_schedule\."), [(22, 43, 1, 3)]),
    (take(r"u_shell\.u_mac\."), [(22, 22, 1, 4)]),
    (take(r"u_shell\.u_hyperram\."), [(22, 26, 1, 1)]),
    (take(r"u_core\.u_merger\.") + take(r"u_shell\.u_regs\."), [(70, 24, 1, 4), (82, 24, 1, 1)]),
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
