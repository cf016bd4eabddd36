#!/usr/bin/env python3
# Port buffers of the partition

import argparse
import json
import os
import subprocess
import sys

PARTITION = "rxl_link"
CLOCK = "lclk"
BUFFERS = ("BUF", "HB")


def say(text):
    print(f"port_buffers: {text}", flush=True)


def find_unbuffered(path):
    """Signal ports of a database whose net meets anything but one buffer."""
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    ports = 0
    unread = []
    unbuffered = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        name = bterm.getName()
        if net is None or net.getSigType() in ("POWER", "GROUND") or name == CLOCK:
            continue
        ports += 1
        iterms = list(net.getITerms())
        if not iterms:
            unread.append(name)
            continue
        masters = [iterm.getInst().getMaster().getName() for iterm in iterms]
        buffered = (len(iterms) == 1 and masters[0].startswith(BUFFERS) and len(net.getBTerms()) == 1)
        if not buffered:
            unbuffered.append([name, masters[:4]])
    return {"ports": ports, "unread": unread, "unbuffered": unbuffered}


def inside_openroad():
    result = find_unbuffered(os.environ["PORT_BUFFERS_DATABASE"])
    with open(os.environ["PORT_BUFFERS_RESULT"], "w") as out:
        json.dump(result, out)


def main():
    parser = argparse.ArgumentParser(description="Check that every signal port of the partition meets one buffer.")
    parser.add_argument("--stage", default="final", help="database of the partition: place or final")
    parser.add_argument("--database", help="another database to read")
    parser.add_argument("--out", default="build/checks/port_buffers", help="work folder")
    args = parser.parse_args()

    path = args.database or f"build/{PARTITION}/{args.stage}.odb"
    if not os.path.exists(path):
        say(f"FAIL {path} is missing")
        return 1
    say(f"reading {path}")
    os.makedirs(args.out, exist_ok=True)
    result_path = os.path.join(args.out, "port_buffers.json")
    if os.path.exists(result_path):
        os.remove(result_path)

    # Read the database in OpenROAD
    env = dict(os.environ, PORT_BUFFERS_INSIDE="1", PORT_BUFFERS_DATABASE=path, PORT_BUFFERS_RESULT=result_path)
    try:
        run = subprocess.run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)], env=env,
                             timeout=600, capture_output=True, text=True)
    except (OSError, subprocess.TimeoutExpired) as error:
        say(f"FAIL cannot run openroad: {error}")
        return 1
    if run.returncode != 0 or not os.path.exists(result_path):
        print(run.stdout[-2000:] + run.stderr[-2000:])
        say("FAIL openroad could not read the database")
        return 1
    with open(result_path) as source:
        result = json.load(source)

    # Judge every signal port
    if not result["ports"]:
        say("FAIL the database has no signal port")
        return 1
    if result["unread"]:
        say(f"unread, meeting no cell: {', '.join(result['unread'])}")
    for name, masters in result["unbuffered"][:10]:
        say(f"unbuffered {name}: meets {', '.join(masters) if masters else 'nothing'}")
    if result["unbuffered"]:
        say(f"FAIL {len(result['unbuffered'])} of {result['ports']} signal ports meet no single buffer")
        return 1
    driven = result["ports"] - len(result["unread"])
    say(f"PASS each of the {driven} signal ports that meet a cell meets exactly one buffer")
    return 0


if __name__ == "__main__":
    if os.environ.get("PORT_BUFFERS_INSIDE") == "1":
        inside_openroad()
    else:
        sys.exit(main())
