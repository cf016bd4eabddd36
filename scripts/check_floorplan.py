#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import os
import re
import subprocess
import sys

SPEC_UTILIZATION = 0.52
UTILIZATION_ROUNDING = 0.015
LANES = 16
SOUTH_PINS = {"phy_rxd", "phy_lock"}
PARTITION_PIN_LAYERS = {"M3", "M5"}
CLOCK_PORT = "lclk"
MACRO_CORNERS = {"*bank0*": ("north-west", "MY"), "*bank1*": ("north-east", "R0")}
MAX_CHANNEL_UM = 12.0


LISTED_MISSES = "scripts/listed_misses"


def read_listed_misses(path=LISTED_MISSES):
    """Known misses {key: reason}, each a line 'key reason'."""
    listed = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) != 2:
                sys.exit(f"check_floorplan: {path}:{number}: unparsed line: {line.rstrip()}")
            listed[fields[0]] = fields[1].strip()
    return listed


class Checker:
    """Collects failures, so that one run reports them all."""

    def __init__(self, listed=None):
        self.failures = 0
        self.passes = 0
        self.open = 0
        self.listed = listed or {}

    def expect(self, condition, what, detail="", key=None):
        # A listed miss is reported as open; once it passes, the list is wrong and the check fails
        if key in self.listed:
            if condition:
                self.failures += 1
                print(f"check_floorplan: FAIL {what}: passes, but {LISTED_MISSES} lists {key} as a miss")
            else:
                self.open += 1
                print(f"check_floorplan: OPEN {what}{': ' + detail if detail else ''} (listed miss: {self.listed[key]})")
            return condition
        if condition:
            self.passes += 1
            print(f"check_floorplan: ok   {what}")
        else:
            self.failures += 1
            print(f"check_floorplan: FAIL {what}{': ' + detail if detail else ''}")
        return condition


def plain(name):
    return name.replace("\\", "")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# Checks common to both levels

def check_settings(session, check, limits):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer")
    signal = session.get_list("signal_layers")
    clock = session.get_list("clock_layers")
    check.expect(signal[-1] == top_layer and clock[-1] == top_layer,
                 f"signals and clocks route up to {top_layer}", f"signal {signal}, clock {clock}")
    check.expect(all(layer_number(name) >= 1 for name in signal + clock), "routing starts at M1 or above")
    check.expect(session.get("power_pin_layer") == supply_layer, f"flow puts the supply pins on {supply_layer}",
                 session.get("power_pin_layer"))
    layers = set()
    for bterm in session.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers.update(box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes())
    check.expect(layers == {supply_layer}, f"supply pins are on {supply_layer}", f"found {sorted(layers)}")


def check_supply_wires(block, check, allowed):
    layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                # Via stacks leave small fill patches on the layers they cross
                if not box.isVia() and box.getWireShapeType() != "DRCFILL":
                    layers.add(box.getTechLayer().getName())
    check.expect(layers and layers <= set(allowed), f"grid only on {', '.join(allowed)}", f"found {sorted(layers)}")


def check_signal_wires(block, check, top_layer):
    import odb

    routed = 0
    high = set()
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        decoder.begin(net.getWire())
        while True:
            operation = decoder.next()
            if operation == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and (layer_number(layer.getName()) or 0) > top_layer:
                high.add(net.getName())
    check.expect(not high, f"no signal wire above M{top_layer} ({routed} nets routed)", f"{len(high)} nets")


def master_areas(session, netlist):
    """Cell and macro area of the synthesized netlist, from the views in the database."""
    dbu2 = session.block.getDbUnitsPerMicron() ** 2
    cells = 0.0
    macros = 0.0
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
    with open(netlist) as source:
        text = source.read()
    for kind, _ in pattern.findall(text):
        master = session.db.findMaster(kind)
        if master is None:
            continue
        area = master.getWidth() * master.getHeight() / dbu2
        if master.isBlock():
            macros += area
        else:
            cells += area
    return cells, macros


def scan_trace(block, check, session):
    """Follow each chain from scan_in through SI and QN to scan_out."""
    from scan import clock_source, split_master

    chains = session.get_dict("scan_chains")
    avoid = session.get_list("scan_end_avoid")
    exempt = set(session.get_list("scan_exempt"))

    def loads_through_buffers(net, depth=0):
        found = []
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            base, _ = split_master(iterm.getInst().getMaster().getName())
            if base.startswith(("BUF", "HB")) and depth < 16:
                output = [it for it in iterm.getInst().getITerms() if it.isOutputSignal()][0]
                if output.getNet() is not None:
                    found += loads_through_buffers(output.getNet(), depth + 1)
            else:
                found.append(iterm)
        for bterm in net.getBTerms():
            found.append(bterm)
        return found

    scan_flops = set()
    plain_flops = []
    for inst in block.getInsts():
        base, _ = split_master(inst.getMaster().getName())
        if base.startswith("SDF"):
            scan_flops.add(inst.getName())
        elif base.startswith(("DFF", "DHL", "DLL")) and base not in exempt:
            plain_flops.append(inst.getName())
    check.expect(not plain_flops, "every flop outside the synchronizers is a scan flop",
                 f"{len(plain_flops)} plain flops, e.g. {plain(plain_flops[0]) if plain_flops else ''}")

    seen = set()
    lengths = {}
    for clock, text in chains.items():
        for index in [int(word) for word in text.split()]:
            scan_in = block.findBTerm(f"scan_in[{index}]")
            scan_out = f"scan_out[{index}]"
            if scan_in is None or scan_in.getNet() is None:
                check.expect(False, f"chain {index} starts at scan_in[{index}]", "port missing or open")
                continue
            net = scan_in.getNet()
            flops = []
            ended = False
            problem = ""
            for _ in range(len(scan_flops) + 1):
                loads = loads_through_buffers(net)
                ports = [load for load in loads if not hasattr(load, "getInst")]
                inputs = [load for load in loads if hasattr(load, "getInst") and load.getMTerm().getName() == "SI"
                          and load.getInst().getName() not in flops]
                if any(port.getName() == scan_out for port in ports):
                    ended = True
                    break
                if len(inputs) != 1:
                    problem = f"{len(inputs)} scan inputs after {len(flops)} flops"
                    break
                flop = inputs[0].getInst()
                flops.append(flop.getName())
                net = flop.findITerm("QN").getNet()
                if net is None:
                    problem = f"{plain(flop.getName())} drives nothing"
                    break
            if not check.expect(ended, f"chain {index} runs from scan_in[{index}] to {scan_out}", problem):
                continue
            clocks = {clock_source(block.findInst(name).findITerm("CLK")) for name in flops}
            check.expect(clocks == {clock}, f"chain {index} ({len(flops)} flops) is on {clock} only", str(clocks))
            check.expect(not any(fnmatch.fnmatch(flops[-1], pattern) for pattern in avoid),
                         f"chain {index} does not end on a synchronizer's first stage", plain(flops[-1]))
            repeated = seen.intersection(flops)
            check.expect(not repeated, f"chain {index} has no flop of another chain", f"{len(repeated)} in two chains")
            seen.update(flops)
            lengths.setdefault(clock, []).append(len(flops))
    missing = scan_flops - seen
    check.expect(not missing, f"every scan flop ({len(scan_flops)}) is on a chain", f"{len(missing)} left out")
    for clock, counts in lengths.items():
        mean = sum(counts) / len(counts)
        check.expect(max(counts) - min(counts) <= max(2, 0.05 * mean), f"chains on {clock} are balanced",
                     f"{min(counts)} to {max(counts)}")
        print(f"check_floorplan: chain lengths on {clock}: {counts}")


# Partition

def check_partition(session, check, limits):
    block = session.block
    core = block.getCoreArea()
    die = block.getDieArea()
    um = session.um

    # Starting utilization and shape
    cells, macros = master_areas(session, f"{session.out}/synth.v")
    core_area = um(core.dx()) * um(core.dy())
    utilization = (cells + macros) / core_area
    check.expect(SPEC_UTILIZATION - UTILIZATION_ROUNDING <= utilization <= SPEC_UTILIZATION + 1e-3,
                 f"synthesized cells and macros fill {utilization:.1%} of the {um(core.dx()):.2f} x "
                 f"{um(core.dy()):.2f} um core", key="rxl_link:start_utilization")
    check.expect(0.9 <= core.dx() / core.dy() <= 1.1, "core is about square", f"{core.dx() / core.dy():.2f}")

    # SRAMs flush with the north corners, pins towards the column
    halo = session.dbu(float(session.get("macro_halo")))
    check.expect(halo > 0, "macros have a halo", session.get("macro_halo"))
    macros_found = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check.expect(len(macros_found) == 2, "two SRAMs", str(len(macros_found)))
    column = [core.xMin(), core.xMax()]
    for pattern, (corner, orient) in MACRO_CORNERS.items():
        insts = [inst for inst in macros_found if fnmatch.fnmatch(inst.getName(), pattern)]
        if not check.expect(len(insts) == 1, f"one macro matches {pattern}"):
            continue
        inst = insts[0]
        box = inst.getBBox()
        x_flush = box.xMin() == core.xMin() if corner.endswith("west") else box.xMax() == core.xMax()
        check.expect(x_flush and box.yMax() == core.yMax(), f"{plain(inst.getName())} is flush with the {corner} corner",
                     f"({um(box.xMin()):.3f}, {um(box.yMin()):.3f})")
        check.expect(inst.getOrient() == orient, f"{plain(inst.getName())} is {orient}", inst.getOrient())
        pins_x = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin_box = iterm.getBBox()
            pins_x.append((pin_box.xMin() + pin_box.xMax()) / 2)
        centre = (box.xMin() + box.xMax()) / 2
        inward = all(x > centre for x in pins_x) if corner.endswith("west") else all(x < centre for x in pins_x)
        check.expect(pins_x and inward, f"{plain(inst.getName())} pins face the column")
        if corner.endswith("west"):
            column[0] = max(column[0], box.xMax() + halo)
        else:
            column[1] = min(column[1], box.xMin() - halo)

    # Keep-outs around the SRAMs
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros_found:
            zone = macro.getBBox()
            if box.xMin() < zone.xMax() + halo and zone.xMin() - halo < box.xMax() and \
                    box.yMin() < zone.yMax() + halo and zone.yMin() - halo < box.yMax():
                intruders += 1
    check.expect(intruders == 0, "no cell inside an SRAM's halo", f"{intruders} cells")
    rows_in = 0
    for row in block.getRows():
        box = row.getBBox()
        for macro in macros_found:
            zone = macro.getBBox()
            if box.xMin() < zone.xMax() + halo and zone.xMin() - halo < box.xMax() and \
                    box.yMin() < zone.yMax() + halo and zone.yMin() - halo < box.yMax():
                rows_in += 1
    check.expect(rows_in == 0, "no row inside an SRAM's halo", f"{rows_in} rows")

    # Pins: PHY south in lane slices, the rest north within the column
    lanes = LANES
    south = SOUTH_PINS
    allowed = PARTITION_PIN_LAYERS
    slice_width = core.dx() / lanes
    counts = {}
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} has no pin")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        x = (box.xMin() + box.xMax()) / 2
        base = name.split("[")[0]
        if layer not in allowed:
            wrong.append(f"{name} on {layer}")
        if base in south:
            index = int(name[name.index("[") + 1:-1])
            per_lane = sum(1 for other in block.getBTerms() if other.getName().split("[")[0] == base) // lanes
            lane = index // per_lane
            inside = core.xMin() + lane * slice_width <= x <= core.xMin() + (lane + 1) * slice_width
            if box.yMin() != die.yMin() or not inside:
                wrong.append(f"{name} not under lane slice {lane}")
            counts["south"] = counts.get("south", 0) + 1
        else:
            if box.yMax() != die.yMax() or not column[0] <= x <= column[1]:
                wrong.append(f"{name} not on the north edge within the column")
            counts["north"] = counts.get("north", 0) + 1
    check.expect(not wrong, f"pin sides and layers ({counts.get('south', 0)} south, {counts.get('north', 0)} north)",
                 "; ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else ""))
    clock = block.findBTerm(CLOCK_PORT)
    clock_box = [box for pin in clock.getBPins() for box in pin.getBoxes()][0]
    clock_x = (clock_box.xMin() + clock_box.xMax()) / 2
    check.expect(abs(clock_x - (column[0] + column[1]) / 2) <= session.dbu(1.0), "clock pin at the column's centre",
                 f"{um(clock_x):.2f} um")

    # Layers of the grid and the wires
    check_settings(session, check, limits)
    check_supply_wires(block, check, ["M1", "M2", "M5", "M6"])
    check_signal_wires(block, check, layer_number(limits["routing"]["top_layer"]))

    # Scan
    scan_trace(block, check, session)


# Top level

def check_top(session, check, limits):
    block = session.block
    die = block.getDieArea()
    um = session.um
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                        key=lambda inst: inst.getBBox().xMin())
    names = [plain(inst.getName()) for inst in partitions]
    check.expect(names == [f"u_link{index}" for index in range(8)], "eight partitions u_link0 to u_link7, west to east",
                 str(names))
    if not partitions:
        return
    check.expect(all(inst.getOrient() == "R0" for inst in partitions), "partitions are unmirrored")
    boxes = [inst.getBBox() for inst in partitions]
    check.expect(all(abs(um(box.yMin() - die.yMin()) - 2.0) < 0.01 for box in boxes), "partitions stand 2 um above the south edge")
    margins = (um(boxes[0].xMin() - die.xMin()), um(die.xMax() - boxes[-1].xMax()))
    check.expect(all(abs(margin - 6.0) < 0.15 for margin in margins), "margins of about 6 um west and east",
                 f"{margins[0]:.3f} and {margins[1]:.3f} um")
    channels = [um(boxes[index + 1].xMin() - boxes[index].xMax()) for index in range(len(boxes) - 1)]
    check.expect(all(0 < channel <= MAX_CHANNEL_UM for channel in channels),
                 f"channels of {min(channels):.2f} to {max(channels):.2f} um, at most {MAX_CHANNEL_UM:.0f}")
    strip_bottom = max(box.yMax() for box in boxes)
    strip = um(die.yMax() - strip_bottom)
    check.expect(12.0 <= strip <= 20.0, f"strip of {strip:.2f} um above the partitions")

    # Cells only in the strip
    outside = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        if inst.getBBox().yMin() < strip_bottom:
            outside += 1
    check.expect(outside == 0, "the top's cells stand only in the strip", f"{outside} cells below it")

    # Pins above and below their partition's pins
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes_pin = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes_pin:
            wrong.append(f"{name} has no pin")
            continue
        box = boxes_pin[0]
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        targets = []
        for iterm in (bterm.getNet().getITerms() if bterm.getNet() else []):
            if iterm.getInst().getMaster().isBlock():
                geometry = iterm.getBBox()
                targets.append((geometry.xMin() + geometry.xMax()) / 2)
        if not targets and name.startswith(("phy_", "vs_")):
            wrong.append(f"{name} does not reach a partition pin directly")
            continue
        if name.startswith(("phy_", "vs_")) or (targets and name.startswith("scan_")):
            edge_ok = box.yMin() == die.yMin() if name.startswith("phy_") else box.yMax() == die.yMax()
            aligned = targets and min(abs(x - target) for target in targets) <= session.dbu(0.5)
            if not (edge_ok and aligned):
                wrong.append(f"{name} not in line with its partition pin")
        elif name == "lclk":
            if box.yMax() != die.yMax() or abs(x - (die.xMin() + die.xMax()) / 2) > session.dbu(2.0):
                wrong.append("lclk not at the north centre")
        else:
            if box.xMax() != die.xMax() or not strip_bottom <= y <= die.yMax():
                wrong.append(f"{name} not on the east edge within the strip")
    check.expect(not wrong, "pins in line with the partitions, the rest east within the strip, lclk north centre",
                 "; ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else ""))

    check_settings(session, check, limits)
    check_supply_wires(block, check, ["M1", "M2", "M5", "M6", "M7", "M8", "M9"])
    check_signal_wires(block, check, layer_number(limits["routing"]["top_layer"]))
    scan_trace(block, check, session)


def inside_openroad():
    import tomllib

    from session import Session

    level = os.environ["LEVEL"]
    database = os.environ["CHECK_FLOORPLAN_ODB"]
    session = Session()
    session.read_database(database)
    with open(f"signoff/{level}.limits.toml", "rb") as source:
        limits = tomllib.load(source)
    check = Checker(read_listed_misses())
    print(f"check_floorplan: {level} from {database}")
    if level == "rxl_link":
        check_partition(session, check, limits)
    else:
        check_top(session, check, limits)
    print(f"check_floorplan: {check.passes} passed, {check.failures} failed, {check.open} listed misses")
    sys.exit(1 if check.failures else 0)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=["rxl_link", "agung_rxl"])
    parser.add_argument("--odb", help="placed database (default: the newer of place.odb and ci/3_place.odb)")
    args = parser.parse_args()

    database = args.odb
    if database is None:
        candidates = [f"build/{args.level}/place.odb", f"build/{args.level}/ci/3_place.odb"]
        present = [path for path in candidates if os.path.exists(path)]
        if not present:
            print(f"check_floorplan: FAIL no placed database for {args.level}: {', '.join(candidates)}")
            return 1
        database = max(present, key=os.path.getmtime)
    if not os.path.exists(database):
        print(f"check_floorplan: FAIL {database} is missing")
        return 1

    env = dict(os.environ, LEVEL=args.level, CHECK_FLOORPLAN_ODB=database, CHECK_FLOORPLAN_INSIDE="1",
               PYTHONPATH=os.pathsep.join(filter(None, ["flow", os.environ.get("PYTHONPATH")])))
    command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)]
    try:
        result = subprocess.run(command, env=env, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"check_floorplan: FAIL cannot run openroad: {error}")
        return 1
    if result.returncode != 0:
        print(f"check_floorplan: {args.level} FAILED")
    return result.returncode


if __name__ == "__main__":
    if os.environ.get("CHECK_FLOORPLAN_INSIDE") == "1":
        inside_openroad()
    else:
        sys.exit(main())
