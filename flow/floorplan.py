# nextpnr pre-place script: a rectangular region for every unit, its block
# RAMs and multipliers locked beside it, and a fill report. The plan and its
# arithmetic are in doc/floorplan.rst.
#
# FLOORPLAN_REPORT names the fill report. FLOORPLAN_DRY=1 stops after the
# report, for sizing the regions without placing. By default the regions
# act through the locked memories only, because neither placer finished with
# them as constraints (runs/pnr_a.md, runs 23 to 26); FLOORPLAN_REGIONS=all or
# shell constrains the logic too, for experiments.
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from shell_place_dump import clusters, connections, parameter

BLOCK_RAM_ROWS = (22, 46, 70, 82)
SPECIAL_ROWS = (10, 22, 34, 46, 58, 70, 82)
LOGIC = (2, 2, 124, 93)
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

# unit, cell name pattern; the first match wins
UNITS = [
    ("link0", r"u_shell\.g_link\[0\]\."),
    ("link1", r"u_shell\.g_link\[1\]\."),
    ("link2", r"u_shell\.g_link\[2\]\."),
    ("link3", r"u_shell\.g_link\[3\]\."),
    ("link4", r"u_shell\.g_link\[4\]\."),
    ("link5", r"u_shell\.g_link\[5\]\."),
    ("hyperram", r"u_shell\.(u_hyperram|u_cmd_in|u_wdata_in)\."),
    ("mac", r"u_shell\.(u_mac|u_stream_in)\."),
    ("regs", r"u_shell\.(u_regs|u_mdio)\."),
    ("timestamp", r"u_shell\.u_timestamp\."),
    ("decoder0", r"u_core\.g_decoder\[0\]\."),
    ("decoder1", r"u_core\.g_decoder\[1\]\."),
    ("slice0", r"u_core\.g_(slice|parser)\[0\]\."),
    ("slice1", r"u_core\.g_(slice|parser)\[1\]\."),
    ("slice2", r"u_core\.g_(slice|parser)\[2\]\."),
    ("slice3", r"u_core\.g_(slice|parser)\[3\]\."),
    ("slice4", r"u_core\.g_(slice|parser)\[4\]\."),
    ("slice5", r"u_core\.g_(slice|parser)\[5\]\."),
    ("merger", r"u_core\.u_merger\."),
]
PATTERNS = [(unit, re.compile(pattern)) for unit, pattern in UNITS]

# RTL files of modules that a single unit instantiates. A register or memory
# whose source names one of them belongs to that unit, whatever net Yosys named
# it after: a register that feeds another unit often takes that unit's port name.
SOURCE_UNITS = {
    "rtl/shell/spi_regs.sv": "regs", "rtl/shell/reg_counters.sv": "regs", "rtl/shell/spi_frame.sv": "regs",
    "rtl/shell/mdio_master.sv": "regs", "rtl/shell/hyperram_ctrl.sv": "hyperram",
    "rtl/shell/timestamp.sv": "timestamp", "rtl/shell/eth_mac.sv": "mac", "rtl/shell/eth_tx.sv": "mac",
    "rtl/shell/eth_rx.sv": "mac", "rtl/shell/eth_crc.sv": "mac", "rtl/shell/eth_copy.sv": "mac",
    "rtl/shell/eth_event_sync.sv": "mac", "rtl/core/merger.sv": "merger",
}
SHELL_UNITS = ("link0", "link1", "link2", "link3", "link4", "link5", "hyperram", "mac", "regs", "timestamp")

# x0 y0 x1 y1, inclusive tile coordinates
REGIONS = {
    # shell, the same in both variants: each unit beside its own pins
    "hyperram": (40, 2, 75, 21),
    "mac": (76, 2, 124, 21),
    "link1": (2, 23, 13, 33),
    "link0": (2, 35, 13, 45),
    "link2": (2, 47, 13, 69),
    "link4": (113, 23, 124, 33),
    "link3": (113, 35, 124, 45),
    "link5": (113, 47, 124, 69),
    "regs": (39, 83, 116, 93),
    "timestamp": (117, 83, 124, 93),
    # core, to be sized again from the next core netlist
    "merger": (2, 2, 39, 21),
    "decoder0": (14, 23, 62, 69),
    "decoder1": (63, 23, 112, 69),
    "slice1": (2, 71, 20, 93),
    "slice0": (21, 71, 38, 93),
    "slice2": (39, 71, 59, 81),
    "slice5": (60, 71, 80, 81),
    "slice3": (81, 71, 101, 81),
    "slice4": (102, 71, 124, 81),
}

# With sixteen frame slots a decoder has 47 block RAMs, more than the rows
# along its region hold beside the other units. Its memories therefore take
# sites of its three rows across its half of the die, out to the die's edge,
# and choose after every other unit. The halves meet at x 61, where rows 22
# and 46 keep exactly the 47 sites that decoder 0 needs once the merger and
# the HyperRAM controller have theirs.
DECODER_BLOCK_RAM_SPANS = {"decoder0": (2, 61), "decoder1": (62, 124)}


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def unit_of(name):
    for unit, pattern in PATTERNS:
        if pattern.match(name):
            return unit
    return None


def logic_rows(y0, y1):
    return [y for y in range(max(y0, LOGIC[1]), min(y1, LOGIC[3]) + 1) if y not in SPECIAL_ROWS]


def logic_tiles(x0, y0, x1, y1):
    return len(logic_rows(y0, y1)) * (min(x1, LOGIC[2]) - max(x0, LOGIC[0]) + 1)


def overlaps(first, second):
    return not (first[2] < second[0] or second[2] < first[0] or first[3] < second[1] or second[3] < first[1])


def check_regions():
    names = sorted(REGIONS)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(REGIONS[first], REGIONS[second]):
                raise RuntimeError(f"floorplan: regions {first} and {second} overlap")
    covered = sum(logic_tiles(*region) for region in REGIONS.values())
    if covered != logic_tiles(*LOGIC):
        raise RuntimeError(f"floorplan: regions cover {covered} of {logic_tiles(*LOGIC)} logic tiles")
    for unit, _ in UNITS:
        if unit not in REGIONS:
            raise RuntimeError(f"floorplan: unit {unit} has no region")


def attribute():
    # Flip-flops, LUT RAMs and block RAMs are named by Yosys after the registers
    # and memories of the RTL, but a LUT after one of its nets, often an input
    # from another unit. A packed cluster therefore takes the unit of most of its
    # named flip-flops and memories, and a cluster of LUTs alone (a lone LUT, a
    # carry chain) the unit of most of the logic that it feeds, so that the
    # event selects of the register file stay with the register file.
    members = clusters(ctx)
    named = {}
    for name, cell in ctx.cells:
        named[name] = unit_of(name)
        if is_storage(cell) and "src" in cell.attrs:
            source = str(cell.attrs["src"]).split("|")[0].rsplit(":", 1)[0]
            named[name] = SOURCE_UNITS.get(source, named[name])
    groups = {}
    for name, group in members.items():
        groups[group[0]] = group
    units, pending, mixed = {}, [], 0
    for key, group in groups.items():
        votes = collections.Counter(named[member] for member in group
                                    if named[member] is not None and is_storage(ctx.cells[member]))
        if len(votes) > 1:
            mixed += 1
        if votes:
            units[key] = votes.most_common(1)[0][0]
        elif any(is_storage(ctx.cells[member]) for member in group):
            units[key] = None
        else:
            pending.append(key)

    # lone LUTs and carry chains, through the LUTs that they feed
    def loads(key):
        found = []
        for member in groups[key]:
            for port, net in connections(ctx.cells[member]).items():
                if port not in ("F", "OFX", "FCO") or net.driver.cell is None or net.driver.cell.name != member:
                    continue
                for user in net.users:
                    if user.cell is not None and members[user.cell.name][0] != key:
                        found.append(members[user.cell.name][0])
        return found

    state = {}
    for start in pending:
        stack = [start]
        while stack:
            key = stack[-1]
            if key in units:
                stack.pop()
                continue
            if key not in state:
                state[key] = "open"
                stack += [load for load in loads(key) if load not in units and load not in state]
                continue
            votes = collections.Counter(units[load] for load in loads(key) if units.get(load) is not None)
            if not votes:
                votes = collections.Counter(named[member] for member in groups[key] if named[member] is not None)
            units[key] = votes.most_common(1)[0][0] if votes else None
            stack.pop()

    result = {}
    for key, group in groups.items():
        for member in group:
            result[member] = units.get(key)
    return result, mixed


def is_storage(cell):
    if cell.type != "TRELLIS_COMB":
        return True
    return parameter(cell, "MODE") in ("DPRAM", "RAMW_BLOCK")


def block_ram_sites():
    sites = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            location = ctx.getBelLocation(bel)
            sites[(location.x, location.y)] = bel
    rows = sorted({y for _, y in sites})
    if tuple(rows) != BLOCK_RAM_ROWS or len(sites) != 208:
        raise RuntimeError("floorplan: block RAM sites differ from the LFE5U-85F")
    return sites


def candidate_sites(unit, sites):
    # block RAM rows inside the region, then the rows on its top and bottom
    # edges, which it shares with the region on the other side
    x0, y0, x1, y1 = REGIONS[unit]
    inside = [y for y in BLOCK_RAM_ROWS if y0 <= y <= y1]
    edges = [y for y in BLOCK_RAM_ROWS if y == y0 - 1 or y == y1 + 1]
    return [(x, y) for (x, y) in sites if x0 <= x <= x1 and (y in inside or y in edges)], inside


def decoder_sites(unit, sites):
    x0, y0, x1, y1 = REGIONS[unit]
    inside = [y for y in BLOCK_RAM_ROWS if y0 <= y <= y1]
    rows = inside + [y for y in BLOCK_RAM_ROWS if y == y0 - 1 or y == y1 + 1]
    left, right = DECODER_BLOCK_RAM_SPANS[unit]
    return [(x, y) for (x, y) in sites if left <= x <= right and y in rows], inside


def place_block_rams(units, sites):
    memories = collections.defaultdict(list)
    for name, cell in ctx.cells:
        if cell.type == "DP16KD":
            if units[name] is None:
                raise RuntimeError(f"floorplan: block RAM {name} belongs to no unit")
            memories[units[name]].append(name)
    candidates = {unit: candidate_sites(unit, sites) for unit in memories}
    demand = collections.Counter(site for found, _ in candidates.values() for site in found)

    # the unit with the least spare takes its sites first, and every unit
    # prefers the sites that fewest others can use; the decoders come last
    taken = {}
    order = sorted(memories, key=lambda unit: (unit in DECODER_BLOCK_RAM_SPANS,
                                               len(candidates[unit][0]) - len(memories[unit]), unit))
    for unit in order:
        decoder = unit in DECODER_BLOCK_RAM_SPANS
        found, inside = decoder_sites(unit, sites) if decoder else candidates[unit]
        x0, _, x1, _ = REGIONS[unit]
        centre = (x0 + x1) / 2
        free = [site for site in found if site not in taken]

        # a decoder keeps to rows 22 and 46 and to the width of its region where it can
        def away(site):
            return decoder and (site[1] == BLOCK_RAM_ROWS[2], not x0 <= site[0] <= x1)

        free.sort(key=lambda site: (away(site), demand[site], site[1] not in inside, abs(site[0] - centre)))
        names = sorted(memories[unit], key=natural)
        if len(free) < len(names):
            raise RuntimeError(f"floorplan: {unit} has {len(names)} block RAMs and {len(free)} free sites")
        chosen = sorted(free[:len(names)], key=lambda site: (site[1], site[0]))
        if decoder:
            chosen = decoder_order(names, chosen, centre)
        for name, site in zip(names, chosen):
            taken[site] = name
            cell = ctx.cells[name]
            # a shell memory already locked by flow/shell_lock.py keeps its site
            if cell.bel is None:
                cell.setAttr("BEL", sites[site])
    return len(taken)


def decoder_order(names, chosen, centre):
    # the two halves of the APP memory take the same columns in the decoder's
    # two main rows, nearest its centre, and the other memories the sites left
    counts = collections.Counter(y for _, y in chosen)
    rows = sorted(y for y, _ in counts.most_common(2))
    # each half is four groups of four block RAMs, each group read at its own
    # copy of the read address; the natural order keeps a group's columns together
    high = [name for name in names if ".g_app_high[" in name]
    low = [name for name in names if ".g_app_low[" in name]
    if len(rows) < 2:
        return chosen
    shared = {x for x, y in chosen if y == rows[0]} & {x for x, y in chosen if y == rows[1]}
    width = max(len(high), len(low))
    if len(shared) < width:
        return chosen
    columns = sorted(sorted(shared, key=lambda x: (abs(x - centre), x))[:width])
    order = {}
    for name, x in zip(high, columns):
        order[name] = (x, rows[0])
    for name, x in zip(low, columns):
        order[name] = (x, rows[1])
    rest = sorted((site for site in chosen if site not in order.values()),
                  key=lambda site: (abs(site[0] - centre), site))
    return [order[name] if name in order else rest.pop(0) for name in names]


def place_multipliers(units):
    # the demappers' multipliers take the multiplier row nearest their slice
    multipliers = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "MULT18X18D":
            location = ctx.getBelLocation(bel)
            multipliers.append((location.x, location.y, bel))
    used = set()
    for name, cell in ctx.cells:
        if cell.type != "MULT18X18D" or cell.bel is not None:
            continue
        unit = units[name]
        if unit is None:
            raise RuntimeError(f"floorplan: multiplier {name} belongs to no unit")
        x0, y0, x1, y1 = REGIONS[unit]
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        choice = min((site for site in multipliers if site[2] not in used),
                     key=lambda site: abs(site[0] - centre[0]) + abs(site[1] - centre[1]))
        used.add(choice[2])
        cell.setAttr("BEL", choice[2])
    return len(used)


def constrain(units, chosen):
    for unit, (x0, y0, x1, y1) in REGIONS.items():
        ctx.createRectangularRegion(unit, x0, y0, x1, y1)
    count = 0
    for name, cell in ctx.cells:
        unit = units[name]
        if unit not in chosen or cell.type not in LOGIC_TYPES or cell.bel is not None:
            continue
        ctx.constrainCellToRegion(name, unit)
        count += 1
    return count


def report(units, mixed):
    count = {unit: collections.Counter() for unit in REGIONS}
    free = collections.Counter()
    for name, cell in ctx.cells:
        unit = units[name]
        if unit is None:
            if cell.type in LOGIC_TYPES:
                prefix = ".".join(name.split(".")[:2]) if name.startswith("u_") else "(other)"
                free[prefix] += cell.type == "TRELLIS_COMB"
        else:
            count[unit][cell.type] += 1
    lines = ["unit          x0  y0  x1  y1   tiles    LUT     FF   fill   EBR"]
    for unit, _ in UNITS:
        x0, y0, x1, y1 = REGIONS[unit]
        tiles = logic_tiles(x0, y0, x1, y1)
        comb, flops = count[unit]["TRELLIS_COMB"], count[unit]["TRELLIS_FF"]
        fill = max(comb, flops) / (8 * tiles)
        lines.append(f"{unit:12s} {x0:3d} {y0:3d} {x1:3d} {y1:3d}  {tiles:6d} {comb:6d} {flops:6d}  {fill:5.1%}"
                     f"  {count[unit]['DP16KD']:4d}")
    total_comb = sum(counter["TRELLIS_COMB"] for counter in count.values()) + sum(free.values())
    lines.append(f"logic tiles {logic_tiles(*LOGIC)}, LUT cells {total_comb} "
                 f"({total_comb / (8 * logic_tiles(*LOGIC)):.1%}), {sum(free.values())} in no region, "
                 f"{mixed} clusters with cells of two units")
    for prefix, number in free.most_common(8):
        lines.append(f"  no region: {prefix} {number}")
    return "\n".join(lines)


def main():
    check_regions()
    units, mixed = attribute()
    text = report(units, mixed)
    print(text)
    if os.environ.get("FLOORPLAN_REPORT"):
        with open(os.environ["FLOORPLAN_REPORT"], "w") as handle:
            handle.write(text + "\n")
    if os.environ.get("FLOORPLAN_DRY") == "1":
        raise SystemExit("floorplan: dry run")
    rams = place_block_rams(units, block_ram_sites())
    multipliers = place_multipliers(units)
    scope = os.environ.get("FLOORPLAN_REGIONS", "none")
    chosen = {"all": set(REGIONS), "shell": set(SHELL_UNITS), "none": set()}[scope]
    constrained = constrain(units, chosen)
    print(f"floorplan: {rams} block RAMs and {multipliers} multipliers locked, {constrained} cells in regions")


# nextpnr runs this file with ctx set; flow/region_check.py imports it
if "ctx" in globals():
    main()
