# rxl_link floorplan

import fnmatch
import json
import math

import scan
from session import Session, bus_bit, nearest_free, place_pin, track_positions

session = Session()
session.read_netlist(f"{session.out}/synth.v")
block = session.block
tech = session.db.getTech()
print(f"floorplan: {session.level} from {session.out}/synth.v")

# Measure the synthesized cells and macros
dbu2 = block.getDbUnitsPerMicron() ** 2
cell_area = 0.0
macro_area = 0.0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu2
    if master.isBlock():
        macro_area += area
        macros.append(inst)
    else:
        cell_area += area

# Leave buffering to placement, where wire lengths are known
session.tcl("remove_buffers")

# Size an almost square core at the starting utilization
# The core's north edge lies on the M4 track grid, so that macros flush with it keep their M4 pins on track.
utilization = float(session.get("core_utilization"))
aspect = float(session.get("core_aspect"))
margin = session.dbu(float(session.get("core_margin")))
site = None
for lib in session.db.getLibs():
    site = site or lib.findSite(session.get("site"))
row_height = site.getHeight()
m4_pitch = tech.findLayer("M4").getPitch()
core_um2 = (cell_area + macro_area) / utilization
height = round(session.dbu(math.sqrt(core_um2 * aspect)) / row_height) * row_height
while (margin + height) % m4_pitch:
    height += row_height
width = round(session.dbu(core_um2 / session.um(height)) / site.getWidth()) * site.getWidth()
print(f"floorplan: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
      f"core {session.um(width):.3f} x {session.um(height):.3f} um")
die = [0, 0, session.um(width + 2 * margin), session.um(height + 2 * margin)]
core_box = [session.um(margin), session.um(margin), session.um(margin + width), session.um(margin + height)]
session.tcl(f"initialize_floorplan -die_area {{{' '.join(map(str, die))}}} "
            f"-core_area {{{' '.join(map(str, core_box))}}} -site {session.get('site')}")
session.tcl(f"source {session.get('tracks_script')}")
core = block.getCoreArea()

# Place the SRAMs in the north corners
places = session.get_dict("macro_places")
halo = session.dbu(float(session.get("macro_halo")))
for pattern, place in places.items():
    corner, orient = place.split()
    found = [inst for inst in macros if fnmatch.fnmatch(inst.getName(), pattern)]
    if len(found) != 1:
        raise RuntimeError(f"{len(found)} macros match {pattern}")
    inst = found[0]
    master = inst.getMaster()
    x = core.xMin() if corner.endswith("west") else core.xMax() - master.getWidth()
    y = core.yMax() - master.getHeight()
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    print(f"floorplan: {inst.getName()} at ({session.um(x):.3f}, {session.um(y):.3f}) {orient}")
unplaced = [inst.getName() for inst in macros if not inst.isFixed()]
if unplaced:
    raise RuntimeError(f"macros without a place: {unplaced}")

# Find the column between the SRAMs
west_edge = max([inst.getBBox().xMax() for inst in macros if inst.getBBox().xMin() == core.xMin()] + [core.xMin()])
east_edge = min([inst.getBBox().xMin() for inst in macros if inst.getBBox().xMax() == core.xMax()] + [core.xMax()])
column = (west_edge + halo, east_edge - halo)

# Sort the ports by edge
pin_layers = [tech.findLayer(name) for name in session.get_list("pin_layers")]
tracks = {layer.getName(): track_positions(block, layer) for layer in pin_layers}
taken = {layer.getName(): set() for layer in pin_layers}
south_names = session.get_list("south_pins")
clock_name = session.get("clock_port")
south = {name: {} for name in south_names}
north = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    base, index = bus_bit(bterm.getName())
    if base in south:
        south[base][index] = bterm
    elif bterm.getName() != clock_name:
        north.append(bterm)

# Put each lane's PHY pins under its slice, in lane order, on alternate layers
lanes = int(session.get("lanes"))
slice_width = (core.xMax() - core.xMin()) / lanes
for lane in range(lanes):
    names = []
    for base in south_names:
        per_lane = len(south[base]) // lanes
        names += [south[base][lane * per_lane + bit] for bit in range(per_lane)]
    for position, bterm in enumerate(names):
        layer = pin_layers[position % len(pin_layers)]
        target = core.xMin() + lane * slice_width + (position + 0.5) * slice_width / len(names)
        centre = nearest_free(tracks[layer.getName()], target, taken[layer.getName()])
        place_pin(block, bterm, layer, centre, "south")


# Put the clock at the column's centre and the rest around it, slot 0 of the switch bus west, slot 1 east
def upper_half(bterm):
    base, index = bus_bit(bterm.getName())
    bits = sum(1 for other in north if bus_bit(other.getName())[0] == base)
    return index is not None and index >= bits // 2


switch = [bterm for bterm in north if bterm.getName().startswith("vs_")]
middle = [bterm for bterm in north if not bterm.getName().startswith("vs_")]
west = [bterm for bterm in switch if not upper_half(bterm)] + middle[:len(middle) // 2]
east = middle[len(middle) // 2:] + [bterm for bterm in switch if upper_half(bterm)]
clock = block.findBTerm(clock_name)
centre_x = (column[0] + column[1]) // 2
clock_layer = pin_layers[-1]
place_pin(block, clock, clock_layer, nearest_free(tracks[clock_layer.getName()], centre_x, taken[clock_layer.getName()]),
          "north")
sequence = west + [None] + east
step = (column[1] - column[0]) / len(sequence)
for position, bterm in enumerate(sequence):
    if bterm is None:
        continue
    layer = pin_layers[position % len(pin_layers)]
    target = column[0] + (position + 0.5) * step
    centre = nearest_free(tracks[layer.getName()], target, taken[layer.getName()])
    place_pin(block, bterm, layer, centre, "north")
print(f"floorplan: {sum(len(bits) for bits in south.values())} pins south, {len(north) + 1} north "
      f"in {session.um(column[0]):.2f} to {session.um(column[1]):.2f} um")

# Insert taps and cut rows around the macros
session.tcl(f"tapcell -distance {session.get('tap_distance')} -tapcell_master {session.get('tap_cell')} "
            f"-endcap_master {session.get('tap_cell')} -halo_width_x {session.get('macro_halo')} "
            f"-halo_width_y {session.get('macro_halo')}")

# Swap flops for scan flops
swapped = scan.replace_flops(session)

# Build the power grid
session.tcl(f"source flow/{session.level}/pdn.tcl")

# Record the floorplan
record = {
    "cell_area_um2": round(cell_area, 3),
    "macro_area_um2": round(macro_area, 3),
    "core_width_um": session.um(width),
    "core_height_um": session.um(height),
    "utilization": round((cell_area + macro_area) / (session.um(width) * session.um(height)), 4),
    "scan_flops": swapped,
}
with open(f"{session.out}/floorplan.json", "w") as out:
    json.dump(record, out, indent=2)
session.tcl(f"write_db {session.out}/floorplan.odb")
print(f"floorplan: utilization {record['utilization']:.3f}, written {session.out}/floorplan.odb")
