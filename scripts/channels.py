#!/usr/bin/env python3
# Channels between partitions and partition utilization

import argparse
import json
import os
import re
import subprocess
import sys

PARTITION = "rxl_link"
TOP = "agung_rxl"
COPIES = 8
MAX_CHANNEL_UM = 12.0
START_UTILIZATION = 0.52
# The core is snapped to rows and tracks, so the synthesized cells fill a little less than the target.
START_BELOW = 0.015
START_ABOVE = 0.001
PHYSICAL = ("FILLER", "DECAP")


def say(text):
    print(f"channels: {text}", flush=True)


def open_block(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def core_um2(block):
    core = block.getCoreArea()
    return core.dx() * core.dy() / block.getDbUnitsPerMicron() ** 2


def master_um2(block, master):
    return master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2


def measure_top(path):
    _, block = open_block(path)
    um = 1.0 / block.getDbUnitsPerMicron()
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                        key=lambda inst: inst.getBBox().xMin())
    boxes = [(inst.getName(), inst.getMaster().getName(), inst.getBBox()) for inst in partitions]
    return {"partitions": [[name, master, box.xMin() * um, box.yMin() * um, box.xMax() * um, box.yMax() * um]
                           for name, master, box in boxes]}


def measure_partition(path, synthesized):
    _, block = open_block(path)
    core = core_um2(block)
    cells = taps = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            macros += master_um2(block, master)
        elif master.getType() == "CORE_WELLTAP" or name.startswith("TAPCELL"):
            taps += master_um2(block, master)
        elif not name.startswith(PHYSICAL) and master.getType() != "CORE_SPACER":
            cells += master_um2(block, master)

    # Synthesized cells and macros, with the areas of the database's masters
    start_cells = start_macros = 0.0
    unknown = set()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
    with open(synthesized) as source:
        for kind, _ in pattern.findall(source.read()):
            if kind == "module":
                continue
            master = block.getDataBase().findMaster(kind)
            if master is None:
                unknown.add(kind)
                continue
            if master.isBlock():
                start_macros += master_um2(block, master)
            else:
                start_cells += master_um2(block, master)
    return {"core": core, "cells": cells, "taps": taps, "macros": macros, "start_cells": start_cells,
            "start_macros": start_macros, "unknown": sorted(unknown)}


def inside_openroad():
    request = json.loads(os.environ["CHANNELS_REQUEST"])
    result = {"top": measure_top(request["top"]),
              "partition": measure_partition(request["partition"], request["synthesized"])}
    with open(os.environ["CHANNELS_RESULT"], "w") as out:
        json.dump(result, out)


def main():
    parser = argparse.ArgumentParser(description="Channels between partitions and the partition's utilization.")
    parser.add_argument("--stage", default="place", help="database of each level: place or final")
    parser.add_argument(f"--{PARTITION}", dest="partition", help="the partition's database")
    parser.add_argument(f"--{TOP}", dest="top", help="the top's database")
    parser.add_argument("--synthesized", default=f"build/{PARTITION}/synth.v", help="the partition's first netlist")
    parser.add_argument("--out", default="build/checks/channels", help="work folder")
    args = parser.parse_args()

    request = {"partition": args.partition or f"build/{PARTITION}/{args.stage}.odb",
               "top": args.top or f"build/{TOP}/{args.stage}.odb", "synthesized": args.synthesized}
    for label, path in request.items():
        if not os.path.exists(path):
            say(f"FAIL {label}: {path} is missing")
            return 1
    say(f"top from {request['top']}, partition from {request['partition']} and {request['synthesized']}")
    os.makedirs(args.out, exist_ok=True)
    result_path = os.path.join(args.out, f"channels_{args.stage}.json")
    if os.path.exists(result_path):
        os.remove(result_path)

    # Measure in OpenROAD
    env = dict(os.environ, CHANNELS_INSIDE="1", CHANNELS_REQUEST=json.dumps(request), CHANNELS_RESULT=result_path)
    try:
        run = subprocess.run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)], env=env,
                             timeout=900, capture_output=True, text=True)
    except (OSError, subprocess.TimeoutExpired) as error:
        say(f"FAIL cannot run openroad: {error}")
        return 1
    if run.returncode != 0 or not os.path.exists(result_path):
        print(run.stdout[-2000:] + run.stderr[-2000:])
        say("FAIL openroad could not read the databases")
        return 1
    with open(result_path) as source:
        result = json.load(source)
    failures = 0

    # Channels, west to east
    partitions = result["top"]["partitions"]
    names = [name for name, master, *_ in partitions if master == PARTITION]
    if len(names) != COPIES or len(partitions) != COPIES:
        say(f"FAIL the top holds {len(partitions)} blocks, {len(names)} of them {PARTITION}, not {COPIES}")
        return 1
    say(f"partitions west to east: {', '.join(names)}")
    for west, east in zip(partitions, partitions[1:]):
        width = east[2] - west[4]
        verdict = "ok" if 0 < width <= MAX_CHANNEL_UM else "FAIL"
        say(f"channel {west[0]} to {east[0]}: {width:.3f} um  {verdict}")
        if verdict != "ok":
            failures += 1

    # Utilization
    partition = result["partition"]
    if partition["unknown"]:
        say(f"FAIL the database has no master for {', '.join(partition['unknown'][:5])}")
        failures += 1
    core = partition["core"]
    start = (partition["start_cells"] + partition["start_macros"]) / core
    low, high = START_UTILIZATION - START_BELOW, START_UTILIZATION + START_ABOVE
    verdict = "ok" if low <= start <= high else "FAIL"
    say(f"starting utilization: {start:.1%} ({partition['start_cells']:.1f} um2 of cells and "
        f"{partition['start_macros']:.1f} um2 of macros in {core:.1f} um2 of core; target {START_UTILIZATION:.0%}, "
        f"{low:.1%} to {high:.1%})  {verdict}")
    if verdict != "ok":
        failures += 1
    final = (partition["cells"] + partition["taps"] + partition["macros"]) / core
    logic = (partition["cells"] + partition["macros"]) / core
    verdict = "ok" if 0 < final < 1 else "FAIL"
    say(f"{args.stage} utilization: {final:.1%} with taps, {logic:.1%} without ({partition['cells']:.1f} um2 of "
        f"cells, {partition['taps']:.1f} of taps, {partition['macros']:.1f} of macros), "
        f"{100 * (final - start):+.1f} points from the start  {verdict}")
    if verdict != "ok":
        failures += 1

    if failures:
        say(f"FAIL {failures} figures out of range")
        return 1
    say(f"PASS channels at most {MAX_CHANNEL_UM:.0f} um, starting utilization at {START_UTILIZATION:.0%}")
    return 0


if __name__ == "__main__":
    if os.environ.get("CHANNELS_INSIDE") == "1":
        inside_openroad()
    else:
        sys.exit(main())
