#!/usr/bin/env python3
# Banned cells in a layout

import argparse
import os
import re
import subprocess
import sys


def say(text):
    print(f"check_banned: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_banned(path):
    banned = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            name, _, rule = line.strip().partition(" ")
            banned[name] = rule.strip()
    if not banned:
        fail(f"{path} lists no banned cell")
    return banned


def def_instances(path):
    """(instance, master) of every component of a DEF."""
    instances = []
    section = False
    statement = ""
    with open(path) as source:
        for line in source:
            text = line.strip()
            if not section:
                section = re.match(r"COMPONENTS\s+\d+\s*;", text) is not None
                continue
            if text.startswith("END COMPONENTS"):
                return instances
            statement += " " + text
            if statement.endswith(";"):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                if not match:
                    fail(f"unparsed component in {path}: {statement.strip()[:80]}")
                instances.append(match.groups())
                statement = ""
    fail(f"{path} has no complete COMPONENTS section")


def odb_instances(path):
    """(instance, master) of every instance of an OpenROAD database, read by OpenROAD's Python."""
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), "--dump", path],
                            capture_output=True, text=True, timeout=600)
    rows = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("instance ")]
    if result.returncode != 0 or not rows:
        fail(f"OpenROAD could not list the instances of {path}: {result.stderr.strip()[-300:]}")
    return [tuple(row) for row in rows]


def dump(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    for inst in database.getChip().getBlock().getInsts():
        print(f"instance {inst.getName()} {inst.getMaster().getName()}")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--dump":
        dump(sys.argv[2])
        return
    parser = argparse.ArgumentParser(description="Fail on any instance of a cell that the kit update bans")
    parser.add_argument("layout", help="final.odb or a DEF")
    parser.add_argument("banned", help="banned.txt from flow/kit_update.py")
    args = parser.parse_args()
    for path in (args.layout, args.banned):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # Read the banned list and the layout's instances
    banned = read_banned(args.banned)
    if args.layout.endswith(".odb"):
        instances = odb_instances(args.layout)
    else:
        instances = def_instances(args.layout)
    say(f"{args.layout}: {len(instances)} instances, {len(banned)} banned cells in {args.banned}")

    # Count the banned instances by cell
    found = {}
    for name, master in instances:
        if master in banned:
            found.setdefault(master, []).append(name)
    for master in sorted(found):
        say(f"{master}: {len(found[master])} instances ({banned[master]}), first {found[master][0]}")
    total = sum(len(names) for names in found.values())
    if total:
        fail(f"{total} banned instances in {args.layout}")
    say(f"PASS no banned instance in {args.layout}")


if __name__ == "__main__":
    main()
