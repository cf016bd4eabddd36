# Pin order of each edge of a final database

import argparse
import sys

import odb

EDGES = ("south", "north", "west", "east")
ALONG = {"south": "west to east", "north": "west to east", "west": "south to north", "east": "south to north"}


def say(text):
    print(f"pin_order: {text}", flush=True)


def database_pins(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None:
        sys.exit(f"pin_order: FAIL {path} holds no design")
    block = chip.getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    rows = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(bterm.getBPins())
        if len(pins) != 1:
            sys.exit(f"pin_order: FAIL {bterm.getName()} has {len(pins)} pins")
        box = list(pins[0].getBoxes())[0]
        if box.yMin() == die.yMin():
            edge, centre = "south", (box.xMin() + box.xMax()) // 2
        elif box.yMax() == die.yMax():
            edge, centre = "north", (box.xMin() + box.xMax()) // 2
        elif box.xMin() == die.xMin():
            edge, centre = "west", (box.yMin() + box.yMax()) // 2
        elif box.xMax() == die.xMax():
            edge, centre = "east", (box.yMin() + box.yMax()) // 2
        else:
            sys.exit(f"pin_order: FAIL {bterm.getName()} is not on an edge")
        rows[bterm.getName()] = (edge, f"{centre / scale:.3f}", box.getTechLayer().getName())
    return block.getName(), rows


def table_pins(path):
    rows = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or fields[0] not in EDGES:
                sys.exit(f"pin_order: FAIL unparsed line {number} of {path}: {line.rstrip()}")
            edge, centre, name, layer = fields
            rows[name] = (edge, f"{float(centre):.3f}", layer)
    if not rows:
        sys.exit(f"pin_order: FAIL no pins in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of each edge of a final database.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--table", required=True, help="the level's frozen pin table")
    parser.add_argument("--out", required=True, help="folder for <level>_pins_<edge>.txt")
    args = parser.parse_args()

    # Read the database's pins and the frozen table
    design, placed = database_pins(args.odb)
    if design != args.level:
        sys.exit(f"pin_order: FAIL {args.odb} holds {design}, not {args.level}")
    frozen = table_pins(args.table)
    say(f"{len(placed)} signal pins in {args.odb}, {len(frozen)} rows in {args.table}")

    # Fail where the database has left the frozen table
    differ = []
    for name in sorted(set(placed) | set(frozen)):
        if placed.get(name) != frozen.get(name):
            differ.append(f"{name}: database {placed.get(name, 'no pin')}, table {frozen.get(name, 'no row')}")
    if differ:
        for line in differ[:20]:
            say(line)
        sys.exit(f"pin_order: FAIL {len(differ)} pins of {args.odb} differ from {args.table}")

    # Write each edge in order along it
    for edge in EDGES:
        pins = sorted((float(centre), name, layer) for name, (side, centre, layer) in placed.items() if side == edge)
        path = f"{args.out}/{args.level}_pins_{edge}.txt"
        with open(path, "w") as out:
            out.write(f"# {args.level} pins of the {edge} edge, {ALONG[edge]}, written by scripts/pin_order.py "
                      f"from {args.odb}\n")
            out.write("# pin\tlayer\tcentre_um\n")
            for centre, name, layer in pins:
                out.write(f"{name}\t{layer}\t{centre:.3f}\n")
        say(f"{len(pins)} pins of the {edge} edge written to {path}")


if __name__ == "__main__":
    main()
