import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

from ooc_floorplan import load_floorplan  # noqa: E402


# a stand-in for the nextpnr cells, nets and ports that the floorplan reads

class Pin:
    def __init__(self, cell, port):
        self.cell, self.port = cell, port


class Net:
    def __init__(self, name):
        self.name = name
        self.driver = Pin(None, "")
        self.users = []


class PortRef:
    def __init__(self, net):
        self.net = net


class PortItem:
    def __init__(self, name, net):
        self.first, self.second = name, PortRef(net)


class Cell:
    def __init__(self, name, kind, params=None, attrs=None):
        self.name, self.type = name, kind
        self.params, self.attrs = params or {}, attrs or {}
        self.ports = []
        self.bel = None

    def setAttr(self, key, value):
        self.attrs[key] = value


class Design:
    def __init__(self):
        self.cells = {}
        self.nets = {}

    def cell(self, name, kind, **extra):
        self.cells[name] = Cell(name, kind, **extra)
        return self.cells[name]

    def connect(self, driver, driver_port, loads):
        net = Net(f"{driver}.{driver_port}")
        net.driver = Pin(self.cells[driver], driver_port)
        self.cells[driver].ports.append(PortItem(driver_port, net))
        for load, port in loads:
            net.users.append(Pin(self.cells[load], port))
            self.cells[load].ports.append(PortItem(port, net))


class Context:
    def __init__(self, design):
        self.cells = CellTable(design.cells)


class CellTable(dict):
    def __iter__(self):
        return iter(list(self.items()))


def attribution():
    design = Design()
    link_event = design.cell("u_shell.g_link[0].u_link.ev_framing_TRELLIS_FF_Q", "TRELLIS_FF")
    slot = design.cell("u_shell.u_regs.u_counters.slot_TRELLIS_FF_Q", "TRELLIS_FF")
    select = design.cell("u_shell.g_link[0].u_link.ev_framing_LUT4_Z", "TRELLIS_COMB", params={"MODE": "LOGIC"})
    count = design.cell("u_shell.u_regs.u_counters.pending_TRELLIS_FF_Q", "TRELLIS_FF")
    renamed = design.cell("u_shell.u_mac.dest_ip_TRELLIS_FF_Q", "TRELLIS_FF",
                          attrs={"src": "rtl/shell/spi_regs.sv:311.5|cells_map_trellis.v:73.1"})
    boundary = design.cell("u_shell.msg_TRELLIS_FF_Q", "TRELLIS_FF")
    design.connect(link_event.name, "Q", [(select.name, "A"), (boundary.name, "M")])
    design.connect(slot.name, "Q", [(select.name, "B")])
    design.connect(select.name, "F", [(count.name, "CE")])
    floorplan = load_floorplan(Context(design))
    units, _ = floorplan["attribute"]()
    return units


def test_lut_takes_the_unit_around_it_not_its_name():
    # the event select is named after the link's event, but drives and is
    # driven by the register file more than by the link
    units = attribution()
    assert units["u_shell.g_link[0].u_link.ev_framing_LUT4_Z"] == "regs"
    assert units["u_shell.g_link[0].u_link.ev_framing_TRELLIS_FF_Q"] == "link0"


def test_register_takes_the_unit_of_its_source_file():
    units = attribution()
    assert units["u_shell.u_mac.dest_ip_TRELLIS_FF_Q"] == "regs"


def test_register_of_no_unit_stays_free():
    units = attribution()
    assert units["u_shell.msg_TRELLIS_FF_Q"] is None


# block RAM sites of the LFE5U-85F: rows 22, 46, 70 and 82, the same 52 columns in each
BLOCK_RAM_COLUMNS = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55, 58,
                     60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109,
                     111, 114, 116, 118, 120]
# variant A's block RAMs per unit, with the decoders' memories by name
OTHER_BLOCK_RAMS = {"merger": 4, "hyperram": 1, "mac": 4, "regs": 1, "slice0": 16, "slice1": 16, "slice2": 16,
                    "slice3": 16, "slice4": 16, "slice5": 16}
DECODER_MEMORIES = {**{f"u_datapath.g_app_{half}[{group}].u_app.memory.0": 4
                       for half in ("high", "low") for group in range(4)},
                    "u_datapath.u_fifo.memory.0": 9, "u_datapath.u_check.memory.0": 4,
                    "u_datapath.u_sign.memory.0": 1, "u_schedule.rom.0": 1}


def block_ram_choice(extra=0):
    design = Design()
    units = {}
    for unit, count in OTHER_BLOCK_RAMS.items():
        for index in range(count):
            units[design.cell(f"{unit}.memory.{index}", "DP16KD").name] = unit
    for decoder in ("decoder0", "decoder1"):
        for prefix, count in DECODER_MEMORIES.items():
            for index in range(count + (extra if prefix.endswith("fifo.memory.0") else 0)):
                units[design.cell(f"{decoder}.{prefix}.{index}", "DP16KD").name] = decoder
    context = Context(design)
    floorplan = load_floorplan(context)
    sites = {(x, y): f"bel {x} {y}" for x in BLOCK_RAM_COLUMNS for y in (22, 46, 70, 82)}
    floorplan["place_block_rams"](units, sites)
    located = {bel: site for site, bel in sites.items()}
    return {name: located[cell.attrs["BEL"]] for name, cell in context.cells}, units


def test_decoders_hold_47_block_rams_with_the_app_halves_stacked():
    chosen, units = block_ram_choice()
    assert len(set(chosen.values())) == len(chosen) == 200
    for decoder, (left, right) in (("decoder0", (2, 61)), ("decoder1", (62, 124))):
        mine = {name: site for name, site in chosen.items() if units[name] == decoder}
        assert len(mine) == 47
        assert all(left <= x <= right and y in (22, 46) for x, y in mine.values())
        high = sorted(site for name, site in mine.items() if ".g_app_high[" in name)
        low = sorted(site for name, site in mine.items() if ".g_app_low[" in name)
        assert len(high) == len(low) == 16
        assert [x for x, _ in high] == [x for x, _ in low]
        assert {y for _, y in high} == {22} and {y for _, y in low} == {46}
        # each group of four, read at one copy of the read address, takes four
        # neighbouring columns of the sixteen
        columns = [x for x, _ in high]
        for half in ("high", "low"):
            for group in range(4):
                group_columns = sorted(site[0] for name, site in mine.items()
                                       if f".g_app_{half}[{group}]." in name)
                assert group_columns == columns[4 * group:4 * group + 4]


def test_a_decoder_short_of_sites_is_refused():
    try:
        block_ram_choice(extra=2)
    except RuntimeError as error:
        assert "free sites" in str(error)
    else:
        raise AssertionError("two more block RAMs per decoder must not find sites")
