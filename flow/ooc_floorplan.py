# regions and block RAM sites of flow/floorplan.py for the out-of-context runs,
# shared by the hooks flow/ooc_region.py and flow/ooc_check.py
import ast
import os
import sys

FLOW = os.path.dirname(os.path.abspath(__file__))
FLOORPLAN = os.path.join(FLOW, "floorplan.py")
BOXES = os.path.join(FLOW, "ooc_boxes.tsv")
HARD_TYPES = ("DP16KD", "MULT18X18D")
BOX_COLUMNS = ("unit", "variant", "x0", "y0", "x1", "y1", "lut", "ff", "ff_tiles", "sites", "fill", "hard", "carry", "centre")


class FloorplanError(Exception):
    pass


def load_floorplan(context):
    # executing floorplan.py runs its whole pre-place step, so only the part
    # up to its last function (imports, tables and functions) is taken
    tree = ast.parse(open(FLOORPLAN).read(), FLOORPLAN)
    last = max(index for index, node in enumerate(tree.body) if isinstance(node, ast.FunctionDef))
    tree.body = [node for node in tree.body[:last + 1] if not isinstance(node, ast.Expr)]
    if FLOW not in sys.path:
        sys.path.insert(0, FLOW)
    namespace = {"__file__": FLOORPLAN, "__name__": "floorplan", "ctx": context}
    exec(compile(tree, FLOORPLAN, "exec"), namespace)
    for name in ("REGIONS", "UNITS", "SHELL_UNITS", "LOGIC_TYPES", "unit_of", "attribute", "logic_tiles",
                 "check_regions", "block_ram_sites", "place_block_rams", "place_multipliers"):
        if name not in namespace:
            raise FloorplanError(f"flow/floorplan.py no longer defines {name}")
    return namespace


class StandInCell:
    def __init__(self, name, kind):
        self.name = name
        self.type = kind
        self.bel = None
        self.attrs = {}

    def setAttr(self, key, value):
        self.attrs[key] = value


class CellTable(dict):
    # nextpnr's cell map yields (name, cell) pairs when iterated
    def __iter__(self):
        return iter(list(self.items()))


class FullDesign:
    # the device of the running nextpnr with the block RAMs and multipliers
    # of the whole design, so that floorplan.py picks its sites as in the full run
    def __init__(self, context, cells):
        self.context = context
        self.cells = CellTable((name, StandInCell(name, kind)) for name, kind in cells)

    def getBels(self):
        return self.context.getBels()

    def getBelType(self, bel):
        return self.context.getBelType(bel)

    def getBelLocation(self, bel):
        return self.context.getBelLocation(bel)


def read_hard_cells(path):
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#"):
                continue
            if len(fields) != 2 or fields[1] not in HARD_TYPES:
                raise FloorplanError(f"{path}:{number}: expected a cell name and DP16KD or MULT18X18D")
            cells.append((fields[0], fields[1]))
    if not any(kind == "DP16KD" for _, kind in cells):
        raise FloorplanError(f"{path}: no block RAM listed")
    return cells


def full_design_sites(context, path):
    cells = read_hard_cells(path)
    full = FullDesign(context, cells)
    floorplan = load_floorplan(full)
    units = {name: floorplan["unit_of"](name) for name, _ in cells}
    floorplan["place_block_rams"](units, floorplan["block_ram_sites"]())
    floorplan["place_multipliers"](units)
    sites = {}
    for name, cell in full.cells:
        if "BEL" not in cell.attrs:
            raise FloorplanError(f"floorplan.py gave {name} no site")
        sites[name] = cell.attrs["BEL"]
    return sites


def parse_box(text):
    try:
        box = tuple(int(value) for value in text.split(","))
    except ValueError:
        box = ()
    if len(box) != 4 or box[0] > box[2] or box[1] > box[3]:
        raise FloorplanError(f"region box {text!r} is not x0,y0,x1,y1")
    return box


def read_boxes(path=BOXES):
    # rows of the generated box table, keyed by unit and variant
    rows = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                if tuple(fields) != BOX_COLUMNS:
                    raise FloorplanError(f"{path}:{number}: header is not {' '.join(BOX_COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(BOX_COLUMNS):
                raise FloorplanError(f"{path}:{number}: {len(fields)} fields, expected {len(BOX_COLUMNS)}")
            row = dict(zip(BOX_COLUMNS, fields))
            try:
                for key in ("x0", "y0", "x1", "y1", "lut", "ff", "ff_tiles", "sites", "carry"):
                    row[key] = int(row[key])
                row["fill"] = float(row["fill"])
                row["hard"] = None if row["hard"] == "-" else parse_box(row["hard"])
                row["centre"] = tuple(float(value) for value in row["centre"].split(","))
            except ValueError as error:
                raise FloorplanError(f"{path}:{number}: {error}")
            if (row["unit"], row["variant"]) in rows:
                raise FloorplanError(f"{path}:{number}: {row['unit']} {row['variant']} is listed twice")
            rows[(row["unit"], row["variant"])] = row
    if not rows:
        raise FloorplanError(f"{path} lists no box")
    return rows


def boxes(floorplan, scope, variant, override=None, path=BOXES):
    # the rectangle of every unit that this run constrains
    table = read_boxes(path)
    units = floorplan["SHELL_UNITS"] if scope == "shell" else (scope,)
    found = {}
    for unit in units:
        if (unit, variant) not in table:
            raise FloorplanError(f"{path} has no box for {unit} in variant {variant}")
        row = table[(unit, variant)]
        found[unit] = (row["x0"], row["y0"], row["x1"], row["y1"])
    if override:
        if scope == "shell":
            raise FloorplanError("a box override needs a single unit")
        found[scope] = parse_box(override)
    return found


def hard_units(context, floorplan, scope):
    # the unit of every block RAM and multiplier of this run
    units = floorplan["attribute"]()[0] if scope == "shell" else {}
    owners = {}
    for name, cell in context.cells:
        if cell.type not in HARD_TYPES:
            continue
        if scope != "shell":
            owners[name] = scope
        elif units[name] in floorplan["SHELL_UNITS"]:
            owners[name] = units[name]
    return owners


def cell_units(context, floorplan, scope):
    # a unit run puts every logic cell in its region; the shell-only build
    # attributes cells as the full run does and leaves the rest free. I/O cells
    # stay on their pins, outside every region, so only logic is constrained.
    units, _ = floorplan["attribute"]()
    if scope == "shell":
        return {name: unit for name, unit in units.items()
                if unit in floorplan["SHELL_UNITS"] and context.cells[name].type in floorplan["LOGIC_TYPES"]}
    strangers = sorted(name for name, unit in units.items() if unit not in (None, scope))
    if strangers:
        raise FloorplanError(f"{len(strangers)} cells belong to another unit than {scope}, first {strangers[0]}")
    assigned = {}
    for name, cell in context.cells:
        if cell.type in floorplan["LOGIC_TYPES"]:
            assigned[name] = scope
    return assigned


def carry_lengths(context, units):
    # the longest carry chain of each unit, in LUT cells. A chain runs along x,
    # eight LUTs to a tile, so a region narrower than the chain cannot hold it
    # and the heap placer searches for a placement without end.
    from shell_place_dump import carry_in, parameter
    following = {}
    starts = []
    for name in units:
        cell = context.cells[name]
        if cell.type != "TRELLIS_COMB" or parameter(cell, "MODE") != "CCU2":
            continue
        previous = carry_in(cell)
        if previous is None:
            starts.append(name)
        else:
            following[previous.name] = name
    longest = {}
    for name in starts:
        length, current = 1, name
        while current in following:
            current = following[current]
            length += 1
        longest[units[name]] = max(longest.get(units[name], 0), length)
    return longest

