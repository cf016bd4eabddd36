#!/usr/bin/env python3
# SLVT share by level and for the whole block

import argparse
import json
import os
import subprocess
import sys

LIMIT = 0.32
PARTITION = "rxl_link"
TOP = "agung_rxl"
COPIES = 8
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def say(text):
    print(f"slvt_share: {text}", flush=True)


def count_cells(path):
    """Logic cells of a database by flavor, and its partition instances."""
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu2 = block.getDbUnitsPerMicron() ** 2
    counts = {"cells": 0, "SLVT": 0, "LVT": 0, "RVT": 0, "other": 0, "area": 0.0, "slvt_area": 0.0, "blocks": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            counts["blocks"].append([inst.getName(), name])
            continue
        if name.startswith(PHYSICAL) or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        area = master.getWidth() * master.getHeight() / dbu2
        counts["cells"] += 1
        counts["area"] += area
        if name.endswith("_SL"):
            counts["SLVT"] += 1
            counts["slvt_area"] += area
        elif name.endswith("_L"):
            counts["LVT"] += 1
        elif name.endswith("_R"):
            counts["RVT"] += 1
        else:
            counts["other"] += 1
    return counts


def inside_openroad():
    paths = json.loads(os.environ["SLVT_SHARE_DATABASES"])
    result = {level: count_cells(path) for level, path in paths.items()}
    with open(os.environ["SLVT_SHARE_RESULT"], "w") as out:
        json.dump(result, out)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells per level and for the whole block.")
    parser.add_argument("--stage", default="place", help="database of each level: place or final")
    parser.add_argument(f"--{PARTITION}", dest="partition", help="the partition's database")
    parser.add_argument(f"--{TOP}", dest="top", help="the top's database")
    parser.add_argument("--out", default="build/checks/slvt", help="work folder")
    args = parser.parse_args()

    databases = {PARTITION: args.partition or f"build/{PARTITION}/{args.stage}.odb",
                 TOP: args.top or f"build/{TOP}/{args.stage}.odb"}
    for level, path in databases.items():
        if not os.path.exists(path):
            say(f"FAIL {level}: {path} is missing")
            return 1
        say(f"{level} from {path}")
    os.makedirs(args.out, exist_ok=True)
    result_path = os.path.join(args.out, f"slvt_{args.stage}.json")
    if os.path.exists(result_path):
        os.remove(result_path)

    # Count in OpenROAD
    env = dict(os.environ, SLVT_SHARE_INSIDE="1", SLVT_SHARE_DATABASES=json.dumps(databases),
               SLVT_SHARE_RESULT=result_path)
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
        counts = json.load(source)

    # The top holds the partition as a block
    partitions = [name for name, master in counts[TOP]["blocks"] if master == PARTITION]
    if len(partitions) != COPIES:
        say(f"FAIL the top holds {len(partitions)} copies of {PARTITION}, not {COPIES}")
        return 1
    whole = {key: COPIES * counts[PARTITION][key] + counts[TOP][key]
             for key in ("cells", "SLVT", "LVT", "RVT", "other", "area", "slvt_area")}
    rows = [(PARTITION, counts[PARTITION]), (TOP, counts[TOP]), (f"block ({COPIES} x {PARTITION} + {TOP})", whole)]

    failures = 0
    say(f"{'level':<34} {'cells':>8} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'share':>7} {'by area':>8}")
    for label, row in rows:
        if not row["cells"]:
            say(f"FAIL {label} has no logic cell")
            failures += 1
            continue
        share = row["SLVT"] / row["cells"]
        verdict = "ok" if share <= LIMIT else "FAIL"
        say(f"{label:<34} {row['cells']:>8} {row['LVT']:>7} {row['RVT']:>7} {row['SLVT']:>7} {share:>7.1%} "
            f"{row['slvt_area'] / row['area']:>8.1%}  {verdict}")
        if share > LIMIT:
            failures += 1
        if row["other"]:
            say(f"FAIL {label}: {row['other']} cells of no known flavor")
            failures += 1
    if failures:
        say(f"FAIL {failures} shares over {LIMIT:.0%} or unreadable")
        return 1
    say(f"PASS every SLVT share is at most {LIMIT:.0%} of the cells")
    return 0


if __name__ == "__main__":
    if os.environ.get("SLVT_SHARE_INSIDE") == "1":
        inside_openroad()
    else:
        sys.exit(main())
