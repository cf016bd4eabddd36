# rxl_link floorplan

import fnmatch
import json

import scan
from session import Session, place_pins_from_table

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

# Make the frozen core
# The outline was set at RTL freeze from the synthesized cells at the starting utilization, and is now held as
# stated numbers, so that the partition's edges do not move with its netlist.
margin = session.dbu(float(session.get("core_margin")))
width = session.dbu(float(session.get("core_width")))
height = session.dbu(float(session.get("core_height")))
die = [0, 0, session.um(width + 2 * margin), session.um(height + 2 * margin)]
core_box = [session.um(margin), session.um(margin), session.um(margin + width), session.um(margin + height)]
session.tcl(f"initialize_floorplan -die_area {{{' '.join(map(str, die))}}} "
            f"-core_area {{{' '.join(map(str, core_box))}}} -site {session.get('site')}")
session.tcl(f"source {session.get('tracks_script')}")
print(f"floorplan: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
      f"core {session.um(width):.3f} x {session.um(height):.3f} um, die {die[2] * die[3]:.1f} um2")

# Place the SRAMs at their frozen places
places = session.get_dict("macro_places")
for pattern, place in places.items():
    x, y, orient = place.split()
    found = [inst for inst in macros if fnmatch.fnmatch(inst.getName(), pattern)]
    if len(found) != 1:
        raise RuntimeError(f"{len(found)} macros match {pattern}")
    inst = found[0]
    inst.setOrient(orient)
    inst.setLocation(session.dbu(float(x)), session.dbu(float(y)))
    inst.setPlacementStatus("FIRM")
    print(f"floorplan: {inst.getName()} at ({float(x):.3f}, {float(y):.3f}) {orient}")
unplaced = [inst.getName() for inst in macros if not inst.isFixed()]
if unplaced:
    raise RuntimeError(f"macros without a place: {unplaced}")

# Place the pins from the frozen table
placed = place_pins_from_table(block, tech, session.get("pin_table"))
print(f"floorplan: {placed} pins placed from {session.get('pin_table')}")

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
    "die_area_um2": round(die[2] * die[3], 3),
    "core_width_um": session.um(width),
    "core_height_um": session.um(height),
    "utilization": round((cell_area + macro_area) / (session.um(width) * session.um(height)), 4),
    "scan_flops": swapped,
}
with open(f"{session.out}/floorplan.json", "w") as out:
    json.dump(record, out, indent=2)
session.tcl(f"write_db {session.out}/floorplan.odb")
print(f"floorplan: starting utilization {record['utilization']:.4f}, written {session.out}/floorplan.odb")
