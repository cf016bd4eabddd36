# agung_rxl floorplan

import json

import odb

import scan
from session import Session, place_pins_from_table

session = Session()
session.read_netlist(f"{session.out}/synth.v")
block = session.block
tech = session.db.getTech()
print(f"floorplan: {session.level} from {session.out}/synth.v")

# Leave buffering to placement, where wire lengths are known
session.tcl("remove_buffers")

# Find the partitions
master_name = session.get("partition_master")
partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master_name),
                    key=lambda inst: inst.getName())
count = int(session.get("partition_count"))
if len(partitions) != count:
    raise RuntimeError(f"{len(partitions)} instances of {master_name}, {count} expected")
master = partitions[0].getMaster()
width = master.getWidth()
height = master.getHeight()

# Check the partition's frozen outline
# The die, the partition places and the pins are held as stated numbers, frozen at RTL freeze.
expected = (session.dbu(float(session.get("partition_width"))), session.dbu(float(session.get("partition_height"))))
if (width, height) != expected:
    raise RuntimeError(f"partition outline {session.um(width)} x {session.um(height)} um, frozen at "
                       f"{session.um(expected[0])} x {session.um(expected[1])} um")
die_width = session.dbu(float(session.get("die_width")))
die_height = session.dbu(float(session.get("die_height")))
margin = session.dbu(float(session.get("partition_margin")))
channel = session.dbu(float(session.get("partition_channel")))
south = session.dbu(float(session.get("partition_south")))
strip_bottom = south + height
site = None
for lib in session.db.getLibs():
    site = site or lib.findSite(session.get("site"))
row_height = site.getHeight()
if margin + count * width + (count - 1) * channel + margin != die_width:
    raise RuntimeError("the partition row does not fill the frozen die width")
print(f"floorplan: partition {session.um(width):.3f} x {session.um(height):.3f} um, channel {session.um(channel):.3f} um, "
      f"die {session.um(die_width):.3f} x {session.um(die_height):.3f} um")

# Make the core and its rows
inset = 20 * site.getWidth()
session.tcl(f"initialize_floorplan -die_area {{0 0 {session.um(die_width)} {session.um(die_height)}}} "
            f"-core_area {{{session.um(inset)} {session.um(row_height)} {session.um(die_width - inset)} "
            f"{session.um(die_height - row_height)}}} -site {session.get('site')}")
session.tcl(f"source {session.get('tracks_script')}")
core = block.getCoreArea()

# Place the partitions in one row, west to east, unmirrored so that lane order holds
for number, inst in enumerate(partitions):
    if inst.getName() != f"u_link{number}":
        raise RuntimeError(f"unexpected partition name {inst.getName()}")
    inst.setOrient("R0")
    inst.setLocation(margin + number * (width + channel), south)
    inst.setPlacementStatus("FIRM")
    print(f"floorplan: {inst.getName()} at ({session.um(margin + number * (width + channel)):.3f}, {session.um(south):.3f})")

# Keep cells out of the partition row, channels included
# The rows there go as well, so that no tap is placed in a channel.
halo = session.dbu(float(session.get("strip_halo")))
row_top = strip_bottom + halo
odb.dbBlockage.create(block, core.xMin(), core.yMin(), core.xMax(), row_top)
for row in list(block.getRows()):
    if row.getBBox().yMin() < row_top:
        odb.dbRow.destroy(row)

# Place the pins from the frozen table
# Each PHY, switch and chain pin stands in line with its partition pin, the clock at the north centre and the
# rest along the east edge within the strip.
placed = place_pins_from_table(block, tech, session.get("pin_table"))
print(f"floorplan: {placed} pins placed from {session.get('pin_table')}")

# Insert taps in the strip
session.tcl(f"tapcell -distance {session.get('tap_distance')} -tapcell_master {session.get('tap_cell')} "
            f"-endcap_master {session.get('tap_cell')}")

# Swap flops for scan flops
swapped = scan.replace_flops(session)

# Place each reset stage over the channel between the two partitions that it drives
# A stage serves a pair of partitions. Left to the placer, the stage for the west pair stood 250 um east of its pins,
# and its path into the partitions' rst_n missed by 105 ps after the clock tree. The flop is fixed in the strip's
# bottom row, on the first free sites from the channel's centre.
prefix = session.get("reset_stage_prefix")
stages = {}
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    if name.startswith(prefix):
        stages[int(name[len(prefix):].split("]")[0])] = inst
if len(stages) != count // 2 - 1:
    raise RuntimeError(f"{len(stages)} reset stages found, {count // 2 - 1} expected")
bottom = min(block.getRows(), key=lambda row: row.getOrigin()[1])
row_x, row_y = bottom.getOrigin()
site_width = bottom.getSite().getWidth()
taken = [inst.getBBox() for inst in block.getInsts()
         if inst.isPlaced() and inst.getBBox().yMin() <= row_y < inst.getBBox().yMax()]
for stage, inst in sorted(stages.items()):
    centre = margin + (2 * stage + 1) * width + 2 * stage * channel + channel // 2
    cell_width = inst.getMaster().getWidth()
    x = row_x + (centre - cell_width // 2 - row_x) // site_width * site_width
    while any(box.xMin() < x + cell_width and x < box.xMax() for box in taken):
        x += site_width
    inst.setOrient(bottom.getOrient())
    inst.setLocation(x, row_y)
    inst.setPlacementStatus("FIRM")
    taken.append(inst.getBBox())
    print(f"floorplan: {inst.getName()} fixed at ({session.um(x):.3f}, {session.um(row_y):.3f})")

# Place each partition's reset stage beside its rst_n pin
# The stage's path into the partition has the partition's reset budget, so the flop is fixed on the first free
# sites from the pin, in the lowest row clear of the partitions' grid halo. Over a partition the grid gives the
# strip's lowest rows no rails and the tap rows no taps: cells fixed in the bottom row there were cut off from both
# supplies and stood 70 um from a tap (run top-6).
clearance = session.dbu(float(session.get("fixed_row_clearance")))
fixed_row = min((row for row in block.getRows() if row.getOrigin()[1] >= strip_bottom + clearance),
                key=lambda row: row.getOrigin()[1])
row_x, row_y = fixed_row.getOrigin()
bottom = fixed_row
taken = [inst.getBBox() for inst in block.getInsts()
         if inst.isPlaced() and inst.getBBox().yMin() <= row_y < inst.getBBox().yMax()]
prefix = session.get("partition_reset_prefix")
stages = {}
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    if name.startswith(prefix):
        stages[int(name[len(prefix):].split("]")[0])] = inst
if len(stages) != count:
    raise RuntimeError(f"{len(stages)} partition reset stages found, {count} expected")
for number, inst in sorted(stages.items()):
    pin = partitions[number].findITerm(session.get("partition_reset_pin")).getBBox()
    centre = (pin.xMin() + pin.xMax()) // 2
    cell_width = inst.getMaster().getWidth()
    x = row_x + (centre - cell_width // 2 - row_x) // site_width * site_width
    while any(box.xMin() < x + cell_width and x < box.xMax() for box in taken):
        x += site_width
    inst.setOrient(bottom.getOrient())
    inst.setLocation(x, row_y)
    inst.setPlacementStatus("FIRM")
    taken.append(inst.getBBox())
    print(f"floorplan: {inst.getName()} fixed at ({session.um(x):.3f}, {session.um(row_y):.3f})")

# Place each slice's configuration registers beside the partition pins that they drive
# Their paths into a partition have its 150 ps budget. Left to the placer, a register in slice 2 stood some 70 um from
# its pin behind a cloned leaf buffer, 119 ps after the strip's mean, and its path missed by 35 ps at global route;
# another drove u_link0/cfg_train_timeout[1] over a wire that left a 69 ps edge against the partition's 60 ps
# (run top-5). Each register is fixed in the same row as the reset stages, on the free sites nearest its pin.
pattern = session.get("slice_register_pattern")
pins_prefix = session.get("slice_register_pins")
registers = {}
for inst in block.getInsts():
    registers[inst.getName().replace("\\", "")] = inst
fixed = 0
for number, partition in enumerate(partitions):
    for iterm in partition.getITerms():
        pin = iterm.getMTerm().getName()
        if not pin.startswith(pins_prefix):
            continue
        start = pattern.replace("NUMBER", str(number)) + pin + "$"
        found = [inst for name, inst in registers.items() if name.startswith(start)]
        if len(found) != 1:
            raise RuntimeError(f"{len(found)} registers named {start}*")
        inst = found[0]
        box = iterm.getBBox()
        centre = (box.xMin() + box.xMax()) // 2
        cell_width = inst.getMaster().getWidth()
        home = row_x + (centre - cell_width // 2 - row_x) // site_width * site_width
        for step in range(0, 4000):
            x = home + (step + 1) // 2 * site_width * (1 if step % 2 else -1)
            if not any(box.xMin() < x + cell_width and x < box.xMax() for box in taken):
                break
        else:
            raise RuntimeError(f"no free site near {partition.getName()}/{pin}")
        inst.setOrient(bottom.getOrient())
        inst.setLocation(x, row_y)
        inst.setPlacementStatus("FIRM")
        taken.append(inst.getBBox())
        fixed += 1
print(f"floorplan: {fixed} slice registers fixed beside the partition pins that they drive")

# Build the power grid
session.tcl(f"source flow/{session.level}/pdn.tcl")

# Record the floorplan
record = {
    "die_width_um": session.um(die_width),
    "die_height_um": session.um(die_height),
    "partition_width_um": session.um(width),
    "partition_height_um": session.um(height),
    "channel_um": session.um(channel),
    "margin_um": session.um(margin),
    "strip_um": session.um(die_height - strip_bottom),
    "scan_flops": swapped,
}
with open(f"{session.out}/floorplan.json", "w") as out:
    json.dump(record, out, indent=2)
session.tcl(f"write_db {session.out}/floorplan.odb")
print(f"floorplan: written {session.out}/floorplan.odb")
