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
