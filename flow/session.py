# OpenROAD session utilities

import math
import os

import odb
from openroad import Design, Tech


class Session:
    """An OpenROAD session with the level's settings loaded."""

    def __init__(self):
        self.tech = Tech()
        self.design = Design(self.tech)
        self.tcl("source flow/load.tcl")
        self.level = os.environ["LEVEL"]
        self.out = f"build/{self.level}"

    def tcl(self, command):
        # Catch Tcl errors here, because an error that reaches evalTclString ends the session with a crash.
        status = self.design.evalTclString(f"catch {{{command}}} ::flow_result")
        result = self.design.evalTclString("set ::flow_result")
        if status == "1":
            raise RuntimeError(f"{command.split()[0]}: {result}")
        return result

    def get(self, name):
        return self.tcl(f"set {name}")

    def get_list(self, name):
        count = int(self.tcl(f"llength ${name}"))
        return [self.tcl(f"lindex ${name} {index}") for index in range(count)]

    def get_dict(self, name):
        keys = self.get_list(name)[0::2]
        return {key: self.tcl(f"dict get ${name} {{{key}}}") for key in keys}

    @property
    def block(self):
        return self.design.getBlock()

    @property
    def db(self):
        return self.design.getDb()

    def dbu(self, microns):
        return int(round(microns * self.block.getDbUnitsPerMicron()))

    def um(self, dbu):
        return dbu / self.block.getDbUnitsPerMicron()

    def read_netlist(self, netlist):
        self.tcl("read_physical_views")
        self.tcl("read_timing_views")
        self.tcl(f"read_verilog {netlist}")
        self.tcl(f"link_design {self.get('design')}")

    def read_database(self, database):
        self.tcl(f"read_db {database}")
        self.tcl("read_timing_views")


def snap_down(value, grid, origin=0):
    return origin + math.floor((value - origin) / grid) * grid


def snap_up(value, grid, origin=0):
    return origin + math.ceil((value - origin) / grid) * grid


def track_positions(block, layer):
    """Track centres of a layer across its preferred direction, in DBU."""
    grid = block.findTrackGrid(layer)
    if layer.getDirection() == "VERTICAL":
        return sorted(grid.getGridX())
    return sorted(grid.getGridY())


def nearest_free(tracks, target, taken):
    """The track nearest to target that no pin holds yet."""
    index = min(range(len(tracks)), key=lambda i: abs(tracks[i] - target))
    for step in range(len(tracks)):
        for candidate in (index - step, index + step):
            if 0 <= candidate < len(tracks) and tracks[candidate] not in taken:
                taken.add(tracks[candidate])
                return tracks[candidate]
    raise RuntimeError("no free track left for a pin")


def place_pin(block, bterm, layer, centre, edge):
    """Put a pin of minimum width and area on a die edge, centred on a track."""
    die = block.getDieArea()
    width = layer.getWidth()
    min_area = layer.getArea() * block.getDbUnitsPerMicron() ** 2
    depth = max(2 * width, int(math.ceil(min_area / width)))
    depth += depth % 2
    half = width // 2
    pin = odb.dbBPin.create(bterm)
    if edge == "south":
        odb.dbBox.create(pin, layer, centre - half, die.yMin(), centre + half, die.yMin() + depth)
    elif edge == "north":
        odb.dbBox.create(pin, layer, centre - half, die.yMax() - depth, centre + half, die.yMax())
    elif edge == "west":
        odb.dbBox.create(pin, layer, die.xMin(), centre - half, die.xMin() + depth, centre + half)
    elif edge == "east":
        odb.dbBox.create(pin, layer, die.xMax() - depth, centre - half, die.xMax(), centre + half)
    else:
        raise ValueError(edge)
    pin.setPlacementStatus("FIRM")
    return pin


def bus_bit(name):
    """('phy_rxd', 17) for 'phy_rxd[17]', (name, None) for a scalar."""
    if name.endswith("]") and "[" in name:
        base, index = name[:-1].rsplit("[", 1)
        return base, int(index)
    return name, None


def place_pins_from_table(block, tech, table):
    """Place every signal pin where the level's frozen pin table puts it."""
    scale = block.getDbUnitsPerMicron()
    rows = {}
    with open(table) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            edge, centre, name, layer = line.split()
            rows[name] = (edge, int(round(float(centre) * scale)), tech.findLayer(layer))
    ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    missing = sorted(bterm.getName() for bterm in ports if bterm.getName() not in rows)
    extra = sorted(set(rows) - {bterm.getName() for bterm in ports})
    if missing or extra:
        raise RuntimeError(f"pin table {table}: {len(missing)} ports without a row ({missing[:4]}), "
                           f"{len(extra)} rows without a port ({extra[:4]})")
    for bterm in ports:
        edge, centre, layer = rows[bterm.getName()]
        place_pin(block, bterm, layer, centre, edge)
    return len(ports)
